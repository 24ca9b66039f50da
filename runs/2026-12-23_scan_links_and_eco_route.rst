######################################################################
Scan-link delay cells, register-domain hold margin, ECO route; A16, A17
######################################################################

1 Runs
======

The tile is T9 with its final stage run again (the database of the run
record of 2026-12-23, ECO rounds: views 0.3 ps apart from T9's first ones
in clock insertion at SS). Its ECO stage ran again in this work, since its
script changed, and gave the same database bit for bit (MD5 of
``5_3_eco.odb`` 06fb8fa8... before and after, 10 threads); its final
stage did not run again.

A16 is the array built from synthesis on those views with the RTL of
commit ac776f6 (A14's and A15's) and the flow of commit 29ec465: the
array's setup file changed (section 2.2), and the views from the floorplan
on. It ran as the first part of ``make signoff THREADS=10
SIGNOFF_JOBS_TOP=8 SIGNOFF_FLAGS=--record`` in a clean checkout of
29ec465 whose ``build/`` held the earlier stages.

A17 is A16's routed database with the ECO stage of commit 683b06d
(section 2.3), built by ``make THREADS=10 build/mac_array/6_final.odb
build/mac_array/6_final.gds`` in a clean checkout of that commit.

Slacks in the stage table are the flow's own, at SS for setup and at FF
for hold, with 5% OCV and extracted parasitics for the routed stages. They
rest on the SRAMs' typical-only view and are estimates.

==================  ======  ========  =======  ========  =======  ==========
Stage (A16)         Cells   Area um2  WNS ps   TNS ns    Hold ps  Router
==================  ======  ========  =======  ========  =======  ==========
placed              30,992  5,811     -2.9     -0.005    -103.5   --
clock tree          37,686  6,687     +0.5     0.0       -0.3     --
global route        45,475  7,196     -16.8    -0.18     +0.2     0 overflow
detailed route      45,475  7,196     -32.2    -0.39     -27.8    0
ECO round 1         +525    --        --       --        --       5,362
final (routed)      45,475  7,196     -32.2    -0.39     -27.8    0
==================  ======  ========  =======  ========  =======  ==========

A15 read -33.1 ps and -8.7 ps after routing on A14's placement. A16's
placement is a new one on the rebuilt views, and its routed hold misses
(-27.8 ps at FF, 2.0 ns in all at SS and FF) lie between registers of the
top whose clocks arrive about 100 ps apart at FF (the test controller's
``mbist_done`` at 418.5 ps into ``bist_done_event`` at 518.2 ps; the load
bus stages at 421 and 515 ps), where the routed clock wires moved the
difference by 20 to 30 ps from the estimate that the tree stage repaired
to.

2 Changes
=========

2.1 Delay cells of the scan links on their scan inputs
------------------------------------------------------

After the tree, the one-corner hold sessions give the scan links a 20 ps
hold margin in a pass of their own. That pass used the resizer's hold
repair with every other endpoint cut, and the resizer puts its delay cell
where the short path's loads split off. Where a register's output feeds a
buffer that drives both its chain neighbour and functional loads, that is
ahead of the buffer: in A15 a 46 ps delay cell (HB2xp67 at SS) on the
parser's ``group_count[0]`` delayed six functional loads, and the path
into the scheduler's ``planned_minus_words`` missed setup by 6.7 ps at SS.
Each scan input short of the margin now gets a delay cell of its own on
the pin (HB1xp67, or HB2xp67 where more than 10 ps are missing), pass
after pass, so that nothing else is behind it.

In A16 the pass put 1,032 delay cells at SS and 6,343 at FF (two passes;
A15's resizer pass put 908 and 5,676). The parser's group count paths are
not among A16's misses at any stage.

2.2 Hold margin of the register domain
--------------------------------------

Hold into and out of the register domain is timed only in the one-corner
sessions after the tree, since with both corners loaded the divided clock
takes the slow latency at the fast corner. It was repaired there to 0 ps,
and A15's sign-off read -2.0 ps at FF on 7 AXI4-Lite inputs into the
register block. A pass of those sessions now repairs the domain's paths to
10 ps, with hold on every other clock pair cut (``corner_domain_clocks``,
``corner_domain_hold_margin_ps`` in the array's setup). The cut is removed
with ``unset_path_exceptions`` after the pass: reading the constraints
again leaves an exception in place, which a first trial showed (the
functional pass after it then saw only the domain's paths).

On A16's tree database the pass put 2 delay cells at SS and 23 at FF, and
took the domain's worst hold from 9.3 to 12.8 ps at SS and from 0.1 to
11.0 ps at FF. No AXI4-Lite input or register-domain endpoint is among
A16's sign-off hold misses.

2.3 The ECO stage's whole-design route
--------------------------------------

A16's ECO stage repaired 97 setup endpoints, 3 slew misses and 611 hold
endpoints (489 delay cells, HB2xp67; the resizer's own line counted one)
on the routed database, and put 525 new cells in the spine. The
incremental route of its 2,364 changed nets stood at about 5,300
violations after 24 passes, and so did a route of the nets in them and a
route of the whole design from the incremental global routes (5,362 from
the 5th pass to the 24th). 5,362 violations: 2,400 shorts, 1,465
end-of-line keep-outs, 484 metal spacing, mostly on M2 and M3; of them
2,475 lie within 2 um of a new cell, 3,357 within 3 um and 4,948 within
10 um. The stage kept
the routed database (its ranking works as written).

The placement of that round, saved before its route in a trial outside
make (6 threads) and routed with every wire taken up, a fresh global route
with the route stage's track reserve (0.25 on M2 to M7) and a detailed
route, gave 14,669 violations after the first pass, 1,972 after the second
and none at the end. The untouched nets' global routes, planned before the
new cells came, had left no room beside them. The stage's whole-design
route now plans a fresh global route with the route stage's settings and
routes from it; the incremental route of the changed nets is tried first,
as before.

2.4 Sign-off order
------------------

``make signoff`` ran the two sign-off runs, the project's own checks and
the hand-off views side by side (``-j 4``). On A16 the machine's 48 GiB
ran out 11 minutes in and the kernel stopped the array's sign-off run
(11.6 GB resident); the summary then gave no verdict for the array, and
the combined IR check failed for want of its report, as it should. The
two sign-off runs now go side by side, and the own checks and the
hand-off views after them.

3 Sign-off of the tile
======================

In A16's ``make signoff`` the tile's run, on the final database and views
now in the build folder (those that A16 and A17 are built on), gave::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

with setup +23.9 ps and hold +17.6 ps (T9's first final database: +23.2
and +16.7 ps), 46.04 mW on the virus at TT. The run wrote its figures to
runs/signoff.csv.

4 Sign-off of A16
=================

``make signoff-top SIGNOFF_JOBS_TOP=7 SIGNOFF_FLAGS=--record``, alone on
A16's final database (the routed one), in the checkout of 29ec465::

    SIGNOFF FAIL mac_array (not signed off): 27 passed; failed: slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, record

* slack: setup -22.3 ps at SS on 8 register endpoints (``s_axis_tvalid``
  into ``stream_enable_beat_q``) and -29.6 ps on 25 of 203 stream outputs
  (``u_stream_out.read_pointer`` to ``m_axis_tdata[91]``); hold -17.1 ps at
  SS, -16.4 ps at TT and -27.8 ps at FF on 106 to 266 endpoints (the test
  controller's MBIST flags, the scheduler's work values, the load bus
  stages), in every mode.
* clocks: port register spread 71.1 ps at SS against 50 ps
  (``u_result_bus`` pair 0 credit stage, 3 of 571 over), clock slew
  62.6 ps at TT on 2 result bus pins against 60 ps.
* electrical: one pin at 0.3244 ns at SS against 0.32 ns
  (``u_result_bus.gen_pair[3].data[97]``).
* DRC, LVS, IR, equivalence, crossings, mutants (93.3% and 95%), coverage,
  gate-level simulation and the planted SRAM fault passed.

The own checks of that ``make signoff`` on A16: scan shift (16 chains of
3,508 and 3,509), four-state reset, Vt mix (4.9% SLVT), idle power (2.94%)
and the clock budget passed; flat timing (setup -38.5 ps and hold -17.1 ps
at SS, hold -27.8 ps at FF) and skew (174.1 ps at SS through the
hierarchy, 92.4 to 93.3 ps inside the tiles at SS) failed; the combined IR
check failed for want of the array's report (section 2.4).

5 ECO rounds of A17
===================

The stage's summary (reports/5_3_eco.txt)::

               setup ss     tns ss hold ss/ff  tns ss/ff   slew
    before        -32.2     -387.3      -27.8    -2999.9      1
    round 1       -25.1      -87.9      -10.3      -18.3      4
    round 2        18.7        0.0        4.0        0.0      0
    round 1: cells: 525 new, 59 changed, 616 with pins swapped; nets routed again: 2364; router violations: 0
    round 2: cells: 106 new, 8 changed, 112 with pins swapped; nets routed again: 524; router violations: 0
    result: round 2

The first round did what A16's did (the same repair, bit for bit, up to
its route); its changed nets' route and the route of the nets in its
violations again stood at 5,121 violations, and the whole design routed
from a fresh global route ended with none. The second round delayed the
clocks of 2 early registers through 4 buffers, repaired 5 slew misses, 16
setup and 94 hold endpoints (96 delay cells) on the first round's
extracted wires, and its changed nets routed clean. Round 2 met setup,
hold and slew in the flow's own timing, so the stage ended there (the
third and fourth rounds did not run). The first round took 47 minutes at 10
threads and the second 9.5.

==================  ======  ========  =======  ========  =======  ==========
Stage (A17)         Cells   Area um2  WNS ps   TNS ns    Hold ps  Router
==================  ======  ========  =======  ========  =======  ==========
detailed route      45,475  7,196     -32.2    -0.39     -27.8    0
ECO round 1         46,000  --        -25.1    -0.09     -10.3    0
ECO round 2, kept   46,106  7,244     +18.7    0.0       +4.0     0
final               46,106  7,244     +18.7    0.0       +4.0     0
==================  ======  ========  =======  ========  =======  ==========

The ECO rows give the worst hold at SS and FF together.

6 Sign-off of A17
=================

``make signoff-top SIGNOFF_JOBS_TOP=8 SIGNOFF_FLAGS=--record`` on A17, in
the checkout of 683b06d, with the project's own checks (``make
own-checks-layout``, then ``make own-checks-reports``) beside it::

    SIGNOFF FAIL mac_array (not signed off): 29 passed; failed: slack;
    not applicable: frozen, antenna, rebuilt, record

Slack failed on one hold endpoint and on the setup row of signoff/pending,
which nothing failed under any longer (the run asked for its removal; it
is removed). A run of the slack check alone with the pending rows of this
record's commit (``signoff run signoff/mac_array.toml --only slack``, own
``--out``) gave ``SIGNOFF PARTIAL mac_array (not signed off): 0 passed;
open: slack``, the hold row alone open and every other check not run.

==========================  ======================  =====================
Item                        A15                     A17
==========================  ======================  =====================
setup, SS / TT / FF         -6.7 / +131.6 / +198.3  +20.4 / +129.0 / +186.4 ps
hold, SS / TT / FF          +15.9 / +8.9 / -2.0     +2.8 / -4.4 / -7.9 ps
hold misses                 7 AXI4-Lite inputs      1 scan link
port registers, SS          43.0 ps                 49.7 ps (limit 50)
clock slew, TT              45.6 ps                 42.2 ps
signal slew, SS             0.302 ns                met (electrical passes)
standard cells              45,259                  46,106
power on the virus, TT      383.7 mW                383.7 mW
static IR, VDD / VSS        1.52% / 1.53%           1.52% / 1.53%
DRC, LVS, routing           clean                   clean
==========================  ======================  =====================

The one hold miss, -7.9 ps at FF and -4.4 ps at TT in every mode, is the
register block's scan link from ``s_axil_rdata[13]`` into the scan input
of ``s_axil_rdata[17]``. The ECO stage's second round gave
``s_axil_rdata[17]`` a later clock through two BUFx4 (``clock_skew120542``
and ``clock_skew120543``, 32 ps at FF) for a setup miss; the ECO session
loads both corners and cuts hold in the register domain, so it did not see
what that did to the link. The stage now leaves registers of the clocks in
``corner_domain_clocks`` out of that step (a trial of the step on A17's
database with 150 ps of setup uncertainty delayed 41 core registers and
left 142 early registers of ``clk_reg``); that change has not yet run in
a build.

Own checks on A17: scan shift through all 16 chains (3,508 and 3,509
flops), four-state reset, Vt mix (4.9% SLVT), idle power (2.94%), the
clock budget, the floorplan checks and the combined IR check (VDD 0.367% +
1.523%, x 1.25 = 2.362%; VSS 0.277% + 1.529%, x 1.25 = 2.258%, against 3%)
passed; each bad case was rejected. Flat timing failed on the same hold
endpoint only (-7.9 ps at FF in each mode; setup +20.4 ps and hold +2.8 ps
at SS); the shift hold miss inside a tile that A15's flat timing showed is
gone. Skew failed: 159.3 ps at SS, 135.9 ps at TT and 122.4 ps at FF
through the hierarchy against 100 ps, and 92.2 to 92.9 ps at SS inside
each tile against 80 ps.

7 A18: the ECO stage with the register domain left out
======================================================

A18 is A16's routed database with the ECO stage of commit ac8bf7f, built
by ``make THREADS=10 build/mac_array/6_final.odb build/mac_array/6_final.gds``
in a clean checkout of that commit (the tile's ECO stage ran again first
and its final stage did not). The first round gave A17's figures again
(setup -25.1 ps, hold -10.3 ps, 4 slew misses; routed clean from a fresh
global route); the second delayed no register (0 delayed, 144 early
registers of ``clk_reg`` left), put 103 new cells, routed its 522 changed
nets clean, and met setup (+17.2 ps), hold (+4.0 ps) and slew in the
flow's timing; it was kept (46,103 cells, 7,244 um2).

The sign-off command ran on A18 for the slack, clocks and electrical
checks alone (``--only slack,clocks,electrical``, own ``--out``), with the
pending rows of commit ac8bf7f: ``SIGNOFF FAIL mac_array (not signed off):
2 passed; failed: slack``, where slack failed only on the hold row of
signoff/pending, under which nothing fails any longer (removed in the
commit after). Every setup and hold item passes: setup +20.3 ps at SS,
+130.0 ps at TT, +187.2 ps at FF; hold +8.5 ps at SS, +9.8 ps at TT and
+3.9 ps at FF (shift; +4.0 ps functional). Clocks pass (port register
spread 40.8 ps at SS, clock slew 42.2 ps at TT) and electrical passes. The other checks, the own checks and
a whole sign-off run were not run on A18 in this work.

8 Open
======

* A whole sign-off run and the own checks on A18, whose slack, clocks and
  electrical checks pass.
* Skew through the hierarchy and inside the tiles (structural: the tile's
  spread under the top's tile buffer and the top's register spread).
* One ``make signoff`` from an empty build folder, with both levels passing,
  for release 1.0. This work's ``make signoff`` began on a build folder
  that held the tile's stages and the array's synthesis, and its array
  sign-off run was stopped for memory; A17's sign-off ran alone.
