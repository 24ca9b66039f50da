#####################################################################
The array on the RTL batch: ECO route in a new session, shift hold
#####################################################################

1 What was run
==============

A23 is the array on T11's views, built through detailed routing at 1708d3b
(runs/2026-12-25_array_eco_closure.rst). Its first ECO round had stopped
on DRT-1231, and the same session then held 1,059 violations. This record
covers the ECO stage run again on A23's routed database, the skew stage
after it, and the sign-off run of both levels. Every command ran in the
checkout of the commit named with it, on a build folder carried over from
A23's run; the flow's stamps compare the content of each stage's inputs,
so only the stages whose inputs changed ran again. Every timing figure
rests on the SRAMs' typical-only view and is an estimate.

==========  ================================================  ==============================
Commit      Change                                            Stages run again
==========  ================================================  ==============================
006c660     A route that stops on DRT-1231 runs again in a    tile ECO (same database,
            new session of the same ECO round                 SHA-256 ba5a3f5d...), array
                                                              ECO
a55dead     The array's ECO gives the stream and scan         tile ECO (same database),
            inputs' captures the shift mode's hold budget     array ECO, final
b5f7517     Skew stage plan and leaf changes for this ECO     array skew and final, both
            database; the skew stage also routes in a new     levels' sign-off and own
            session after DRT-1231                            checks
3ae3ada     The array's planted SRAM fault names the bench    array sign-off
            item as the bench list runs it
==========  ================================================  ==============================

2 ECO route in a new session
============================

At 006c660 the ECO stage, after DRT-1231, takes up the named pins' nets,
writes the round's design (``5_3_eco_N_access``) with a resume file and
ends; ``make`` runs the same round again, and the new session routes that
design and goes on with the round's extraction and figures. The tile and
the skew stage keep the retry in the same session.

``make eco-top THREADS=10`` on A23's routed database: the first round
repaired 385 hold and 11 setup endpoints (399 new cells, 36 changed, 1,899
nets to route again) and stopped on DRT-1231 at
``u_scheduler.gen_context[5].tile_words[17]``'s scan enable, as before. The
second session routed the written design from its stored global routes
with no violation (7 passes, 3,832 violations after the first). The round
read setup +4.4 ps and hold +3.0 ps at SS and FF, with no slew pin, so
the stage ended after it.

3 Hold of the stream and scan inputs in the shift mode
======================================================

The flat sessions that ``make skew-plan`` runs on the final stage of that
database read hold at FF in the shift mode at -7.7 ps (TNS -311.2 ps), where
the functional mode read +2.3 ps. The failing endpoints were 84 registers
that capture input ports: 81 stream data registers, the stream's last
beat register, and ``u_clock_reset.core_history[1]``'s scan input from
``scan_in[12]``. Read at FF in both modes with the same database, every one
of them was 10.0 ps worse in the shift mode (ps):

=====================================================  ==========  =========
Endpoint                                               Functional  Shift
=====================================================  ==========  =========
``u_stream_in.beat_data[167]`` from ``s_axis_tdata``   +2.3        -7.7
``u_stream_in.beat_data[154]``                         +2.6        -7.4
``u_clock_reset.core_history[1]`` (SI)                 +5.7        -4.3
``u_stream_in.beat_last``                              +8.1        -1.9
=====================================================  ==========  =========

Both modes give these inputs a minimum input delay of 0 counted from the
mean clock arrival of their clock's registers (``at_mean_arrival``): of
every register on ``clk`` in the functional mode, and of every register on
``scan_clk`` in the shift mode. In the shift mode the stream registers'
clock lies 85.4 ps after that reference at FF, against 75.4 ps in the
functional mode. The flow times the functional mode alone, so its hold
repair left the shift mode 10 ps short on these paths.

The array's ECO settings now name these inputs (``eco_port_hold_ports``):
the registers that capture them within 15 ps of hold (the 10 ps and the
ECO's 5 ps margin) take 18 ps of hold uncertainty in place of sign-off's
8 ps through the ECO's hold repair, and the clock's own after it. The
result bus captures keep the flow constraints' own uncertainty.

The ECO stage was run again from A23's routed database at THREADS=10, by
its own command loop (the recipe of ``make eco-top``, the same command
line) outside make, beside ``make eco-tile THREADS=10``, whose tile ECO
wrote the same database again; make then wrote the array ECO stage's
stamp, and ``make eco-top`` found the stage up to date:

========  ========  ==========  ========  ====  ============================
Result    Setup SS  TNS SS      Hold      Slew  Notes
========  ========  ==========  ========  ====  ============================
before    -36.9     -108.8      -7.4      0
round 1   -16.0     -36.9       +3.3      0     130 captures at 18 ps; 519
                                                new cells, 36 changed; 2,270
                                                nets; DRT-1231, routed in a
                                                new session, 0 violations
round 2   +4.4      0           +5.0      0     22 captures at 18 ps; 38 new
                                                cells, 8 changed; 217 nets;
                                                DRT-1231, routed in a new
                                                session, 0 violations
========  ========  ==========  ========  ====  ============================

Hold is the worst of SS and FF in the functional mode. Round 1's setup
miss was the stream inputs' own: ``s_axis_tdata[168]`` into its beat
register at -16.0 ps, where the first round had put a second HB2xp67 on a
path that already held two, 116 ps at SS for its few ps at FF. Round 2
resized it and met both. Both rounds stopped on DRT-1231 at the same scan
enable pin, and in each the new session routed the round clean.

The flat sessions that ``make skew-plan`` ran on the final stage of the
ECO database (both netlists, stitched parasitics, one corner a session,
scripts/clock_arrivals.tcl) read, as worst slack in ps:

=====  ========  =======  ========  =======
Mode   Setup SS  Hold SS  Setup FF  Hold FF
=====  ========  =======  ========  =======
func   +10.0     +11.1    +196.2    +5.0
shift  +184.3    +11.1    +268.9    +4.5
=====  ========  =======  ========  =======

4 Skew stage
============

The same sessions' clock arrivals put the array's spread at 100.9 ps in
the late analysis at SS (limit 100 ps), 89.7 ps early, 77.4 and 68.6 ps at
TT, and 71.7 and 64.9 ps at FF. The group delays were balanced; the ends
were single leaves (ps, late analysis at SS, no derates):

=========================================  ====  ========  ========================
Leaf                                       Pins  Earliest  Next leaf of its group
=========================================  ====  ========  ========================
``clock_balance110764`` (pair 3's result   13    700.5     721.7
bus request, credit and valid stages)
``clock_balance110173`` (pair 2's request  9     706.4     712.8
and credit stages)
Load bus stage leaves of pair 0 (latest)   16    801.4     801.2
=========================================  ====  ========  ========================

A BUFx4 delay buffer ahead of the first leaf, the stage's usual step, would
take 10.1 ps at FF from the 14.6 ps of hold into its registers
(``credit_stage[0]`` of pair 1's side 1, read in an OpenROAD session of the
final stage). Each leaf's BUFx16f was swapped in turn to every smaller
buffer in one-corner OpenROAD sessions with the extracted wires; a BUFx5
moved its registers +13.8 ps at SS and +5.7 ps at FF (5% derates), which
leaves 8.9 ps of that hold. Both leaves take a BUFx5
(flow/mac_array/skew_leaves.tcl, with the moves less the derates), and the
plan (flow/mac_array/skew_changes.tcl) estimates 88.6 ps at SS with no
group delay changed.

The stage (``make signoff``, THREADS=10) changed 2 cells, routed 4 nets
again with no violation (19, 5, 1 and 0 over its passes) in 10 minutes,
and met no DRT-1231. The flow read setup +6.8 ps at SS and hold +5.0 ps at
FF, as after the ECO.

5 Sign-off
==========

``make signoff THREADS=10 SIGNOFF_JOBS_TILE=4 SIGNOFF_JOBS_TOP=8
SIGNOFF_FLAGS=--record`` at 926c2fc (begun 12:58) ran the skew and final
stages beside the tile's sign-off, then the array's sign-off, the own
checks and the hand-off views:

* ``mac_tile`` (T11): SIGNOFF PASS, 28 checks passed, figures as in T11's
  earlier run (setup +29.6 ps at SS, hold +16.4 ps at FF, clock skew
  45.3 ps, port registers 28.5 ps from their mean).
* ``mac_array`` (A24): SIGNOFF FAIL, 29 passed, failed ``faults``. The
  planted SRAM stuck bit made the bench's MBIST run fail (``mbist_fail``
  at cycle 4725), but the fault entry of signoff/mac_array.toml named the
  item ``bench:run/test=mbist,mbist_fault``, while the bench list has run
  ``mbist,mbist_fault,mbist_repeat`` as one item since design review row
  64, so the check found no such item turning from pass to fail. With the
  name mended (3ae3ada), ``signoff run --only faults`` passed (439 s), and
  ``make signoff-top SIGNOFF_JOBS_TOP=8 SIGNOFF_FLAGS=--record`` at 3ae3ada
  ran the whole array sign-off again on the same databases: SIGNOFF PASS,
  30 checks passed, not applicable frozen, antenna, rebuilt and record.
* Own checks: every one passed, each with its bad case, but
  ``check-ir-sum``, which ran while the second array run had emptied its
  folder (no report); run again after it, it passed: VDD 0.304% + 1.498%,
  x 1.25 = 2.25%, and VSS 0.300% + 1.506%, x 1.25 = 2.26%, against 3%.
  ``handoff`` passed.

The array's sign-off figures (A24, 3ae3ada; timing in ps, tiles timed by
their Liberty views):

==============================  ============================================
Figure                          Value
==============================  ============================================
Setup, every mode               +6.5 at SS, +128.4 at TT, +196.3 at FF
Hold, every mode                +11.1 at SS, +9.3 at TT, +5.0 at FF
Clock slew at TT                44.5 (limit 60)
Port registers from their mean  34.3 at SS over 572 (limit 50)
Signal slew                     0.297 ns at SS (limit 0.32)
Static drop at virus power      1.498% VDD, 1.506% VSS
Power on the virus at TT        377.8 mW
Cells, area                     47,328 placed, 7,363.7 um2 of standard cells
DRC, LVS, routing               clean on the 420 windows drawn; metal traced
                                to the cells' pins; 0 router violations
Mutants, coverage               93.3% and 95%; lines 98.1%, branches 96.8%
==============================  ============================================

The project's own checks on the same databases:

=========================  ===================================================
Check                      Result
=========================  ===================================================
``check-flat-timing``      setup +8.6 ps at SS, hold +5.0 ps at FF, every mode
``check-skew``             array 88.6 ps at SS (late), 69.6 at TT, 68.8 at FF;
                           each tile and the tile alone 47.5 ps at SS
``check-vt``               SLVT 4.8% (2,263 of 47,328), tile 6.1%
``check-idle-power``       6.51 mW idle, 3.06% of 212.84 mW at full load
``check-scan-top``         16 chains of 3,508 and 3,509, 56,143 flops
``check-xprop``            no unknown sample over 257 cycles
``check-clock-budget``     every group's mean within 12.5 ps of 793.2 ps
=========================  ===================================================

The measured spread at SS equals the plan's estimate (88.6 ps), and the
shift mode's hold at FF, -7.7 ps on the first ECO database, reads +5.0 ps.

6 What was not run
==================

* ``make signoff`` has not run from an empty folder on this RTL. A24's
  synthesis and scan stages are A21's (24898e6), its floorplan and
  placement A22's (dfef1eb), its clock tree and routing A23's (1708d3b);
  the tile is T11, built from an empty folder as T10.
* The cause of DRT-1231 at ``u_scheduler.gen_context[5].tile_words[17]``'s
  scan enable in every ECO round on A23, and of the same session's failure
  to route after it, is not known. The skew stage's route did not meet it.
* The shift mode's hold on the stream and scan inputs is repaired in the
  ECO with a fixed extra uncertainty of 10 ps, read from one database. The
  flow itself still times the functional mode alone; the flat sessions and
  sign-off read the shift mode.
* The skew plan's leaf moves are estimates from OpenROAD sessions of the
  final stage; the crossings that it keeps are read between groups, not
  between a changed leaf and the rest of its group, whose hold was read in
  those sessions instead.
