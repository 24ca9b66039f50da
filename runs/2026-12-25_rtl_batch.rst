##############################################################
RTL batch after A19: rebuild of the tile (T10) and array (A20)
##############################################################

1 Faults and changes
====================

Simulation at the block's ports of commit 90249b2 showed three faults of
the RTL (design review rows 60 to 62). They were mended in one batch
(commit a49cadc), and the bench gained a check for each that fails on the
RTL of 90249b2.

* A tile whose lanes all end their rows of the job's last segment before
  the window reaches the last block of the job's last vector sends its
  last packet first. Computing fell, the window stopped and the vector's
  buffer was never released, so the top's credit count of the tile stayed
  one short, and the third such job hung. The window now releases that
  buffer as the last packet leaves (``window_control``, ``abandon``).
* ``clk_reg`` came from the divider flop through the register clock mux.
  In simulation its edge followed the core registers' update at the same
  core edge, so the register domain sampled core values one ``clk_reg``
  edge early against the netlist. It is now the core clock through a
  clock gate (``u_reg_clock_gate``) under the divider's enable. Its rising
  edges are unchanged, its high phase is half a core cycle, and the
  generated clock is ``-edges {1 2 5}`` on the same pin. The array's clock
  stage finds the gate ahead of the mux and treats it as it treated the
  divider flop.
* The ``mbist_en`` synchronizer was reset by the core reset, so a core
  reset during MBIST opened ``s_axis_tready`` for two cycles. It has no
  reset now.

The bench's failures on the RTL of 90249b2 and its result on a49cadc:

=============  ===========================================================  ========
Run            On 90249b2                                                   a49cadc
=============  ===========================================================  ========
groups         ``empty rows: job 3 of 3 not done after 3000 cycles``, and   pass
               the same for rows ending at column 900 or 1500 of 2048
reg_reset      ``ID read ... taken at edge 6, expected edge 8``, 7 of 14    pass
both_reset     ``taken at edge 14, expected edge 16``, 14 of 14             pass
mbist_repeat   ``s_axis_tready high at edge 5 after rst_n rose``            pass
=============  ===========================================================  ========

The bench observed ``clk_reg_out`` as a level at the falling core edge,
which the gated clock no longer holds, so it now observes the register
clock by its rising edges (reg_reset and both_reset ended on the watchdog
on a49cadc until then). The array's sign-off bench list runs
``mbist,mbist_fault,mbist_repeat`` as one run (design review row 64).

2 Throughput over random draws
==============================

``make bench-draws`` plays the benchmark layer of Specification 7 for
seeds 1 to 24 on the RTL of a49cadc. Every run passes and its sums are
right::

    layer_cycles over 24 draws: min 29238 (seed 16), max 30771, 5 above 30000, worst seed 7
    model over the same draws: min 29204, max 30736, 1 above 30000

Seeds 2, 7, 17, 19 and 22 exceed 30,000 cycles (30,009, 30,771, 30,013,
30,017 and 30,272). One tile paces the array, because a vector is sent only
when every tile has freed a buffer, and ``layer_cycles`` is about 128 times
its cycles a vector plus 50. On seed 7 tile 7 (groups 7 and 8) takes 240
cycles a vector against 220 to 228 for the others, with every lane carrying
194 to 195 entries a vector: its lanes wait 40 to 45 cycles a vector at the
edge of the 32-slot window, against 30 to 36 on seed 16. The target needs
233 or less. The bench runs 33 to 41 cycles above the model on 23 draws;
on seed 22 it runs 293 above it, with tiles 0 and 3 at 236 cycles a vector
where the model gives 234, and that gap was not explained. The target is
listed as a miss (signoff/pending, row ``throughput``).

3 Tile: T10 and T11
===================

T10 built ``mac_tile`` from synthesis with ``make
build/mac_tile/final/mac_tile_tt.lib THREADS=10`` in a clean checkout of
a49cadc, into an empty build folder, in 62 minutes. The tile's flow
figures (SS setup, FF hold, 5% OCV) by stage:

===========  ======  ========  ========  =======
Stage        Cells   Area um2  Setup ps  Hold ps
===========  ======  ========  ========  =======
3_place      46,779  6,295.9   +17.5     +3.7
4_cts        56,671  7,162.4   +29.0     +19.3
5_1_grt      56,965  7,184.6   +25.4     +18.2
5_2_route    56,965  7,184.6   +27.7     +3.5
5_3_eco      57,199  7,202.8   +29.1     +7.6
===========  ======  ========  ========  =======

Global routing ended without overflow and every route without a
violation. T10's sign-off (``make signoff-tile``) passed 27 checks and
failed one, the port registers' spread::

    fail port_skew/func/SS/clk: 0.057789 ns (at most 0.05), u_mbist.fail[1]$_SDFFE_PP0P_/CLK at 0.4683, mean 0.4105; 2 of 462 port registers over

``u_mbist.fail[0]`` and ``[1]`` stand at their output pins, more than
50 um from the leaf that the tree gave them, so the ECO stage put a BUFx4
of their own on that leaf's wire: 477.4 and 477.6 ps at SS, against
442.7 ps for ``fail[2]`` to ``[5]`` on a BUFx12f leaf 1 um away. The ECO
stage now moves such a register to the nearest leaf of the same tree
within 50 um and buffers it only where none is (commit ef128f1), and
inserts any buffers before it moves a pin (24898e6).

T11 is T10's routed database with that ECO stage (``make`` in a checkout
of 24898e6, whose build folder was a copy of T10's, so only the ECO,
final and view stages ran). Its ECO stage moved all three far registers
to nearer leaves and ended at setup +29.6 ps and hold +17.3 ps (57,198
cells, 7,202.7 um2, no router violation). ``check-scan-tile`` passes (two
chains of 2,980 flops), ``check-floorplan`` passes, and both bad cases are
rejected.

T11's sign-off (``make signoff-tile SIGNOFF_JOBS_TILE=4
SIGNOFF_FLAGS=--record``) ended ``SIGNOFF PASS mac_tile: 28 passed``:

============================  =================================
Figure                        T11
============================  =================================
Setup, SS / TT / FF           +29.6 / +173.4 / +242.9 ps
Hold, SS / TT / FF            +32.4 / +21.9 / +16.4 ps
Port registers from mean      28.5 ps at SS over 462
Clock skew, clock slew at TT  45.3 ps, 43.2 ps
Signal slew at SS             0.254 ns
Static IR, VDD / VSS          0.304% / 0.300% (limit 0.4%)
Power on the virus at TT      45.28 mW
Coverage, lines / branches    98.8% / 99.1%
Mutants, all / control        30 of 30, 18 of 20
============================  =================================

4 Array: A20 and A21
====================

A20 built ``mac_array`` on T10's views (``make final-top
top_FINAL_FROM=5_3_eco THREADS=10`` in the checkout of a49cadc). Its clock
stage found the register clock gate ahead of the mux and placed it as the
divider flop was placed::

    [INFO FLW-0076] register clock gate moved beside the register reset synchronizer at (92.4, 110.2) um with 1 gates of its enable
    [INFO FLW-0077] _26188_ (NAND2x1_ASAP7_75t_L, 6 loads) copied beside the register clock gate
    [INFO FLW-0067] register clock path: ICGx2_ASAP7_75t_L, mux; 0 cells were on it, 0 other loads
    [INFO FLW-0061] round 1: register  mean  787.3 ps, target  793.2 ps, 0 delay buffers

The register domain's registers lie at 783.0 to 796.1 ps at SS on
estimated parasitics, against a target of 793.2 ps, and every group mean
within 7.5 ps of it. The ECO stage's second round stopped on ODB-0372: the
repair kept a net without a whole global route (RSZ-0074) from change, and
a pin swap then tried to move it. The stage now runs such a timing repair
again without pin swaps (74cb453, and 86cd075 for the retry's own fault,
STA-0571). A20 was stopped there; it served to try the clock stage and
the ECO stage's retry.

A21 built ``mac_array`` on T11's views by ``make`` in the checkout of
24898e6 through detailed routing; its ECO stage ran at 86cd075, with the
same commands as make's recipe but outside make, since make would have
run T11's ECO stage again for the changed script, whose changed part the
tile never reaches. Its flow figures:

===========  ======  ========  ========  ======  =======
Stage        Cells   Area um2  Setup ps  TNS ps  Hold ps
===========  ======  ========  ========  ======  =======
3_place      31,357  5,853.1   +3.5      0       -102.4
4_cts        38,567  6,777.5   +0.1      0       -0.3
5_1_grt      46,698  7,306.3   +0.1      0       -5.2
5_2_route    46,698  7,306.3   -18.6     -55.5   -16.9
===========  ======  ========  ========  ======  =======

Global routing ended without overflow and detailed routing without a
violation.

Its ECO stage's rounds, as the rounds file lists them (setup WNS and TNS
at SS, hold WNS and TNS, slew pins; ps)::

    result 5_2_route  -18.6  -55.5  -16.9  -3113.5  0
    round 1: cells: 740 new, 23 changed, 836 with pins swapped; nets routed again: 2920; router violations: 0
    result 5_3_eco_1  +6.0    0.0   -9.3    -12.8   0

The first round met setup and slew in 17 minutes and left hold at
-9.3 ps. The second round's incremental route stopped on DRT-1231 at the
scan enable of ``u_scheduler.u_plan_table.entries[806]``, as A18's first
round did on that table, took that net up and routed again. Read the way
sign-off reads them, these figures were not those of the database: the
round had picked the port budgets' reference before any wire was read, and
the second round buffered 207 endpoints for it (runs/2026-12-25_array_eco_closure.rst,
where A21's ECO ends).

5 What was not run
==================

* The array of this RTL has no skew plan, skew stage, final stage,
  sign-off run or own checks in this record; the array's later runs are
  in runs/2026-12-25_array_eco_closure.rst.
* No ``make signoff`` has run from an empty folder on this RTL. T11 and
  A21 were built by make in two checkouts, T11's build folder a copy of
  T10's, and A21's ECO stage outside make.
* The array's mutant and bench checks ran on the RTL of this batch
  (``signoff run --only bench,mutants``: 16 of 16 bench items, 28 of 30
  and 19 of 20 mutants caught); the gate-level runs, the list
  ``mbist,mbist_fault,mbist_repeat`` on netlists among them, did not run
  at the array.
