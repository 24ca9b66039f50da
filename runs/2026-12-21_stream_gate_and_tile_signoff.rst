##############################################################################
Registered stream gate enable, array clock repairs, hold by corner: T8, A8, A9
##############################################################################

1 Runs
======

T8 rebuilds ``mac_tile`` from synthesis with ``make final-abstract-tile``
(8 threads), with a setup margin of 20 ps and a slew margin of 20% in its
repairs (T7: 0 ps and 10%). A8 builds ``mac_array`` from synthesis on T8's
views with ``make final-top`` (10 threads): the RTL with the registered
stream gate enable (commit fb81852) and the clock stage of commit a959daf.
A9 is A8 with the hold repair of section 5 (commit c2c72ff). T8 and A9 ran
``make signoff-tile`` and ``make signoff-top``; the sign-off runs of the
first T8 and of A8 were lost with their machine (section 6).

Before A8, the changed clock stage ran three times on A7's placement
(``build/cts_test*``, 4 threads) and once on a trial synthesis of the new
RTL on T7's views (``trial``, clock stage only). They are named below
where their figures are used.

Slacks are at SS for setup and FF for hold with 5% OCV, with parasitics
estimated from placement or global routing, and extracted for the final
stage. They rest on the SRAMs' typical-only view and are estimates.

=====  ===============  ======  ========  =======  =======  ========  ===
Run    Stage            Cells   Area um2  WNS ps   Hold ps  Overflow  DRC
=====  ===============  ======  ========  =======  =======  ========  ===
T8     clock tree       55,908  7,104     +3.9     +16.2    --        --
T8     global route     56,126  7,120     -13.3    +18.2    0         --
T8     final            56,126  7,120     -6.2     +7.1     0         0
trial  clock tree       33,831  6,252     -123.3   -0.2     --        --
A8     clock tree       33,329  6,181     -95.8    -0.3     --        --
A8     global route     33,972  6,257     -180.4   -2.1     0         --
A8     final            33,972  6,257     -71.7    -28.3    0         0
A9     clock tree       33,521  6,200     -95.8    -0.3     --        --
A9     global route     34,135  6,273     -178.4   -2.0     0         --
A9     final            34,135  6,273     -70.1    -24.1    0         0
=====  ===============  ======  ========  =======  =======  ========  ===

T8's first build took 11 min for the clock stage, 11 min for global
routing, 40 min for detailed routing and 3 min for the final stage (the
rebuild 10, 11, 39 and 2.5 min). A8 took 19 min for the clock stage, 26 min for global routing with its repairs, 42 min for
detailed routing and 3 min for the final stage. A8 synthesized to 23,207
cells (A7: 23,157).

The final stage reads A8's setup at -71.7 ps over 1,302 ps of TNS (A7:
-404.3 ps over 3,276 ps). Its worst paths are the tiles' status into the
stream enable register (-71.7 ps, from ``gen_tile[3]``), the parser's
``beat_valid`` into the load bus data (-68.8 ps, 26 levels), the
result bus stage gate of pair 3 (-65.5 ps) and the input stream's ready
(-31.2 ps). Hold at FF reads -28.3 ps in the flow, which times no hold to
or from ``clk_reg``.

A9 (``make final-top``, 10 threads, on the rebuilt T8) adds the hold
repair of section 5 to A8's flow. Its clock-tree row gives the flow's
slacks before the two one-corner sessions (which the stage's report
precedes) and the cell count after them. A9 took 15 min for the clock
stage and 2.5 min for the two sessions, 25 min for global routing, 37 min
for detailed routing and 3 min for the final stage. Its final setup slack,
-70.1 ps over 923 ps of TNS, is A8's within 2 ps.

2 T8: the tile signed off
=========================

T7 ended 7.9 ps short after routing (2.1 ps in sign-off) on two paths from
the ``result_credit`` input to ``u_packer.segment_vector[15:14]``, and eight
loads of one BUFx10 with 82 fanouts read 0.3219 ns of slew at FF against
0.32 ns. With a setup margin of 20 ps and a slew margin of 20% the flow's
final report still reads -6.2 ps on the same two paths, but sign-off's
slack check passes at every corner and mode, and its electrical check
passes. The first whole sign-off run of T8 failed only on the two
pending rows of these misses, since nothing was left under them; the rows
were removed, and the whole run was made again on the rebuilt T8
(section 6).

The ``result_credit`` path remains the tile's tightest: the credit decides
``send``, which ends a segment and enables the 16-bit increment of
``segment_vector``, which synthesis built as a chain of 15 OR gates behind
the enable.

3 Stream gate enable
====================

Run A7 missed setup by 404 ps at SS on the enables of the four cloned
stream clock gates: the enable was the OR of about ten busy flags from
both ends of the spine, and the gates are clocked some 550 ps ahead of the
registers behind them (design review row 26). The enable is now one
register on the core clock. It takes the stream work of the cycle, the
core-clock flags one cycle ahead (a beat accepted at the input port, the
tiles' status, the result beat one stage before the east end), BIST and
both resets, so it holds at least the work of every cycle, and the gate
stays open for one edge after the work ends (specification 2.3).

Checks of the change, each run on the working tree of commit fb81852:

- The bench now builds with ``--assert``, so that the RTL's assertions run.
  An assertion at every core edge after reset says that stream work never
  meets a closed gate. All twelve runs pass.
- With the look-ahead flags taken out of the register's input, the
  assertion fires in all twelve runs (the check seen to fail).
- With the gate held open, all twelve runs pass with unchanged figures
  (``layer_cycles`` 29,880, ``load_cycles`` 1,885), which shows for these
  runs that idle stream logic holds its state on an open edge.
- Sign-off's lock, design, bench, coverage and mutants checks of the array
  pass (``--only``). The mutant that survives at the gate holds it open at
  all times (README).

4 Array clock stage
===================

Each change answers a figure of A7; the trials on A7's placement show
that the stage runs and what it changes before routing.

- Register clock path. Placement repair had buffered the divider's output
  net, which also carries its feedback and a scan link, and hold repair
  had put two HB4 delay cells on the shared part, so the register domain
  was clocked through some 300 ps of data cells. The stage now connects
  the inverter and mux straight to the divider, moves the other loads
  behind a buffer of their own, and keeps both nets from repair.
- Clones. Only the stream gate (1,614 loads) is cloned by pair. In the
  trial the cloned result-bus stage gate of pair 3, whose 149 registers
  spread from x = 251 to 817 um, carried its enable logic across the spine
  to its far clones and missed by 382 ps at the clock stage; with one cell
  it missed by 123 ps.
- Leaves. Leaf buffers stood in the gaps between tiles, 100 to 150 um from
  the registers they drive in the spine (A7: 218 ps of clock slew at TT).
  A leaf buffer more than 30 um from the centre of its registers now moves
  there, a leaf wider than 60 um gets a BUFx16f, and the leaf balance uses
  BUFx8. On A7's placement the worst register clock slew at SS, estimated
  at the clock stage, fell from 275 ps to 102 ps.
- Divider and ports. The divider flop gets a second clock buffer beside it
  (A7: 162 ps at its clock pin), and a stream port register more than
  20 ps ahead of the port registers' mean gets a delay buffer (A7:
  ``s_axis_tready`` 71 ps early).
- Test enable. The hold pass with ``scan_en`` and ``mbist_en`` free now
  also repairs their nets' slew; in the first trial it buffered 5 nets,
  among them the cloned gates' SE pins (A7: 1.05 ns).

5 A9: hold into and out of the register domain
==============================================

The flow's constraints cut hold to and from ``clk_reg``, because with both
corners in one session the divided clock carries the slow corner's
latency up to its divider at the fast corner too (design review row 27).
Nothing repaired those paths, and A7's sign-off read up to -281.5 ps
there. A9 (commit c2c72ff) ends the tree stage with two sessions, ss and
then ff, that each load one corner, time those paths uncut and repair
hold, in the functional mode and with the test inputs free, and then
legalize (``build/mac_array/reports/4_cts_hold_<corner>.rpt``).

=====  ======  =================  ===============  ============
Run    Corner  Hold before ps     Hold after ps    Hold buffers
=====  ======  =================  ===============  ============
A9     ss      -151.0 (TNS -5723) +0.3             141
A9     ff      -19.8 (TNS -317)   0.0              51
=====  ======  =================  ===============  ============

The worst path before repair ran from the register block's ``scratch[3]``
(``clk_reg``, clocked at 707.9 ps) into the scan input of
``u_job_tracker.jobs_done[3]`` (``clk``, 841.5 ps). The flow's setup slack
at the end of the stage is that of A8 (-95.8 ps at SS), so A9 equals A8
up to the tree stage's repair. A trial of the same sessions on the placed
tile's views with a margin of 20 ps inserted 1,009 buffers at ss and
4,467 at ff, where the worst hold before it was -2.6 ps; the margin is
therefore the top's own, 0 ps.

6 Sign-off
==========

The build directory of the first T8 and A8 runs was lost with their
machine before the whole sign-off runs ended. T8 was built again on a new
machine from the same commit (a959daf) and 8 threads; every stage summary
equals the first build's (clock tree +3.9 / +16.2 ps, global route -13.3 /
+18.2 ps, final -6.2 / +7.1 ps, 56,126 cells), so the figures above stand
for both builds. A9 was built on the rebuilt T8's views.

6.1 Tile
--------

``make signoff-tile`` on T8 (``build/signoff/mac_tile``, 51 minutes with
``-j 4``)::

    PASS  slack        54 of 54 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       15 of 15 items passed
    PASS  drc          ran 258 rules
    PASS  lvs          0 shorts, 0 of 56682 nets open
    PASS  ir           drop/VDD 0.29414 % (at most 0.4), drop/VSS 0.31586 %
    PASS  mutants      all 100 % (30 of 30), control 90 % (18 of 20)
    PASS  coverage     lines 98.829 %, branches 98.605 %
    PASS  record       23 of 23 items passed
    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, goals, faults

Its closest items: setup +0.443 ps at SS (``result_credit`` to
``u_packer.segment_vector[15]``, the path of section 2), hold +6.1 ps at FF
(``load_type[1]`` to ``load_type_q[1]``), clock slew 58.9 ps at TT against
60 ps (``u_activation.act_credit``), port skew 22.8 ps against 50 ps, and
slew 0.3061 ns at FF against 0.32 ns. Power on the workload is 40.76 mW at
TT. Every timing, IR and power figure here rests on the SRAMs' typical-only
view and is an estimate.

6.2 Array
---------

``make signoff-top SIGNOFF_JOBS=13`` on A9 (``build/signoff/mac_array``, 92
minutes). A first run at 4 jobs was stopped after 76 minutes, when its DRC
had judged 57 of the 420 windows that it draws from the die's 2,100; the
checks that it had finished gave the same figures. The whole run at 13
jobs::

    PASS lock 2 of 2 items passed, 0 s
    N/A rebuilt no [[rebuilt]] view is listed
    N/A frozen the configuration freezes nothing
    PASS size 2 of 2 items passed, 58 s
    PASS structure 7 of 7 items passed, 78 s
    PASS design 14 of 14 items passed, 79 s
    N/A antenna the kit has no antenna rules
    PASS equiv 6 of 6 items passed, 163 s
    PASS crossings 6 of 6 items passed, 197 s
    PASS bench 16 of 16 items passed, 407 s
    PASS gatesim 24 of 24 items passed, 451 s
    PASS coverage 3 of 3 items passed, 463 s
    PASS placement 4 of 4 items passed, 1167 s
    PASS power 3 of 3 items passed, 1178 s
    PASS parasitics 3 of 3 items passed, 1330 s
    OPEN electrical 16 of 19 items passed, 1333 s
    OPEN slack 31 of 45 items passed, 1341 s
    PASS corners 14 of 14 items passed, 1344 s
    PASS rtl 6 of 6 items passed, 1361 s
    PASS mutants 2 of 2 items passed, 1391 s
    PASS grid 7 of 7 items passed, 1453 s
    PASS macros 7 of 7 items passed, 1931 s
    PASS lvs 7 of 7 items passed, 2036 s
    PASS exceptions 3 of 3 items passed, 2664 s
    PASS constrained 26 of 26 items passed, 2664 s
    OPEN clocks 12 of 21 items passed, 2664 s
    PASS sdc 30 of 30 items passed, 2665 s
    PASS ir 2 of 2 items passed, 2834 s
    PASS routing 6 of 6 items passed, 3114 s
    PASS drc 3 of 3 items passed, 5531 s
    PASS levels 1 of 1 items passed, 0 s
    PASS goals 1 of 1 items passed, 0 s
    N/A faults no [[fault]] is listed for this run
    ERROR record 0 of 1 items passed, 0 s
    SIGNOFF FAIL mac_array (not signed off): 26 passed; failed: record;
        open: slack, clocks, electrical; not applicable: frozen, antenna,
        rebuilt, faults

The DRC ran 258 rules on 420 of the die's 2,100 windows, which it draws;
324,082 markers lie in 17 rules that stock blocks break too, which it does
not judge. The record check fails because runs/signoff.csv held no row of
the array: the run was not made with ``--record``. The array's 21 figures
were then written from A9 by ``signoff run signoff/mac_array.toml -j 13
--only bench,size,placement,routing,power,slack,exceptions,design,structure
--record`` (``build/signoff/rec_top``, 25 minutes; the same slack, power
and bench figures as the whole run), and the pending row of the record was
removed, since nothing failed under it in that run. The levels check reads
the tile's whole run (PASS). Coverage 97.859% of lines and 96.672% of
branches; mutants 29 of 30 caught (one set aside), control 18 of 20 (two
proved equivalent), with the survivors that the README lists.

The make target stopped on the run's failing exit before it wrote the
array's line to ``build/signoff/summary.txt``; the target now writes the
line first and then returns the run's status.

The misses (every one under a row of signoff/pending):

- Setup at SS -70.1 ps on 59 of 18,962 endpoints (0.922 ns in all), in the
  functional and memory-test modes: ``gen_tile[7]`` ``act_credit`` into
  ``stream_enable_q``, then the result bus stage gate of pair 3 and the
  parser's beat path into the load bus. Setup at TT and FF passes, so the
  pending row for TT was removed.
- Hold in the functional mode: -50.6 ps at SS (the register domain's reset
  ``u_clock_reset.reg_logic_rst_n`` into ``u_reg_block.s_axil_rdata[25]``,
  65 endpoints), -27.8 ps at TT, -24.1 ps at FF (``gen_tile[2]``
  ``result_data[81]`` into ``u_result_bus.gen_pair[2].data[81]``, 452
  endpoints).
- Hold in shift: -256.6 ps at SS, -191.9 ps at TT, -156.9 ps at FF, from the
  register domain into core scan inputs (``u_reg_block.s_axil_rdata[6]``
  into ``u_load_bus.stage_data[126]/SI``; up to 579 endpoints at FF), and
  ``clk_reg_out`` output hold -265.0 ps at SS.
- Slew at SS on 28 pins, worst 0.3898 ns at ``output98419/A``.
- Clock slew at TT 134.9 ps on 55 of 8,407 register clock pins; port skew
  135.2 ps at SS (``u_test_control.bist_fail_map[40]`` at 599.7 ps against a
  mean of 734.9 ps).

Passing: lock, size, structure, design, equiv, crossings, bench, gatesim,
coverage, placement, power, parasitics, corners, rtl, mutants, grid,
macros, LVS (traced), exceptions, constrained, sdc, IR (VDD 1.344%, VSS
1.354% against 2.0%, an estimate), routing, DRC, levels and goals.

6.3 Own checks
--------------

``make own-checks`` on T8 and A9, each beside its bad case:

    check-floorplan PASS          check-floorplan-bad PASS
    check-floorplan-top PASS      check-floorplan-top-bad PASS
    check-scan-tile PASS          check-scan-top PASS
    check-scan-bad PASS
    check-xprop FAIL              check-xprop-bad PASS
    check-flat-timing FAIL        check-flat-timing-bad PASS
    check-skew FAIL               check-skew-bad PASS
    check-vt PASS                 check-vt-bad PASS
    check-idle-power PASS         check-idle-power-bad PASS

A ``-bad`` target passes when its check rejects the bad input. Figures:

- Scan shift: the tile's two chains of 2,980 flops and the array's 16
  chains of 3,497 or 3,506 (56,087 scan flops, 8,407 + 8 x 5,960) give back
  their patterns on the final netlists.
- Four-state reset: ``s_axil_awready``, ``wready``, ``bvalid``,
  ``arready``, ``rvalid`` and ``irq`` are unknown for cycles 1 to 3 (the
  known miss of the pending row).
- Flat timing (both final netlists and SPEFs in one session, each mode and
  corner): functional setup -120.3 ps at SS
  (``u_test_control.u_mbist_sync.stage_2`` into the tiles' ``mbist_q``),
  hold -50.6 ps at SS and -34.1 ps at FF (tile ``result_data`` into the
  result bus), shift hold -256.6 ps at SS and -156.8 ps at FF.
- Skew: the tile alone 66.4 / 52.1 / 45.9 ps at SS / TT / FF; each tile
  inside the array 78.2 to 79.5 ps at SS against 80 ps; the array through
  the hierarchy 464.7 / 351.9 / 292.2 ps against 100 ps.
- Vt mix: SLVT 6.7% of the tile's 56,126 cells and 5.3% of the array's
  34,135.
- Idle power: 5.4417 mW idle against 205.909 mW at full load, 2.64%
  (activity on 99.54% of pins), an estimate.

7 What A9 shows for the next run
================================

Read on A9's global-route database with placement parasitics
(``report_checks -format full_clock_expanded``, one session):

- The stream enable register and the test controller's registers are
  clocked at about 585 ps at SS, while the stream ports' budgets count from
  a result bus register at 836.6 ps. The stream input and the tiles'
  outputs reach ``stream_enable_q`` and ``bist_done_event`` 250 ps short of
  the port registers' time. These registers take a port's or a tile's
  signal through logic and belong in the port register balance.
- The result bus stage gate of pair 3 is clocked at 383 ps, its registers
  at about 690 ps. ``stage_valid[3]`` sits far from the gate's enable OR,
  and the path crosses the spine through eight buffers (about 580 ps).
  The enable logic belongs beside the gate, or the gate beside its
  registers' enable sources.
- A tile's ``mbist_done`` leaves the tile 654 ps after the clock reaches
  the tile's pin, and crosses the spine in about 300 ps of wire buffers.
- Shift-mode hold from the register domain: the one-corner sessions freed
  the test inputs under the functional constraints, which time the register
  domain through the divider. In shift the register clock comes through the
  test multiplexer with another insertion. A trial session at ss with the
  shift-mode constraints alone, on a copy of A9's tree database, took shift
  hold from -247.7 ps to +0.2 ps with 128 buffers, but put three HB4 cells
  on ``s_axis_tvalid``'s path, which the shift constraints time for hold
  from the scan clock's edge: functional setup at ss then read -390.7 ps
  (A9's own ss session had ended at -95.8 ps). Shift hold repair must be
  kept to the scan links, or the chains must not cross from the register
  domain into core registers without a lockup latch; the flow was not
  changed.
- Hold at FF from the tiles into the result bus read -24.1 ps after
  routing with the top's hold margin of 0 ps; the flow's global-route
  stage read -2.0 ps there.

