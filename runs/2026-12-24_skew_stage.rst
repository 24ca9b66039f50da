#########################################################
The array's skew stage: A19, and its make signoff
#########################################################

1 What was run
==============

A19 is A18's ECO database (release 1.0, commit 6b9d15d) with the skew
stage of commit e4fa94c after it. It was built and judged by ``make
signoff THREADS=10 SIGNOFF_JOBS_TILE=4 SIGNOFF_JOBS_TOP=8
SIGNOFF_FLAGS=--record`` in a clean checkout of e4fa94c, one command from
start to end, begun at 06:20. Its build folder began as a copy of the
release run's, and the flow's stamps, which compare the content of each
stage's inputs, ran again only what e4fa94c changed:

* the tile's final stage, whose script now names the stage it starts from.
  Its database, netlist and DEF came out bit for bit as the release run's
  (SHA-256 of 6_final.odb 04ca6776..., 6_final.v bd2a3c8e...); its GDS and
  SPEF differ in their date stamps only, and its timing views are the
  same files, so no array stage before the skew stage ran again;
* the array's skew stage (27 minutes at 10 threads) and final stage;
* both levels' sign-off, the project's own checks and the hand-off views.

The release run built every stage from an empty folder and rebuilt T9 and
A18 bit for bit (runs/2026-12-23_release.rst), so A19 is what a build from
an empty folder at e4fa94c gives, at 10 threads. Every timing, IR and power
figure rests on the SRAMs' typical-only model and is an estimate.

2 Cause
=======

The array is clocked as one distribution (Miltenberg-MAC Specification,
section 2.4): each sink group hangs off a tap of the spine H-tree through
a buffer of its own, and the tree stage sets each group's delay buffers so
that the groups meet one target latency, on estimated parasitics. After
routing the groups drift apart (Miltenberg-MAC Design Review, row 57).
The flat functional sessions of the release run read, at SS without
derates (late analysis, ps):

===============================  ======  ========  ========  ========
Sink group                       Pins    Earliest  Mean      Latest
===============================  ======  ========  ========  ========
Register domain (divider)        144     701.5     705.0     707.6
Tiles of pair 0                  11,932  734.5     755.3     791.1
Tiles of pair 1                  11,932  727.5     748.2     783.8
Tiles of pair 2                  11,932  756.4     777.2     813.0
Tiles of pair 3                  11,932  742.4     763.1     798.8
Top registers of pair 0          4,410   738.0     763.0     807.8
Top registers of pair 1          750     725.2     738.1     787.8
Top registers of pair 2          461     754.0     776.0     791.5
Top registers of pair 3          2,687   736.5     768.2     811.0
===============================  ======  ========  ========  ========

Each tile's registers spread 56.3 ps (late analysis) after its pin, so the
array's 127.5 ps came from the groups' placement against each other: the
register domain 26 ps ahead of the earliest tile register, two leaves of
pair 1's top registers (the stream enable registers, 708.1 ps, and the
stream enable beat, credit and request stages, 716.5 ps) ahead of the rest
of their group, and one load bus stage register,
``u_load_bus.stage_data[975]``, at 829.0 ps, 16 ps after the latest tile
register, behind a leaf buffer of its own 50 um from its stage tree's leaf.

3 The skew stage
================

The stage (flow/mac_array/skew.tcl) starts from the ECO stage's routed
database and applies a plan: delay buffers added ahead of, or taken out
from ahead of, each group buffer, and changes at single leaves. It
legalizes only the new and resized cells, takes up the wires of the nets
whose pins changed, and routes them incrementally (flow/lib/eco_route.tcl,
the ECO stage's route procedures); a route that leaves violations, or a net
left without wires, stops it. The plan (flow/mac_array/skew_changes.tcl) is
written by flow/mac_array/skew_plan.tcl from the clock arrivals that
scripts/clock_arrivals.tcl lists in flat sessions of the routed database:
each register's and tile pin's arrival with its group and leaf, in both
analyses at SS, TT and FF, and the worst setup and hold slack between any
two groups in the functional and shift modes at SS and FF. The generator
tries every number of delay buffers from all taken out to three added on
each group buffer, moves each group by the mean delay of the tree stage's
own BUFx4 delay buffers at each corner (26.4 ps at SS, 19.5 at TT, 15.4
at FF), keeps every crossing within 5 ps of setup and 3 ps of hold margin,
and takes the fewest changes that bring the worst spread of every corner
and analysis to 90 ps, which keeps 10 ps for the route of the changed
nets. Leaf changes are decided from the leaves that it lists at each
group's ends, and are given to it in flow/mac_array/skew_leaves.tcl with
their estimated moves; the plan keeps the SHA-256 of the database it was
read from, and the stage stops on any other (``make skew-plan`` reads it
again).

The plan for A18's database, estimated 127.5 to 90.0 ps at SS:

====================================  ===========================================
Change                                Reason
====================================  ===========================================
One BUFx4 ahead of the register       The register domain was the earliest
clock divider's group buffer          group, 26 ps ahead of the tiles.
One BUFx4 ahead of pair 1's three     8.4 ps ahead of their group's next leaf;
stream enable registers               their leaf also feeds five far registers
                                      whose hold at FF is 12 to 16 ps, so the
                                      delay goes ahead of the three alone.
Leaf ``clock_balance107738``,         Pair 1's next earliest leaf; a delay
BUFx16f to BUFx8                      buffer ahead of it would take 14 ps at FF
                                      from a scan input hold of 13.9 ps.
Leaf ``clock_reach120010`` fed from   ``stage_data[975]``'s own leaf skips its
the net ahead of its driver           stage tree's last stage (33.6 ps at SS).
====================================  ===========================================

No tile pair's delay changed: the plan that also delays pair 1's tiles
reads 89.6 ps, within 0.4 ps of the one above, for one more change.

4 Results
=========

The stage added 2 cells (46,103 to 46,105), kept the standard-cell area
at 7,243.6 um2, and routed its changed nets with no violation. The flow's
own timing (SS setup, FF hold, 5% OCV, extracted parasitics):

=====================  ======  ========  ========  ==========
Stage                  Cells   Setup SS  Hold FF   Router
=====================  ======  ========  ========  ==========
5_3_eco (A18)          46,103  +17.2     +4.0      clean
5_4_skew (A19)         46,105  +17.2     +3.7      0 violations
=====================  ======  ========  ========  ==========

The skew check (``make check-skew``, in the run's own layout step) on the
final netlists and parasitics, rising arrivals without derates, each
analysis apart:

=========================  ==============  ==============  ==============  ======
Scope                      SS              TT              FF              Limit
=========================  ==============  ==============  ==============  ======
Whole array, A18           127.5 ps        114.1 ps        105.9 ps        100 ps
Whole array, A19           89.9 ps         90.8 ps         90.7 ps         100 ps
Each tile and tile alone   60.8 ps         49.9 ps         43.8 ps         80 ps
=========================  ==============  ==============  ==============  ======

At SS the late analysis reads 87.8 ps and the early one 89.9 ps, from
the window register ``gen_tile[1].u_tile/u_window.next_slot[0]`` (691.6 ps
early) to the load bus stage register ``u_load_bus.stage_valid[27]``
(781.5 ps); at TT and FF the register domain's ``u_reg_block.irq_status[1]``
is the earliest and the same load bus register the latest. The measured
spread lies within 0.8 ps of the plan's estimate at every corner and
analysis (87.9 to 90.0 ps planned).

The flat timing check found no failing endpoint (setup and hold WNS, ps):

=====  ========  =======  ========  =======
Mode   Setup SS  Hold SS  Setup FF  Hold FF
=====  ========  =======  ========  =======
func   +20.3     +6.5     +187.8    +3.7
shift  +186.7    +6.5     +273.8    +3.7
mbist  +20.3     +6.5     +187.8    +3.7
=====  ========  =======  ========  =======

Hold at SS fell by 2.0 ps (+8.5 to +6.5) and at FF by 0.3 ps (+4.0 to
+3.7), within the plan's 3 ps hold margin; setup did not move.
The worst hold paths in sign-off are scan links, timed through the scan
input in every mode: at FF ``u_result_bus.gen_pair[1].data[70]`` into the
scan input of ``stream_enable_east_q`` (+3.7 ps), one of pair 1's stream
enable registers that the plan clocks later, and at SS
``u_result_fifo.read_pointer[2]`` into the scan input of
``u_load_bus.stage_data[787]`` (+6.5 ps). The next at FF is the release
run's worst, ``u_load_bus.stage_data[374]`` into ``stage_data[630]``
(+4.1 ps).

The array's sign-off timed every mode at SS, TT and FF (WNS, ps; every TNS
is 0):

=====  ======  ==========  ==========
Mode   Corner  Setup       Hold
=====  ======  ==========  ==========
func   SS      +20.3       +6.5
func   TT      +130.1      +9.4
func   FF      +186.5      +3.7
shift  SS      +186.7      +6.5
shift  TT      +241.1      +9.4
shift  FF      +273.8      +3.7
mbist  SS      +20.3       +6.5
mbist  TT      +130.1      +9.4
mbist  FF      +186.5      +3.7
=====  ======  ==========  ==========

The tile, whose database did not change, signed off with the release
run's figures (setup +23.9 ps at SS, hold +17.6 ps at FF).

5 Verdicts
==========

The run's summary (build/signoff/summary.txt) read, in its order:

::

   mac_tile SIGNOFF PASS
   mac_array SIGNOFF FAIL
   check-floorplan PASS
   check-floorplan-bad PASS
   check-floorplan-top PASS
   check-floorplan-top-bad PASS
   handoff PASS
   check-scan-tile PASS
   check-scan-top PASS
   check-scan-bad PASS
   check-xprop PASS
   check-xprop-bad PASS
   check-flat-timing PASS
   check-flat-timing-bad PASS
   check-skew PASS
   check-skew-bad PASS
   check-vt PASS
   check-vt-bad PASS
   mac_array SIGNOFF PASS
   check-idle-power PASS
   check-idle-power-bad PASS
   check-clock-budget PASS
   check-clock-budget-bad PASS
   check-ir-sum PASS
   check-ir-sum-bad PASS
   check-ir-sum PASS
   check-ir-sum-bad PASS

The tile's sign-off ended ``SIGNOFF PASS mac_tile: 28 passed``. The
array's sign-off, which that ``make signoff`` started beside the tile's,
ended ``SIGNOFF FAIL mac_array: 29 passed; failed: levels``: its levels
check reported that no run of the tile had judged the tile's GDS, although
the tile's run, on that GDS, had passed before the array's run ended. The check wants the tile's run finished before the array's begins
(Miltenberg-MAC Design Review, row 59); a levels check alone, run once the
tile's run had ended, passed on the same files. ``make signoff`` now runs
the array's sign-off after the tile's (commit 5949f44). The array's
sign-off was then run again in the same checkout by its make target,
``make signoff-top THREADS=10 SIGNOFF_JOBS_TOP=8 SIGNOFF_FLAGS=--record``,
beside the run's own checks, and ended ``SIGNOFF PASS mac_array: 30
passed; not applicable: frozen, antenna, rebuilt, record``; that is the
second ``mac_array`` line above. The combined IR check's two lines appear
twice; both runs of it passed. ``make signoff`` ended with an error, since
its summary holds the first array verdict.

Sign-off's figures for the array (second run): clock slew 40.3 ps at TT
(limit 60), the 571 port registers within 32.9 ps of their mean at SS
(limit 50; release 1.0: 40.8 ps), the register domain's within 2.6 ps,
signal slew 0.304 ns at SS (limit 0.32), 383.7 mW on the virus at TT, IR
drop 1.523% on VDD and 1.529% on VSS, DRC clean over 420 windows, the
planted SRAM fault caught. The combined IR check read 2.362% on VDD and
2.258% on VSS at 1.25 times virus power (limit 3%). The idle power check
read 6.42 mW idle against 218.17 mW at full load, 2.94% (limit 14%), and
the Vt check 4.9% SLVT at the array (2,279 of 46,105) and 5.9% at the
tile. The two cells added by the skew stage are clock buffers.

6 Open
======

* A19 was not built from an empty folder: its stages before the skew
  stage are the release run's, whose inputs e4fa94c left unchanged.
* The skew plan is tied to A18's ECO database by its checksum. A change
  to any stage before it calls for ``make skew-plan top_FINAL_FROM=5_3_eco``,
  and the leaf changes of flow/mac_array/skew_leaves.tcl name leaves of
  that database and are chosen again by hand.
* flow/lib/eco_route.tcl repeats the ECO stage's route procedures, which
  its script still holds; merging them runs both ECO stages again.
