#########################################
Tile clock tree and routing, runs T5, T6
#########################################

1 Runs
======

Both runs take ``mac_tile`` from the placed database through the clock tree,
global and detailed routing, fill, GDS, extraction and the routed timing
views (``make final-abstract-tile``). T5 ran its last stages outside make on
the RTL of cf9f0f7. T6 is the first run through make on the frozen RTL
(a507a35) with the flow of 8f82389, 8 threads: tree 12 min, global route
15 min, detailed route 43 min, final stage 3 min.

Slacks are at SS for setup and FF for hold with 5% OCV, after extraction
for the final stage. They rest on the SRAMs' typical-only view and are
estimates. Skew is the spread of the rising clock arrival over all register
and SRAM clock pins, without the OCV derate.

=====  ===============  ======  ========  =======  =======  ==========  ==========  ===
Run    Stage            Cells   Area um2  WNS ps   Hold ps  Skew SS ps  Skew FF ps  DRC
=====  ===============  ======  ========  =======  =======  ==========  ==========  ===
T5     clock tree       56,251  7,074     +18.2    +19.9    97.2        60.2        --
T5     final            57,461  7,230     +14.0    +6.3     99.5        61.7        0
T6     placed           46,944  6,342     +6.8     -11.4    ideal       ideal       --
T6     clock tree       57,137  7,234     -2.8     +19.6    58.2        43.0        --
T6     global route     57,259  7,244     -18.5    +20.0    58.3        46.1        --
T6     detailed route   57,259  7,244     +12.1    +5.0     --          --          0
T6     final            57,259  7,244     +12.1    +5.0     62.3        47.1        0
=====  ===============  ======  ========  =======  =======  ==========  ==========  ===

2 T5: skew from the leaf balance
================================

The tree builder gave 72 ps of spread between the registers before the
leaf balance (SS, derated arrivals 384 to 456 ps). After the balance the
spread was 97 ps, and the latest registers were later than any before::

   LATE 524.8 load_data_q[252]
      clkbuf_leaf_7_load_clk    BUFx8    out 523.9  fanout 8
      clock_balance6272         BUFx4    out 443.1  fanout 11
      clkbuf_1_1__f_load_clk    BUFx12f  out 357.7  fanout 2

The balance treated every net with a register on it as a leaf and moved all
of its loads behind the new buffer, the tree's own buffers included. A net
one level below a gate that drove eleven leaf buffers and a few registers
thus delayed its whole subtree by 80 ps. The four SRAM clock buffers, hung
one level above the nearest leaf, arrived 20 to 60 ps after the latest
register and set the target that the balance aimed at.

3 T6: balance ahead of registers only
=====================================

The balance now moves only register and SRAM clock pins behind a delay
buffer, a BUFx4 of about 35 ps (a BUFx12f adds only 15 ps). The SRAM clock
buffers take their feed from the level of the tree whose arrival plus 60 ps
comes closest to the registers' median, and the balance then delays them
like any leaf. At the tree stage the skew fell from 97.2 to 58.2 ps at SS
and from 60.2 to 43.0 ps at FF, and it stayed at 62.3 and 47.1 ps after
routing and extraction, against the 80 ps target.

The repair passes also see ``scan_en`` now. Case analysis had hidden it from
``repair_design``, so in T5 one port drove the scan enable of all 5,960 scan
flops and 77 gates (7.4 pF). The repair stage frees the test inputs for
``repair_design`` and holds them again before the setup repair; it inserted
240 buffers on that net.

Setup fell to -18.5 ps at global route (TNS -27.9 ps, worst path from a
lane's ``passed`` flag into the window), as in T4, and came back to
+12.1 ps after detailed routing and extraction. Hold at FF is +5.0 ps after
extraction against a 20 ps margin at the tree, which the notes on flat
timing ask to keep in the block.

4 Not checked
=============

The figures above are the flow's own reports. The sign-off command's run on
this database is recorded in the run table. The worst path of T6 is again
the unregistered ``result_credit`` input (+12.1 ps, 16 levels), which the
RTL freeze left as it is because the path meets its budget.
