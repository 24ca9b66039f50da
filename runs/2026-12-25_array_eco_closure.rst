###########################################################
Array ECO on the RTL batch: port reference and west pins
###########################################################

1 What was run
==============

A21 (the array on T11's views, routed at 24898e6) stopped in its second
ECO round (runs/2026-12-25_rtl_batch.rst). Its databases were read again
in OpenROAD sessions of their own, one corner loaded and the parasitics
read before the constraints, as sign-off reads them. Three faults were
found and mended:

===========  ==================================================  ===========================
Commit       Change                                              Stages run again
===========  ==================================================  ===========================
dc05fb8      The array's ECO reads the constraints again over    array ECO (the tile's ECO
             the extracted wires, so that the port budgets'      ran again and wrote the same
             reference pin is chosen on them                     database, SHA-256 ba5a3f5d...)
dfef1eb      An 8 um strip of the spine along the west pins      array from the floorplan
             holds no cells
1708d3b      The tie cell on the register clock gate's test      array from the clock tree
             enable moves with the gate
===========  ==================================================  ===========================

A22 is the array built by ``make route-top`` and ``make eco-top
THREADS=10`` at dfef1eb on T11's views, from the floorplan. A23 is A22's
placement built again from the clock tree at 1708d3b. Every timing figure
rests on the SRAMs' typical-only view and is an estimate.

2 Port reference
================

The stream and result ports count from the mean clock arrival
(``at_mean_arrival`` in the constraints), which picks the register clock
pin nearest the mean when the constraints are read. The ECO stage read
them at the load, before any wire, and picked a pin whose extracted
arrival lies away from the mean. On A21's first-round database the
readings were (ps):

==================================================  =========  ==========  ======================
Session                                             Hold FF    Setup SS    Reference pin
==================================================  =========  ==========  ======================
ECO, constraints read at the load                   -19.0      -22.6       ``stage_valid[27]``
ECO, constraints read again over the wires          -13.1      -6.5        ``stage_data[910]``
One corner, wires first (as sign-off)               -11.6      -7.3        ``stage_data[474]`` (FF),
                                                                           ``stage_data[998]`` (SS)
==================================================  =========  ==========  ======================

The hold figure is ``u_stream_in.beat_data[167]`` from ``s_axis_tdata``
and the setup figure ``m_axis_tdata[64]``. The first round's own summary,
with the pin picked on A21's routed database at its load, had read setup
+6.0 and hold -9.3 ps (the latter on the result bus's 25 ps flow margin),
so the round looked nearly closed while the sign-off reading was not. The
second round, with a pin picked on its own load, repaired 207 endpoints
and buffered most stream inputs. The ECO stage now reads the constraints
again over the extracted wires where a level's settings ask for it, at the
load and after each round's extraction (``eco_port_reference_extracted``,
set for the array). The tile keeps the pick at the load, with which T11 was
built and signed off.

3 West pins
===========

Read that way, A21's routed database had 48 stream inputs short of hold
at FF, the worst ``s_axis_tdata[71]`` at -14.4 ps, each with 138 to 180 ps
of setup slack at SS, so data delay can mend them. The first round at
dc05fb8 on A21 inserted 257 hold buffers and 17 setup buffers (504 new
cells, 2,268 nets routed again). Its incremental route stopped on DRT-1231
at ``u_job_tracker.slot_load[26]``'s scan enable, took that net up, and
then stood at 601 violations from its 11th pass to its 24th::

    [ERROR DRT-1231] Pin u_job_tracker.slot_load\[26\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0091] detailed route stopped on a pin without access, 1 new pins, their nets taken up
    [WARNING FLW-0102] route left 601 violations: 330 nets in them taken up and routed again, 0 names not found

376 of the 601 lay within 8 um of the west edge (shorts on M2 to M4,
end-of-line keep-outs on M2 to M6), on the port nets and the new hold
cells' nets. The placer had packed 112 of the 256 stream input registers
within 8 um of the edge, among the 375 pins of the stream input and the
register port, so the hold cells had no room there. The round was stopped
before the stage's whole-design route. An in-place swap of the 86 input
buffers for HB2xp67 was tried in a session and not kept: it took the
worst input hold only to -9.4 ps.

The array's floorplan now keeps a strip of the spine 8 um deep along the
west pins free of cells (a placement blockage over the spine's whole rows,
right of their end caps), and the west registers are seeded behind it.
In A22's placement the nearest stream register stands at 7.99 um and 26
stand within 10 um. A22's flow figures (SS setup, FF hold, 5% OCV):

===========  ======  ========  ========  ======  =======
Stage        Cells   Area um2  Setup ps  TNS ps  Hold ps
===========  ======  ========  ========  ======  =======
3_place      31,326  5,847.3   -4.3      -4.3    -102.4
4_cts        38,658  6,800.1   +0.6      0       -0.1
5_1_grt      46,865  7,330.8   +1.2      0       -8.3
5_2_route    46,865  7,330.8   -24.5     -192.0  -10.1
===========  ======  ========  ========  ======  =======

Global routing ended without overflow and detailed routing with no
violation. Its ECO rounds (setup WNS and TNS at SS, hold WNS and TNS,
slew pins; ps), with the port reference read over the wires::

    result 5_2_route  -24.5  -192.0  -10.1  -507.3  1
    round 1: cells: 569 new, 20 changed, 650 with pins swapped; nets routed again: 2466; router violations: 0
    result 5_3_eco_1   +6.9     0.0   -0.1    -0.1  1
    round 2: cells: 27 new, 6 changed, 30 with pins swapped; nets routed again: 151; router violations: 0
    result 5_3_eco_2   -2.0    -5.4   +4.7     0.0  1
    round 3: cells: 2 new, 0 changed, 4 with pins swapped; nets routed again: 18; router violations: 0
    result 5_3_eco_3   +8.0     0.0   +5.0     0.0  1

The first round routed its 569 new cells clean in 12 minutes. One corner
at a time, wires first, A22's third round reads setup +8.0 ps and hold
+15.7 ps at SS, and hold +5.0 ps at FF.

4 Register clock gate's test enable
===================================

Every round left one slew pin::

    u_clock_reset.u_reg_clock_gate.u_icg/SE  320.00  498.29 -178.29 (VIOLATED)

The clock stage moves the register clock gate beside the register reset
synchronizer at (100.4, 110.2) um, and its TIELOx1 (``u_icg_5``) stayed
at (417.6, 105.3) um, among the clock and reset logic at the middle of the
spine, 317 um of wire away. The repair did not take up the tie net. The
clock stage now moves tie cells that drive the gate's inputs alone
beside it (1708d3b)::

    [INFO FLW-0124] u_clock_reset.u_reg_clock_gate.u_icg_5 on the register clock gate's SE moved beside it

A22's fourth ECO round was stopped for this, and A23 was begun from the
clock tree.

5 A23
=====

A23 ran the clock tree, routing and ECO stages again on A22's placement at
1708d3b (``make route-top`` and ``make eco-top THREADS=10``). The clock
stage moved the tie cell, and the ECO's first reading had no slew pin:

===========  ======  ========  ========  ======  =======
Stage        Cells   Area um2  Setup ps  TNS ps  Hold ps
===========  ======  ========  ========  ======  =======
4_cts        38,658  6,800.1   +0.6      0       -0.1
5_1_grt      46,771  7,322.8   -23.2     -23.2   +0.1
5_2_route    46,771  7,322.8   -23.7     -95.7   -7.4
===========  ======  ========  ========  ======  =======

Global routing ended without overflow and detailed routing with no
violation. With the port reference read over the wires, the ECO read the
routed database at setup -36.9 ps (TNS -108.8 ps) and hold -7.4 ps, and
no slew pin. Its first round inserted 385 hold buffers and 11 setup
buffers (399 new cells, 36 changed, 1,899 nets routed again). Its route
stopped on DRT-1231 before its first pass ended, at
``u_scheduler.gen_context[5].tile_words[17]``'s scan enable, took that net
up, routed again and stood at 1,059 violations from its 5th pass on
(shorts and end-of-line keep-outs on M2 and M3 over x = 60 to 240 um of
the spine, the scheduler's part, 80 of them against the rails). A trial
that also took up every net of the change after DRT-1231 found none with
wires, since the route had stopped before any, and was not kept. The same
round's repair and legalization, run in a session of its own at 4
threads, left no new or changed cell within 2 um of that register.

The round was stopped in its rounds on the violating nets, before the
whole-design route from a fresh global route, and A23 has no ECO database.

The round was then run again in a session of its own at 10 threads up to
the same DRT-1231 (the same pin, so the stage repeats), the scan enable's
net taken up, and the database written. A second session read that
database and ran ``detailed_route`` with the round's pass limit. With no
incremental state, it routed every net again from the stored global
routes (345,000 wires in track assignment), and ended with no violation in
12 minutes::

    [INFO DRT-0199]   Number of violations = 3832.
    [INFO DRT-0199]   Number of violations = 240.
    [INFO DRT-0199]   Number of violations = 106.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

That database was not kept, and its timing was not read. A trial of the
ECO stage that, after DRT-1231, took up every signal wire (46,571 nets) and
routed them again in the same session read 16,709, 2,877, 2,205 and 1,093
violations over its first passes and then 1,059 from its 5th to its 24th,
the count of the first retry. The violations therefore come from what the
stopped route leaves in the session, not from the wires, and only a new
session routed the round clean. That trial was not kept. The ECO stage
does not yet route in a new session after DRT-1231. Its fallback there is
the whole-design route from a fresh global route, with which the release
run's first ECO round took 123 minutes (runs/2026-12-23_release.rst).

6 What was not run
==================

* No ECO round of A23 has ended, so the array of this RTL has no final
  stage, skew plan, skew stage, sign-off run or own checks.
  flow/mac_array/skew_leaves.tcl holds no leaf change, to be chosen again
  from the plan that ``make skew-plan top_FINAL_FROM=5_3_eco`` reads from
  the ECO database.
* The cause of DRT-1231 on untouched scan enable pins, and why the route
  in the same session then holds its violations in A21 and A23 and not in
  A22, is not known. A whole route from the stored global routes in a
  fresh session settled A23's first round (section 5), but no ECO stage
  has used it.
* Sign-off has not judged A22 or A23. The figures above are the flow's own,
  and the one-corner readings were made in OpenROAD sessions of the
  project's, not by the sign-off command.
