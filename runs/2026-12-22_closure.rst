###########################################################
Closure after the last RTL batch: runs T9, A10 and A11
###########################################################

1 Runs
======

T9 builds ``mac_tile`` from synthesis with ``make final-abstract-tile`` on
the RTL of commit cbfab19 (the batch of specification 11.3 with the MBIST
restart), 10 threads through the final stage and 12 threads for the ECO
stage and the views: synthesis to placement 6 min, tree 5 min, global route
4 min, detailed route 17 min, ECO 8 to 10 min. A10 built ``mac_array`` on
T9's first views with ``make final-top`` (10 threads) and was stopped in
global routing, once its tree stage had shown the misses of section 3. A11
is the array rebuilt from synthesis with the anchors and the stream input
change of commit 39d0c61, on T9's final views (commit 2126038).

Slacks are the flow's own, at SS for setup and FF for hold with 5% OCV, with
parasitics estimated from placement or global routing and extracted for the
routed stages. They rest on the SRAMs' typical-only view and are estimates.
Skew is the spread of the rising clock arrival over the register and SRAM
clock pins at SS, without the derate.

=====  ===============  ======  ========  =======  =======  =======  ===
Run    Stage            Cells   Area um2  WNS ps   Hold ps  Skew ps  DRC
=====  ===============  ======  ========  =======  =======  =======  ===
T9     placed           46,781  6,300     +25.9    +9.4     ideal    --
T9     clock tree       57,625  7,248     +31.5    +19.7    73.8     --
T9     global route     57,694  7,254     +11.8    +16.9    66.3     --
T9     detailed route   57,694  7,254     +13.4    +8.8     --       0
T9     ECO, final       57,918  7,271     +14.1    +19.6    61.1     0
A10    placed           28,598  5,509     -121.1   -103.4   ideal    --
A10    clock tree       35,801  6,396     -180.4   -0.2     --       --
=====  ===============  ======  ========  =======  =======  =======  ===

2 Tile, T9
==========

The tile's worst path is still the ``result_credit`` input, now into
``u_control.busy`` through 10 levels (+13.4 ps after routing). The packer's
path from the credit, +0.44 ps at sign-off in T8, is no longer the worst:
its flops select between the two precomputed outcomes.

2.1 ECO stage
-------------

The ECO stage repairs from the routed database with the extracted
parasitics. On T9 it found no setup or slew miss and inserted 220 hold
buffers, almost all on scan inputs, to bring hold at FF from +8.8 to
+19.6 ps against its 20 ps margin::

               setup ss     tns ss    hold ff     tns ff   slew
    before         13.4        0.0        8.8        0.0      0
    after          14.1        0.0       19.6        0.0      0
    cells: 224 new, 2 changed; nets routed again: 442; router violations: 0

Its incremental detailed route stopped twice on DRT-1231 at
``gen_quad[0].u_quad.gen_lane[1].u_lane.result[16]/SE``, a scan enable pin
beside new hold buffers, on a net that the repair had not touched. The
router returns only the message code to the script, so the stage now reads
the named pins from its own log, takes up their nets' wires and routes
again; one round sufficed both times. Should six rounds not settle it, every
signal wire is taken up and routed again from the global routes.

2.2 Clock slew at the output registers
--------------------------------------

The first sign-off run of T9 failed one check, clock slew: 88.5 ps at TT
against 60 ps on eight pins, ``u_mbist.done`` and ``u_mbist.fail[5:0]``
among them. These are output registers, which global placement now moves
to their pins on the south edge after the tree builder's clustering. Their
leaf buffer, ``clkbuf_4_10__f_clk_root_regs``, stayed at (159, 51) um and
drove seven of them at (195, 1) um over 86 um of wire (91 ps at SS). The ECO
stage now moves every clock buffer whose loads are all register clock pins
to their centre when it stands more than 20 um from it, and legalizes it
with the new cells. It moved that one buffer in T9.

The second sign-off run failed clock slew again, 67.6 ps at TT on one pin,
``u_control.busy``: another output register at its pin, at (190, 1) um,
on a leaf whose other four loads lie 60 to 100 um away around (143, 62) um,
so the leaf's centre did not move. A register more than 50 um from the
leaf buffer that drives it now gets a BUFx4 of its own beside it; in T9
that was ``u_control.busy`` alone (``clock_reach``), and the ECO figures
stayed those above (226 new cells, 446 nets routed again, no router
violation).

2.3 Sign-off of T9
------------------

``make signoff-tile SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on T9's final
database (commit 576e016, 36 minutes beside the array's build)::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

===========================  ==============================================
Figure                       T9
===========================  ==============================================
Setup, worst of all modes    +23.2 ps at SS (``result_credit`` to
                             ``u_packer.result_user[14]``)
Hold, worst of all modes     +16.7 ps at FF (``load_data[236]`` to
                             ``load_data_q[236]``)
Clock slew                   45.9 ps at TT, none over 60 ps
Port skew                    37.3 ps at SS (``u_control.busy``)
Signal slew                  0.2528 ns at SS, none over 0.32 ns
IR drop on the virus         VDD 0.367% (2.57 mV), VSS 0.277% (1.94 mV)
Power on the virus           46.05 mW at TT, 17.09 mW of it the six SRAMs
Cells, area                  57,920 placed, 7,271 um2, 59.0% of the core
DRC, routing, LVS            clean, 0 router violations, traced clean
Mutants, coverage            100% and 90% control; 98.8% lines, 98.6%
                             branches
===========================  ==============================================

Slack, IR and power rest on the SRAMs' typical-only views and are
estimates.

3 Array, A10: what the tree stage showed
========================================

A10's tree stage missed setup by up to 180.4 ps at SS (TNS -6.9 ns), every
miss in a clock-gating check or at a stream port. The worst of each kind,
read from the tree stage's database with placement parasitics:

==================================================  ========  =================
Path                                                Slack ps  Cause
==================================================  ========  =================
``u_clock_reset.core_history[0]`` to                -180.4    reset source at
``u_stream_out.u_out_gate`` (17 levels)                       the west pins
``s_axis_tvalid`` to ``u_stream_in.u_data_gate``    -137.7    gate clocked
(4 levels)                                                    349 ps before the
                                                              port reference
tile 7 ``result_valid`` to the pair 3 stage         -98.9     control at the
gate (12 levels, 9 wire buffers)                              stream gate
``m_axis_tready`` to ``u_stream_out.packet_sent``   -52.3     flop at the
(6 levels)                                                    stream gate
==================================================  ========  =================

The floorplan seeds each module's registers in its part of the spine, but
global placement moved them freely. After placement the result arbiter's
registers lay at x = 240 to 258 um, beside the stream gate and its enable
register (241 to 243 um), and the control registers of every result bus
stage (request and credit stages, tile, copy and valid flags) and the load
bus valid flags had collapsed to x = 186 to 266 um, while their data stages
stood at their pairs (pair 3's at a median of 782 um). The tree builder then
cloned the stage gates of pairs 2 and 3 for the registers left near the
arbiter. The core reset synchronizer, seeded at the die centre, lay between
x = 2 and 260 um (median 82 um), beside the reset pins. Part of the
stream-out port, ``packet_sent`` among it, also stood at 235 um, 600 um from
``m_axis_tready``'s pin.

The stream input's data gate is a different case. It is clocked ahead of
the data registers by the subtree below it, and its enable took
``s_axis_tvalid`` combinationally, so the port's 500 ps input delay, counted
from the port registers' latency, left it no time.

The fixes, in commit 39d0c61:

* The floorplan sets the seeded registers of the spine centre (reset,
  clocks and test control), of each pair (load bus slices, result bus
  stages, the pair's valid and credit flags and its stage gates) and of the
  arbiter and stream-out port FIRM. Global placement holds them, and they
  become movable again for legalization and repair. The result FIFO and the
  west end stay free. On the tile the same code finds no anchored cell, and
  its global placement came out bit for bit as before (checked against the
  stamp of T9's placement).
* The data gate of the stream input opens on ``s_axis_tready`` alone
  (specification 11.3, design review row 39). All 14 bench runs pass.

4 Array, A11
============

A11 is the array with the anchors and the stream input change, on T9's
final views, built three times from synthesis as the anchors were
corrected (commits 39d0c61, 17d2542 and 576e016); the third build ran to
the end. Its flow figures:

=================  ======  ========  =======  ========  =======  ========
Stage              Cells   Area um2  WNS ps   TNS ns    Hold ps  Router
=================  ======  ========  =======  ========  =======  ========
placed             30,913  5,819     -116.9   -0.12     -103.4   --
clock tree         38,879  6,803     -358.3   -18.9     -16.2    --
global route       39,979  6,915     -323.7   -27.0     -16.6    0 overflow
detailed route     39,979  6,915     -373.6   -29.2     -14.4    0
ECO, final         40,333  6,953     -346.9   -21.5     -14.4    0
=================  ======  ========  =======  ========  =======  ========

The anchors did what they were for: the reset into the east gates, tile 7's
``result_valid`` into the pair 3 stage gate and ``m_axis_tready`` into
``packet_sent`` no longer appear among the failing paths, and the stream
input's data gate meets its check. They moved the problem to the register
domain. The first build anchored the register clock divider at the centre
with the core reset; the second left it free and global placement drew it
there; the third anchored it at the register block, and global placement's
timing repair then stopped with an assertion in the timer (Signal 6, an
index past the end of a delay vector), so it was left free again with only
the register reset synchronizer anchored at the register block. In every
build the register domain's latency set the array's target (1,159, 1,162
and 1,182 ps at SS), and each other group took 14 to 21 delay buffers to
meet it. The clock stage's budget file of the third build::

    target 1181.9 step 25.0
    root 133.4
    pair 0 tap 382.8 tile_pin 795.3 tile_insertion 382.4 top_mean 1181.4
    pair 3 tap 380.8 tile_pin 816.0 tile_insertion 382.4 top_mean 1181.1
    register min 1177.8 mean 1181.9 max 1187.0

The final worst paths are all into or near the register domain::

    -346.9    5  u_clock_reset.u_reg_reset_sync.stage_3 -> u_clock_reset.divider/D
    -301.4   10  u_test_control.mbist_done -> u_reg_block.s_axil_rdata[16]/D
    -289.0   11  u_test_control.bist_fail_map[47] -> u_reg_block.s_axil_rdata[23]/D
    -232.0    1  scan_in[12] -> u_clock_reset.divider/SI

The divider now stands between the core reset at the centre and the
register block at the west end, 400 um from each; the register reset into
the divider and the test controller's status into the register block's
read data cross that distance, the latter into a register domain whose
tree for those flops runs early. The ECO stage took setup from -373.6 to
-346.9 ps and the total from -29.2 to -21.5 ns (354 new cells, 263 changed,
1,157 nets routed again, no router violation); it cannot move the divider.

What the next run needs is a placement of the register domain of its own:
the divider, its clock mux and the register reset synchronizer fixed beside
the register block after global placement rather than through it, the
core reset's path into the divider registered at the west end, and a
latency target taken from the core groups, with the register domain
brought to it by its own delay. None of this was run.

5 Array netlist: scan output names
==================================

The sign-off structure check of A11 failed on ``scan_out[0]`` and
``scan_out[1]``: nets with drivers that can fight. Chains 0 and 1 end in
scan tails, register-domain flops stitched after tile 0's chains. In the
final netlist the net that tile 0's ``scan_out`` pins drive into the tails
kept the ports' names (``scan_out[0]``, ``scan_out[1]``), while the ports
themselves are driven by their output buffers through nets with a suffix
(``assign scan_out[0] = \scan_out[0]99726``), so the written netlist joins
the tile's pins to the ports. The layout is not affected; the netlist is.
The tail stitching, in the scan step that both levels share, must give the
port's name to the net that reaches the port. It was found in the sign-off
run and not rebuilt in this session.

6 Array, A12: the register domain at its registers
===================================================

A12 is the array rebuilt from synthesis with ``make final-top`` (10
threads) at commit 52ca927, on the views of T9, which ``make
final-abstract-tile`` rebuilt from a clean checkout at the same commit
with the same figures (57,920 cells, setup +14.1 ps and hold +19.6 ps after
its ECO stage) and the same sign-off result (section 7). Against A11 it
changes the clock stage and the scan stitching:

* After placement the register clock divider moves beside the register
  reset synchronizer at the register block, at (92.4, 110.4) um, with the
  gate that drives its D input alone; the clock inverter and the register
  clock mux stand beside it. It hangs off the tap of pair 0 through two
  buffers of its own instead of the spine buffer at the centre.
* The tree builder moves a tree's root cell to the centre of its sinks. In
  a trial of the new clock stage on the placed tile's views it took the
  register clock mux 49 um from the divider towards ``clk_reg_out``; A11's
  0.774 ns of slew and 51.7 fF at the clock inverter came from the same
  move. The mux is now held (FIRM) while the tree builder runs.
* The net from tile 0's scan outputs into the register-domain tails of
  chains 0 and 1 gets a name of its own; in A11 it kept the ports' names
  and the netlist joined the tile's pins to ``scan_out[0]`` and
  ``scan_out[1]``. On A12's placement the tail links are
  ``scan_chain_0_tail`` and ``scan_chain_1_tail`` and each scan output
  port's net holds only its output buffer.
* Sign-off lists the divider as a register clocked apart for port timing
  (``[[timing.offset]]``): it is the register clock's source and reaches a
  port only as the clock forwarded on ``clk_reg_out``.

6.1 Clock stage
---------------

With the divider beside its registers the register domain's natural
latency fell from 1,181.9 ps (A11) to 771.3 ps at SS, below the tiles'
(796.0 to 802.1 ps), so the tiles now set the array's target, 802.1 ps
against A11's 1,181.9 ps. The top groups took 3 to 6 delay buffers and the
register domain one, where A11's groups took 14 to 21. The budget file::

    target 802.1 step 25.0
    root 133.0
    pair 0 tap 381.1 tile_pin 417.6 tile_insertion 382.4 top_min 791.6 top_mean 809.8 top_max 842.2
    pair 1 tap 378.1 tile_pin 412.4 tile_insertion 382.4 top_min 796.7 top_mean 812.2 top_max 827.7
    pair 2 tap 380.0 tile_pin 417.0 tile_insertion 382.4 top_min 785.7 top_mean 807.2 top_max 819.5
    pair 3 tap 379.1 tile_pin 415.7 tile_insertion 382.4 top_min 783.0 top_mean 808.4 top_max 833.3
    register min 792.7 mean 796.8 max 801.9
    ports mean 803.8

The paths into the divider and from the test controller into the register
block's read data, A11's worst, now pass at the tree stage (+3.6 ps at the
least, ``u_test_control.mbist_done`` into ``s_axil_rdata[16]``).

6.2 Flow figures
----------------

=================  ======  ========  =======  ========  =======  ==========
Stage              Cells   Area um2  WNS ps   TNS ns    Hold ps  Router
=================  ======  ========  =======  ========  =======  ==========
placed             30,913  5,819     -116.9   -0.12     -103.4   --
clock tree         37,914  6,729     -169.9   -11.5     -1.2     --
global route       38,687  6,806     -162.9   -14.0     0.0      0 overflow
detailed route     38,687  6,806     -152.7   -10.5     -13.6    0
ECO, not kept      39,095  6,840     -206.6   -2.2      -23.2    107
final (routed)     38,687  6,806     -152.7   -10.5     -13.6    0
=================  ======  ========  =======  ========  =======  ==========

The misses are now at the stream ports. At global route, read with
placement parasitics:

* ``s_axis_tvalid`` into ``stream_enable_q`` (-144.1 ps, 13 levels): the
  enable register stands at the spine centre (x = 391 um), beside the
  stream gate's clones that it drives, and most of its 77 sources, so the
  valid input crosses 390 um through six wire buffers before five levels
  of logic, with the port's 500 ps budget.
* ``m_axis_tready`` into the 128 ``m_axis_tdata`` registers (-101 to
  -121 ps, 12 to 14 levels): the ready input fans out to every data
  register of the output port through the skid logic, and hold repair put
  a BUFx12f and an HB2xp67 (82 ps at SS) on the shared part of the net for
  the short paths to ``skid_valid``, ``m_axis_tvalid`` and ``out_tag``,
  whose registers are clocked about 57 ps after the port registers' mean at
  FF. With those two cells the hold paths pass by 27.7 ps at FF.

The ECO stage took the total from -10.5 to -2.2 ns (the ready paths to
-47 ps) but lost the worst path: its slew repair put two BUFx2 wire
buffers (61 and 92 ps) on the path from ``u_load_bus.stage_valid[31]`` at
pair 3 into ``stream_enable_q``, which then missed by 206.6 ps. Its
incremental route ended with 107 violations (51 shorts, 24 end-of-line
keep-outs, 16 cut spacing, 12 metal spacing and 4 end-of-line spacing, 56
of them on M2 and 26 on M3), the same count through its last 30 passes,
most of them at or beside the stage's new cells (BUFx2 wire buffers, HB2
hold cells and the registers' own clock buffers) and some between old
cells. Two further attempts from the same repair gave the same 107: taking
up the 121 nets that the violations name and routing them again, and
taking up every signal wire (40,385 nets) and routing the whole array
again from the global routes (setup -194.1 ps, TNS -2.5 ns, hold -20.4 ps
after that). A route that keeps the same count through a full reroute
points at the new cells' placement rather than at the order of routing;
that was not pursued further in this session.

The stage now takes up the nets in violation and routes them again while
the count falls, and does not keep an ECO whose route still leaves a
violation: the routed database then stands as the stage's result, and its
report says so. On T9 the stage ends without violations, and its database
came out bit for bit as before (checked against the final stage's stamp).
In A12 the ECO was not kept: its third run (commit cef1f6c) ended the
incremental route at 107 violations, one round on the 121 nets in them
ended at 107 again, and the stage wrote the routed database as its
result::

               setup ss     tns ss    hold ff     tns ff   slew
    before       -152.7   -10548.8      -13.6     -714.4      0
    cells: 408 new, 119 changed; nets routed again: 1017; router violations: 107
    not kept: the routed database stands as the stage's result

A12's final database is therefore its routed one, with the flow's setup
at -152.7 ps (TNS -10.5 ns) and hold at -13.6 ps at FF, and no router
violation.

6.3 A trial on the stream enable register (A13, not continued)
---------------------------------------------------------------

A13 moved ``stream_enable_q`` with the 42 gates that drive its D input
alone to 10 um east of ``s_axis_tvalid``'s input buffer at the tree stage,
after taking up the 163 wire buffers between those gates and their
sources. At the tree stage the worst path became the parser's
``error[3]`` into the enable register (-141.3 ps, 22 levels) and the ready
paths -97.9 ps, against -169.9 and -141.7 ps in A12. The register's
sources are spread over the spine, so placement alone moves the miss
rather than removing it; A13 was stopped at global routing and its result
not used. The enable register's inputs (the valid input with its port
budget and the job state with a full cycle) need a registered stage in the
RTL, which is frozen.

7 Sign-off of T9 and A12
========================

``make signoff SIGNOFF_JOBS_TILE=3 SIGNOFF_JOBS_TOP=9 SIGNOFF_FLAGS=--record``
ran at commit 88ccf1d on the databases above, which its build step found
up to date. The array's ECO stage of commit cef1f6c had been run by its
script with make's command line, beside make's rebuild of the tile's ECO
stage for the same script (which gave the same database, checked against
the final stage's stamp), and the array's ECO stamp was written for the new
script by hand; make then ran the array's final stage. The tile's run
ended::

    SIGNOFF PASS mac_tile: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

with the figures of section 2.3. The array's run inside it was killed for
want of memory after 13 minutes, beside the tile's run, the project's own
checks and a CI run in a clean clone, and a second attempt at 8 jobs,
beside the own checks alone, was killed at the same point (the sign-off
process held 8.5 to 9 GB when the timing sessions started). It ran a third
time alone at 6 jobs (``make signoff-top SIGNOFF_JOBS_TOP=6
SIGNOFF_FLAGS=--record``, same commit and databases)::

    SIGNOFF FAIL mac_array (not signed off): 28 passed; failed: slack,
                 clocks; not applicable: frozen, antenna, rebuilt, record

Slack fails as listed in signoff/pending and the timing record. The clocks
check could not run: ``[[timing.offset]]`` named the divider as
``u_clock_reset.divider``, which matches no register of the netlist, whose
flop is ``u_clock_reset.divider$_SDFF_PP0_``; the name was corrected after
the run and the check run again alone (section 7.1). DRC passed on the 420
windows that the deck drew, the LVS trace and routing passed, and the
planted SRAM fault was caught.

The project's own checks ran inside ``make signoff``:

==========================  ========  =========================================
Check                       Verdict   Reading
==========================  ========  =========================================
check-floorplan (and top)   PASS      both levels; bad cases fail
check-scan-tile             PASS      2 chains of 2,980
check-scan-top              PASS      16 chains of 3,503 or 3,509, 56,138 flops
check-xprop                 PASS      every control output known after reset
check-flat-timing           FAIL      setup -153.8 ps at SS, hold -13.6 ps at
                                      FF, shift hold -74.6 ps at SS
check-skew                  FAIL      143.5 ps at SS through the hierarchy,
                                      92.2 to 93.1 ps inside each tile
check-vt                    PASS      SLVT 5.9% (tile), 7.9% (array)
check-idle-power            PASS      6.43 mW idle, 2.94% of 218.2 mW
check-clock-budget          PASS      every group within 12.5 ps of 802.1 ps
check-ir-sum                FAIL      inside ``make signoff`` it ran before
                                      the array's report existed; run by hand
                                      after it: PASS, VDD 1.890% x 1.25 =
                                      2.362%, VSS 1.807% x 1.25 = 2.259%
handoff                     FAIL      the array's TT view stopped on the
                                      tiles' TT view, which the array's setup
                                      does not name; after the fix of commit
                                      d899646 ``make handoff-top`` passed on
                                      the same databases
==========================  ========  =========================================

Every bad case failed as it should (``-bad`` targets, all PASS).

7.1 Clocks check run alone
--------------------------

With the divider named as the netlist names it
(``u_clock_reset.divider$_SDFF_PP0_``), ``signoff run
signoff/mac_array.toml --only clocks`` on the same databases read 18 of 21
items passing. The port registers lie within 42.3 ps of their mean at SS
(limit 50 ps), the register domain's within 5.3 ps, and the divider is
held apart as the register clock's source. Clock slew fails at TT with
71.2 ps on 12 of 8,463 pins, at the result FIFO's pointer registers, in
every mode. A11 failed port skew by 928.5 ps at the divider and passed
clock slew; A12's slew miss comes from a leaf that the ECO stage would
have moved, had it been kept.
