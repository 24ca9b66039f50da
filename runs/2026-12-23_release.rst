###############################################
Release 1.0: make signoff from an empty folder
###############################################

1 What was run
==============

Release 1.0 was built by ``make signoff THREADS=10 SIGNOFF_JOBS_TILE=4
SIGNOFF_JOBS_TOP=8 SIGNOFF_FLAGS=--record`` in a clean checkout of commit
6b9d15d whose ``build/`` was an empty folder. The run began at 21:18. It
built the tile from synthesis to its timing views by 23:10, and the array
from synthesis through its ECO stage to GDS by 03:08. To shorten the
run, once the tile was built, ``make signoff`` was stopped between its steps while its array build went
on, and the rest of its steps were started by hand in the same checkout,
with the same options: ``make signoff-tile`` at 01:57 beside the array's
ECO stage, then, once the array was built and the tile's sign-off had
ended, ``make signoff-top`` with 12 jobs in place of 8 beside ``make
own-checks-layout handoff-verdict`` with 3 threads and 2 timing sessions at
a time, and ``make own-checks-reports`` last. Jobs, threads and sessions
set only how much runs at once in these steps, not their results.

At 10 threads the flow repeats bit for bit. The tile's ECO database
(``5_3_eco.odb``, MD5 06fb8fa8...) and its SS view are those of T9 with its
final stage run again, and the array's routed database and ECO database
are those of A16 and A18 (MD5 e13db22c... and c1f21365..., final netlist 790dfe72...). The release run therefore rebuilt
T9 and A18, and the figures below are theirs. Every timing, IR and power
figure rests on the SRAMs' typical-only model and is an estimate.

2 Verdicts
==========

The run's summary (build/signoff/summary.txt), which the steps started by
``make`` write, read as follows at the end of the run:

::

   mac_tile SIGNOFF PASS
   check-floorplan PASS
   check-floorplan-bad PASS
   check-floorplan-top PASS
   check-floorplan-top-bad PASS
   check-scan-tile PASS
   check-scan-top PASS
   check-scan-bad PASS
   handoff PASS
   check-xprop PASS
   check-xprop-bad PASS
   check-flat-timing PASS
   check-flat-timing-bad PASS
   mac_array SIGNOFF PASS
   check-ir-sum PASS
   check-ir-sum-bad PASS

The tile's sign-off ended ``SIGNOFF PASS mac_tile: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. The
array's sign-off ended ``SIGNOFF PASS mac_array: 30 passed; not
applicable: frozen, antenna, rebuilt, record``: lock, size, structure,
design, bench, equiv, placement, coverage, gatesim, rtl, grid, power,
macros, mutants, crossings, parasitics, electrical, corners, slack, lvs,
exceptions, clocks, constrained, sdc, ir, routing, drc over 420 of the
die's 2,100 windows, levels, goals and the planted SRAM fault (caught by
the ``mbist`` and ``mbist_fault`` runs, which report it in the fail map)
all passed. Its run took 105 minutes at 12 jobs, 42 of them in DRC.

The own layout checks ran in the order of ``make own-checks-layout``. The
skew check's make target runs every timing session again, and its second
pass was stopped after the first tile session, so that the array's
sign-off had the machine. Its judge (scripts/check_skew.tcl) was then run
by hand on the reports of the run's first pass, written for the flat
timing check, and failed on the whole array (section 5). The layout
step was stopped there, and the checks after the skew check were run by
hand as make targets in the same checkout: ``check-vt``,
``check-clock-budget``, ``check-idle-power`` and their bad cases passed.
The skew check's bad case was judged by hand in the same way, with
scripts/check_skew.tcl on the bad-case sessions that ``check-flat-timing-bad``
had written (tile 5 clocked 250 ps late in the array, weight SRAM 0
clocked 150 ps late in the tile alone): it failed both scopes at both
corners (array 323.6 ps at SS and 317.9 ps at FF, tile alone 189.7 and
182.4 ps), as the bad case requires. ``make own-checks-reports`` then ran
``check-ir-sum`` and its bad case on the two sign-off reports, and both
passed.

3 Flow
======

The array's stages as the flow reports them, at SS for setup and FF for
hold, with 5% OCV and extracted parasitics once routed:

==================  =======  =========  ========  =========  ========
Stage               Cells    Area um2   Setup SS  TNS        Hold FF
==================  =======  =========  ========  =========  ========
4_cts               37,686   6,687.0    +0.5      0.0        -0.3
5_1_grt             45,475   7,195.6    -16.8     -179.4     +0.2
5_2_route           45,475   7,195.6    -32.2     -387.3     -27.8
5_3_eco round 1     46,000   --         -25.1     -87.9      -10.3
5_3_eco round 2     46,103   7,243.6    +17.2     0.0        +4.0
==================  =======  =========  ========  =========  ========

The ECO stage's first round met no target by itself: its incremental route
stood at 5,121 violations beside the new cells from its first passes to the
24th, a second route of the 1,931 nets in them stopped in its third pass on
DRT-1231 (the scan input of ``u_scheduler.u_plan_table.entries[961]``
without an access point), and
its whole-design route from a fresh global route then routed clean (round
1 took 123 minutes, round 2 23). The second round left the register
domain's registers alone (144 early ``clk_reg`` registers), routed its
changed nets clean and met setup, hold and slew in the flow's timing, and
was kept.

4 Timing at sign-off
====================

Both levels were timed in every mode at SS, TT and FF, one corner a
session, with extracted parasitics, 5% OCV and the uncertainties of the
locked limits (30 ps setup, 8 ps hold). Setup and hold WNS by mode and
corner, in ps; no endpoint fails, so every TNS is 0:

=====  ======  ==========  ==========  ==========  ==========
Mode   Corner  Tile setup  Tile hold   Array       Array hold
                                       setup
=====  ======  ==========  ==========  ==========  ==========
func   SS      +23.9       +35.5       +20.3       +8.5
func   TT      +168.8      +25.4       +130.0      +9.8
func   FF      +242.6      +17.6       +187.2      +4.0
shift  SS      +4,697.9    +35.5       +186.7      +8.5
shift  TT      +4,779.1    +25.4       +241.1      +9.8
shift  FF      +4,824.3    +17.6       +273.8      +3.9
mbist  SS      +23.9       +35.5       +20.3       +8.5
mbist  TT      +168.8      +25.4       +130.0      +9.8
mbist  FF      +242.6      +17.6       +187.2      +4.0
=====  ======  ==========  ==========  ==========  ==========

The figures are the worst setup and hold slack of each session of the
release run's sign-off (timing/MODE/CORNER/sta.tsv of each level).

The worst paths and their causes:

* Tile setup, SS: the ``result_credit`` input into the packer's
  ``result_user`` register. The credit selects at the flops between next
  values computed for both of its outcomes (specification 11.3).
* Tile hold, FF: the load data input into its pin register
  (``load_data[236]`` into ``load_data_q[236]``), one register by the pin.
* Array setup, SS: the scheduler's ``op_words[0]`` into the parser's
  ``beat_final_index[4]``, a path across the spine between two units
  placed at the west end and the centre.
* Array output setup, SS: +26.1 ps from the stream output's
  ``read_pointer`` to ``m_axis_tdata[88]`` within the 550 ps output
  budget.
* Array hold, FF: ``u_load_bus.stage_data[374]`` into ``stage_data[630]``
  (+4.0 ps), two load bus stages whose clocks arrive apart, and in shift
  ``m_axis_tready`` into the stream output's ``entry_valid[1]`` (+3.9 ps).
  Both lie above the 0 ps limit after the 8 ps hold uncertainty.

The port budgets count from the mean clock arrival of the port registers.
The clocks check read:

======  ==================  ==================  ===================
Corner  Port registers'     Spread from the     Worst clock slew
        mean, tile / array  mean, tile / array  at TT, tile / array
                            (limit 50 ps)       (limit 60 ps)
======  ==================  ==================  ===================
SS      421.6 / 748.0 ps    37.5 / 40.8 ps      --
TT      310.4 / 567.3 ps    32.9 / 30.5 ps      45.8 / 42.2 ps
FF      247.5 / 464.2 ps    30.7 / 25.2 ps      --
======  ==================  ==================  ===================

The tile's port registers are its 441 registers by the pins, and
``u_control.busy`` lies furthest from their mean. The array's are its 571
stream port registers, and a credit stage of the result bus in pair 0 lies
furthest from theirs. The register domain's 94 port registers lie within
2.7 ps of their mean (689.6 ps at SS, limit 100 ps). The electrical check
passes in every mode. The worst signal slew is 0.253 ns in the tile and
0.304 ns in the array (``u_load_bus.stage_data[121]``), both at SS against
0.32 ns, and the worst load 19.9 fF against 23.0 fF.

Both levels set their modes by case analysis on ``test_mode``,
``scan_en`` and ``mbist_en``. The only timing exceptions are on the
array's asynchronous inputs: a bound of 500 ps from ``rst_n``,
``reg_rst_n`` and ``mbist_en`` to their first synchronizer stage, and no
hold from them, since their edges have no clock (the timing record of
2026-12-22, section 5). No multicycle or false path lies inside one clock.
The exceptions check found a reason for each of the array's 11 and the
tile's 6 entries and a path that each matches.

5 Flat timing and skew
======================

The flat timing check reads the array flat, the top's netlist with its
extracted parasitics and the eight tiles with the tile's own, in the
functional, shift and memory-test modes at SS and FF, one corner a session.
It found no failing endpoint:

=====  ===========  ==========  ===========  ==========
Mode   Setup SS     Hold SS     Setup FF     Hold FF
=====  ===========  ==========  ===========  ==========
func   +20.3 ps     +8.5 ps     +188.0 ps    +4.0 ps
shift  +186.7 ps    +8.5 ps     +273.8 ps    +4.0 ps
mbist  +20.3 ps     +8.5 ps     +188.0 ps    +4.0 ps
=====  ===========  ==========  ===========  ==========

Setup at SS and hold at SS agree with the array's sign-off, whose top
reads each tile from its timing view. Read flat, hold at FF is +4.0 ps in
every mode (sign-off: +4.0 ps, and +3.9 ps in shift), and the worst path
across a tile boundary holds by 7.6 ps at FF (a tile's BIST fail flag into
the top's fail map).

The skew check reads the rising clock arrival at every register and SRAM
clock pin without derates, within the late and within the early analysis
apart (Miltenberg-MAC Specification, section 2.4):

=========================  =========  =========  =========  ========
Scope                      SS         TT         FF         Limit
=========================  =========  =========  =========  ========
Whole array                127.5 ps   114.1 ps   105.9 ps   100 ps
Each tile in the array     60.8 ps    49.9 ps    43.8 ps    80 ps
Tile alone                 60.8 ps    49.9 ps    43.8 ps    80 ps
=========================  =========  =========  =========  ========

The array misses its limit at every corner. After routing, the sink groups
have drifted from the one target latency set at the tree stage on estimated
parasitics: the tiles of pair 2 are clocked 29 ps after those of pair 1
(4 ps apart at the tree stage), the register domain's registers 26 ps ahead
of the earliest tile register, and one load bus stage register 18 ps after
the next latest top register (Miltenberg-MAC Design Review, row 57). The
spread inside each tile, 60.8 ps at SS, takes most of the 100 ps, so the
groups must lie within about 40 ps of each other. The measure itself was
corrected in commit 6b9d15d (row 58): the check used to set the latest late
arrival against the earliest early one, which counted a pin's own early
and late difference of about 24 ps at SS as skew, and read 159.3 ps for the
array of run A17 and 79.8 ps for the tile alone.

6 Static IR on the virus
========================

The virus vectors, the window of the power workload and the method are
those of the IR record of 2026-12-22. Each level's drop comes from its
sign-off IR check at TT with its own grid, read from the pin voltages
that the drop maps are drawn from (scripts/ir_map.py). ``make
check-ir-sum`` adds them from the two sign-off reports and passed:

=======  ==============  ===============  ===========  ================
Rail     mac_tile        mac_array        Sum          Sum x 1.25
=======  ==============  ===============  ===========  ================
VDD      0.367%          1.523%           1.890%       2.362% (limit 3%)
VSS      0.277%          1.529%           1.806%       2.258% (limit 3%)
Share    0.4%            2.0%             2.4%
=======  ==============  ===============  ===========  ================

The array's worst points are 10.7 mV on VDD at the centre of tile 7 (729.9,
53.4 um) and 10.7 mV on VSS at tile 4 (107.8, 53.5 um), where the tiles'
pin currents meet the M8 and M9 mesh between bumps. No hot spot exceeded a
level's share, so no strap, via or clock buffer was added in this run.
The drop maps (doc/figures/mac_tile_ir_vdd.png, mac_tile_ir_vss.png,
mac_array_ir_vdd.png, mac_array_ir_vss.png) are drawn from this run.

7 Power
=======

On the virus window at TT the tile draws 46.04 mW, 17.09 mW of it in its six
SRAMs at their model's 2.85 mW each (above the 1.5 mW that the
specification counts, so the drop above is, if anything, high), and the
array 383.7 mW.

The idle power check (``make check-idle-power``, run by hand as a make
target in the release checkout) simulated the final netlists of both
levels, annotated 99.55% of the 1,729,822 standard-cell pins with their
activity, and read at TT, standard cells only, SRAM macros left out
(estimates):

==============  ==============  =======  ==========
Run             Window, ns      Cycles   Power
==============  ==============  =======  ==========
Idle            442 to 3,450    3,008    6.42 mW
Full load       14,500 to       5,000    218.16 mW
                19,500
==============  ==============  =======  ==========

Idle is 2.94% of full load against the 14% limit. What still switches
when idle is the clock trunks up to the gates: 2.32 mW in the tiles'
trees and 1.79 mW in the top's, with 0.90 mW of tile leakage and 0.33 mW
in the stream input's data flops. Each tile's root gate and the top's
stream gate are closed, as the power record of 2026-12-22 describes. Its
bad case, the idle activity with every gated clock running as if no gate
closed, read 78.66% and was rejected.

8 Test
======

Scan shift was simulated through every chain of both levels on the final
netlists (``make check-scan-tile`` and ``make check-scan-top``). Each chain
gave back the pattern shifted in:

=======  ======  =======================  ===========
Level    Chains  Flops a chain            Scan flops
=======  ======  =======================  ===========
Tile     2       2,980                    5,960
Array    16      3,508 or 3,509           56,143 (8,463 in the top, 8 x 5,960 in the tiles)
=======  ======  =======================  ===========

The register domain's flops stand at the tails of their chains, so no link
passes from the register domain into a core flop and no lockup latch is
needed (Miltenberg-MAC Specification, section 10.1). The bad case, the
tile netlist with one lane register left out of its chain, was rejected
(``check-scan-bad``: chain 0 holds 2,979 flops).

Memory BIST ran over all 48 SRAMs on the array's final netlist in the
sign-off command's gate-level simulation (runs ``mbist`` and
``mbist_fault``), and the planted SRAM fault of the array's configuration
was caught and reported in the fail map (sign-off ``faults``). Both
results are in section 2. The four-state reset check (``make
check-xprop``) found no unknown sample on any control output over the 257
cycles after a reset of both domains, on the synthesized netlists of both
levels, and its bad case (the ``s_axis_tready`` flop fed from its own
output) was rejected.

9 Hand-off views
================

``make handoff`` (the ``handoff-verdict`` step) wrote both levels' views
into build/handoff/LEVEL/ from the final databases: GDS, LEF, Liberty at
SS, TT and FF (one corner a session), the netlist, SPEF for each corner and
the SDC of each mode, with a manifest. The manifests name commit 6b9d15d
"with uncommitted changes": the layout pictures and the tile's drop maps
had been drawn into the checkout's doc/figures before the step ran, and
none of them is an input of a view. The views are not committed. The
array's folder holds 536 MB (its GDS 224.6 MB), the tile's 373 MB.

10 Not run and open
===================

* Skew through the hierarchy misses 100 ps at every corner (section 5),
  so the release is not signed off as a whole, although the sign-off
  command passes both levels. It stands in signoff/pending.
* ``make signoff`` was stopped between its steps and the rest started by
  hand (section 1), and the skew check, its bad case and the checks after
  it in the layout step were judged by hand as make targets or with their
  judge on the run's own sessions (section 2).
* The array's ECO stage spent 123 minutes in its first round: its
  incremental route did not converge, and its second route stopped on
  DRT-1231 at a scan input pin of the scheduler's plan table, so the whole
  design was routed again. The cause of that pin's lost access point was
  not looked into in this run.
* ``make final-abstract-top`` stops at TT, since the array's settings name
  no TT view of the tile. Neither the flow nor sign-off uses the array's
  views, and the hand-off views, which name it, were written.
* No capture mode is constrained or timed, and the throughput margin of
  the benchmark is under 1% (README).
* The sign-off's DRC runs on the windows that its configuration draws, not
  on the whole die, and LVS traces the GDS's metal and vias to the cells'
  pins, since the kit has no LVS deck (sign-off notes).
