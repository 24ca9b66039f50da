#########
Run table
#########

Each row is one flow run of a level, read from the stage summary that the
flow writes (``build/<level>/reports/<stage>.rpt``). Slacks are at SS for
setup and FF for hold, with 5% OCV, 30/8 ps uncertainty and ideal clocks
before the clock tree. They rest on the SRAMs' typical-only view and are
estimates. Overflow and DRC count are given once global and detailed routing
have run.

===  =========  =======  ==============  ======  =======  =======  ========  ===  ========  ======
Run  Level      RTL      Stage reached   WNS ps  TNS ps   Hold ps  Overflow  DRC  Area um2  Cells
===  =========  =======  ==============  ======  =======  =======  ========  ===  ========  ======
T1   mac_tile   5083691  detailed place  +114.4  0        -2.2     --        --   6,320     47,242
T2   mac_tile   cf9f0f7  detailed place  +6.8    0        -11.4    --        --   6,245     46,704
T3   mac_tile   5083691  clock tree      +18.2   0        +19.9    --        --   7,074     56,251
T4   mac_tile   cf9f0f7  global route    -28.0   -67.5    +20.0    0         --   7,230     57,461
T5   mac_tile   cf9f0f7  final, GDS      +14.0   0        +6.3     0         0    7,230     57,461
T6   mac_tile   a507a35  final, GDS      +12.1   0        +5.0     0         0    7,244     57,259
A1   mac_array  c948e2c  detailed place  -140.5  -2,973   +9.7     --        --   7,940     37,261
A2   mac_array  cf9f0f7  detailed place  -211.6  -270.5   +9.6     --        --   5,352     27,861
A3   mac_array  140afab  detailed place  +0.2    0        +9.8     --        --   5,386     28,186
A4   mac_array  140afab  clock tree      -1,319  -14,781  -433     --        --   6,061     32,198
A5   mac_array  a507a35  global route    -389.2  -6,739   -650.1   1,489     --   6,324     36,322
T7   mac_tile   020aa76  final, GDS      -7.9    -14.1    +0.6     0         0    7,120     56,126
A6   mac_array  020aa76  clock tree      -406.3  --       --       --        --   --        --
A7   mac_array  020aa76  global route    -567.1  -9,965   -6.6     0         --   6,246     34,230
T8   mac_tile   a959daf  final, GDS      -6.2    -10.5    +7.1     0         0    7,120     56,126
A8   mac_array  a959daf  final, GDS      -71.7   -1,302   -28.3    0         0    6,257     33,972
A9   mac_array  c2c72ff  final, GDS      -70.1   -923.4   -24.1    0         0    6,273     34,135
T9   mac_tile   cbfab19  final, GDS      +14.1   0        +19.6    0         0    7,271     57,918
A10  mac_array  cbfab19  global route    -180.4  -6,905   -0.2     --        --   6,396     35,801
A11  mac_array  576e016  final, GDS      -346.9  -21,503  -14.4    0         0    6,953     40,333
A12  mac_array  52ca927  final, GDS      -152.7  -10,549  -13.6    0         0    6,806     38,687
A14  mac_array  ac776f6  final, GDS      -22.3   -150.6   -10.3    0         0    7,217     44,716
A15  mac_array  c23738d  final, GDS      -6.7    -33.3    +5.0     0         0    7,260     45,259
A16  mac_array  29ec465  final, GDS      -32.2   -387.3   -27.8    0         0    7,196     45,475
A17  mac_array  683b06d  final, GDS      +18.7   0        +4.0     0         0    7,244     46,106
A18  mac_array  ac8bf7f  final, GDS      +17.2   0        +4.0     0         0    7,244     46,103
A19  mac_array  e4fa94c  final, GDS      +17.2   0        +3.7     0         0    7,244     46,105
T10  mac_tile   a49cadc  final, GDS      +29.1   0        +7.6     0         0    7,203     57,199
T11  mac_tile   a49cadc  final, GDS      +29.6   0        +17.3    0         0    7,203     57,198
A20  mac_array  a49cadc  ECO, round 1    -5.1    -5.1     -7.3     0         0    --        --
A21  mac_array  a49cadc  ECO, round 1    +6.0    0        -9.3     0         0    --        --
A22  mac_array  a49cadc  ECO, round 3    +8.0    0        +5.0     0         0    --        --
A23  mac_array  a49cadc  detailed route  -23.7   -95.7    -7.4     0         0    7,323     46,771
A24  mac_array  a49cadc  final, GDS      +6.8    0        +5.0     0         0    7,364     47,328
===  =========  =======  ==============  ======  =======  =======  ========  ===  ========  ======

Records of the runs that decided something:

* 2026-12-20_throughput.rst: benchmark cycles against the model (bench runs).
* 2026-12-20_tile_place.rst: tile placement, runs T1 and T2.
* 2026-12-20_top_place.rst: top placement, runs A1 to A3.
* 2026-12-21_tile_route.rst: tile clock tree, routing and final stage, runs
  T5 and T6.
* 2026-12-21_top_route.rst: top clock tree and first global route, runs A4
  and A5.
* 2026-12-21_signoff.rst: the first sign-off runs of both levels and the
  project's own checks.
* 2026-12-21_grid_and_array_clock.rst: the tile's grid over the SRAM band
  (T7), the array's clock root and hold settings (A6, A7).
* 2026-12-22_closure.rst: the last RTL batch, the ECO stage, the tile's
  clock leaves (T9, signed off), the array's anchors and register domain
  (A10, A11), the register domain at its registers (A12) and a trial on
  the stream enable register (A13).
* 2026-12-22_ir.rst, 2026-12-22_timing.rst, 2026-12-22_power.rst,
  2026-12-22_test.rst: the IR, timing, idle power and test records of the
  sign-off run of T9 and A12.
* 2026-12-22_stream_ports.rst: the stream gate's enable split by place,
  the two-entry stream output, the scan links' hold margin and the register
  port in shift (A14), the ECO stage kept only when it improves, T9 built
  again with the same figures, and the sign-off of A14.
* 2026-12-23_eco_rounds.rst: the divider's own copy of its hold gate, the
  ECO stage in rounds with the array's own settings, and the sign-off of
  A15.
* 2026-12-23_scan_links_and_eco_route.rst: scan-link delay cells on the
  scan inputs, the register domain's hold margin, the ECO stage's
  whole-design route from a fresh global route, the sign-off order; A16
  (built from synthesis on the tile's rebuilt views, ECO not kept) and
  A17 (A16's routed database with the ECO stage again), the tile's
  sign-off on its rebuilt final database.
* 2026-12-23_release.rst: release 1.0, ``make signoff`` from an empty
  build folder, which rebuilt T9 and A18 bit for bit and ended SIGNOFF
  PASS on both levels; its timing, IR, power and test figures, and the
  skew check that fails.
* 2026-12-24_skew_stage.rst: the array's skew stage on A18's routed
  database (A19), its ``make signoff`` and the array's sign-off run again
  after the tile's.
* 2026-12-21_stream_gate_and_tile_signoff.rst: the registered stream gate
  enable, the array's clock stage repairs and its hold repair with one
  corner a session (T8, A8, A9); T8 signed off, and the whole sign-off run
  of A9.
* 2026-12-25_rtl_batch.rst: the RTL batch after A19, the benchmark over
  24 draws, the tile rebuilt and signed off (T10, T11), the array on it
  (A20, A21).
* 2026-12-25_array_eco_closure.rst: the port budgets' reference in the
  ECO stage, the west pin strip and the register clock gate's tie cell
  (A21's ECO, A22, A23).
* 2026-12-25_array_signoff.rst: the ECO route in a new session after
  DRT-1231, the stream and scan inputs' hold in the shift mode, the skew
  stage and the sign-off of both levels on the RTL batch (A24, T11).

A10's figures are those of its clock stage (it was stopped in global
routing), and T9's RTL column names the batch; its ECO and view stages ran
with the flow of commit 576e016, and T9 was rebuilt from a clean checkout at
commit 52ca927 with the same figures. A12's column names the commit of its
flow, whose RTL is T9's; its ECO stage was not kept (its route left
violations), so its final database is the routed one. A13 was a trial of
A12's clock stage, stopped at global routing and not listed. A14's column
names the commit of its RTL; its flow is that of commit 4d9b16b, its ECO
stage was not kept (worse slack), and its final database is the routed one.
A15's column names the commit of its flow, whose RTL is A14's; its tree and
later stages ran at that flow, on A14's placed database, and its ECO stage
kept the second of four rounds. Its hold column is the worst at SS and FF.
A16 was built from synthesis at commit 29ec465 with A14's RTL, on the
tile's views as its final stage now writes them; its ECO stage was not
kept (its route left violations), so its final database is the routed one.
A17 is A16's routed database with the ECO stage of commit 683b06d, which
kept its second round; its hold column is the worst at SS and FF.
A18 is A16's routed database with the ECO stage of commit ac8bf7f, whose
second round delays no register of the register domain. The release run
(commit 6b9d15d, ``make signoff THREADS=10`` from an empty build folder)
built T9, with its final stage, and A18 again with the same databases, so
it adds no row. A19 is A18's ECO database with the skew stage of commit
e4fa94c after it; its other stages are the release run's.

T10 was built from an empty folder on the RTL batch of a49cadc; its
sign-off failed on the port registers' spread alone. T11 is T10's routed
database with the ECO stage of 24898e6, which moves a far register to a
nearer leaf, and is signed off. A20 is the array on T10's views, built to
try the register clock gate in the clock stage; its ECO stage stopped in
its second round (ODB-0372, then STA-0571 in the retry), which commits
74cb453 and 86cd075 mend. A21 is the array on T11's views, built by make
in the checkout of 24898e6 through detailed routing (setup -18.6 ps, TNS
-55.5 ps, hold -16.9 ps, 7,306 um2, 46,698 cells), with its ECO stage run
at 86cd075 by the same commands outside make; its row gives the first
round as that round read it, with the port budgets' reference picked
before any wire was read (sign-off's reading of that database is setup
-7.3 ps and hold -11.6 ps). A22 is the array built from the floorplan at
dfef1eb, with the west pin strip and the port reference read over the
wires; its row gives the third ECO round, which left the register clock
gate's test enable at 498 ps of slew (2026-12-25_array_eco_closure.rst). A23
is A22's placement with the clock stage of 1708d3b, which moves that tie
cell, built through detailed routing; its first ECO round's route had not
converged when the record was written. A24 is A23's routed database with
the ECO stage of a55dead (two rounds, each routed in a new session after
DRT-1231) and the skew stage of b5f7517, built by ``make signoff`` in the
checkout of that commit; its hold column is the worst at SS and FF.

Run T6 is the tile that the sign-off command first judged
(2026-12-21_signoff.rst); T8 is the first to pass it. The hold of the
array rows is the flow's, which times no hold to or from ``clk_reg``. A4 stopped in the clock stage's hold repair and
A5 in global routing, where its figures are those of the clock stage;
neither reached detailed routing.

Runs T3 to T5 are first passes of the clock-tree, routing and final
stages. T5 routes with no router violation and meets setup and hold after
extraction, but its tree has 99.5 ps of skew at SS against the 80 ps target.
Its last stages ran outside make. T6 is built by make throughout.
