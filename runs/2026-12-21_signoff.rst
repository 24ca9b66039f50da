###########################################
First sign-off runs of the tile and the top
###########################################

1 Runs
======

``signoff run`` ran with every group on each level, the tile first, with
``-j 4``. The tile run judged the routed database of run T6 (RTL a507a35,
flow 8f82389) with the bench of 0529a43 and took 48 minutes. The array run
judged the same RTL and bench; the array has no final database (run A5), so
its layout and timing checks could not run and fail as errors.

The tile's verdict is SIGNOFF FAIL with 23 checks passed and these failed:

===========  ==============================================================
Check        Result
===========  ==============================================================
gatesim      0 of 24 runs; every run stops at the array's RTL assertion in
             ``result_bus.sv`` in the first cycle from a random start
ir           VDD 0.494%, VSS 0.437% against 0.4% (3.46 mV at 185.1, 99.1 um)
slack        shift-mode hold -33.5 ps at SS, one endpoint (``mbist_en`` to
             ``mbist_q``); every other mode and corner met, setup +5.3 ps
             and hold +5.2 ps in func
electrical   8 pins at 0.3244 ns against the 0.32 ns slew limit at FF;
             ``mbist_en`` without input buffer
record       no row in runs/signoff.csv yet (written by the runs below)
===========  ==============================================================

The shift-mode hold miss is a path from ``mbist_en``, which the mode table
holds at 0 in shift but the shift constraints left free. With the shift
constraints of both levels holding it, a run with ``--only slack`` on the
same database met setup and hold in every mode and corner (setup +5.3 ps,
hold +5.2 ps).

Every RTL assertion was then made to wait for 8 cycles of reset. With that
RTL, ``--only gatesim`` on the same netlists passed all 24 items: each bench
run on the synthesized and the routed netlist, from three random starts and
from all ones, the memory BIST run included.

Passed on the tile: lock, design, bench (12 runs through the array's bench),
coverage (98.8% lines, 98.5% branches), mutants (30 of 30, control 18 of
20), size, equiv, rtl, structure, crossings, placement, macros, grid,
routing (no router violation), drc (no violation on 40 of the die's 200
windows, 14,185 markers in 13 rules that stock blocks break too), lvs
(traced, the kit has no LVS deck), power (41.5 mW at TT on the workload,
16.9 mW of it SRAMs, an estimate), parasitics, corners, clocks, sdc,
constrained and exceptions.

The array's run passed lock, design, size, bench and coverage (97.7% lines,
96.5% branches). Its gate-level runs of the synthesized netlist stop at the
tile's RTL assertion in ``mac_lane.sv`` in the first cycle, and every check
that needs the final database stops on the missing file.

2 Figures recorded
==================

``runs/signoff.csv`` holds the tile's size, area, routing, slack, bench and
power figures from two runs with ``--record`` and ``--only`` on the same
database (size and placement, then routing, slack, bench and power), so
that the record check of the next whole run compares against them.

3 The project's own checks
==========================

===================  ========================================  ==========
Check                Result                                    Bad case
===================  ========================================  ==========
check-scan-tile      pass: 2 chains of 2,980, 5,960 flops      rejected
check-xprop          fail: AXI4-Lite readies, valids and       rejected
                     ``irq`` unknown for 3 cycles after
                     power-up reset
check-skew (tile)    pass alone: 62.3 ps SS, 51.8 ps TT,       rejected
                     47.1 ps FF
check-vt             tile 5.4% SLVT, array 5.2% at its          rejected
                     clock stage
check-flat-timing    not run on final data (no routed array)   rejected
check-idle-power     not run on final data (no routed array)   see below
===================  ========================================  ==========

The flat sessions on the development inputs (routed tile T5 in the placed
array of A4) showed that a tile's own skew grows from 99.5 to 112 to 117 ps
at SS inside the array, because the slew of the H-tree at the tile clock
pin differs from the BUFx4 driver that the tile's constraints assume. The
tile's view and the top's tap buffers must agree on that slew before the
hierarchy can meet 100 ps.

4 Not checked
=============

The array's layout, timing, IR, power and DRC checks have not run. The
memory BIST has not been simulated on a netlist, because every gate-level
run stops at the RTL assertions first.
