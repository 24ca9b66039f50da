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

=============================================  ========  =================
Path                                           Slack ps  Cause
=============================================  ========  =================
``u_clock_reset.core_history[0]`` to           -180.4    reset source at
``u_stream_out.u_out_gate`` (17 levels)                  the west pins
``s_axis_tvalid`` to ``u_stream_in.u_data_gate``  -137.7  gate clocked
(4 levels)                                               349 ps before the
                                                         port reference
tile 7 ``result_valid`` to the pair 3 stage       -98.9  control at the
gate (12 levels, 9 wire buffers)                         stream gate
``m_axis_tready`` to ``u_stream_out.packet_sent`` -52.3  flop at the
(6 levels)                                               stream gate
=============================================  ========  =================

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
