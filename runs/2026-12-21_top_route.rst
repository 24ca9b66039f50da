#####################################################
Array clock tree and first global route, runs A4, A5
#####################################################

1 Runs
======

A4 is a trial of the array's clock stage on the placed array of 140afab and
the routed tile views of T5, with the first scheme of the top clock tree
(leaf buffers at the pair taps, the tree builder on the leaf nets only). A5
runs ``make final-top`` on the frozen RTL (a507a35) and the routed tile of
T6, with the tree of 34f3630, 8 threads. A5 stopped in global routing.

Slacks are at SS for setup and FF for hold with 5% OCV, with parasitics
estimated from placement. They are estimates because of the SRAMs'
typical-only view inside the tile views.

=====  ============  ======  ========  =======  =======  ========
Run    Stage         Cells   Area um2  WNS ps   Hold ps  Overflow
=====  ============  ======  ========  =======  =======  ========
A4     tree, before  32,198  6,061     -1,319   -433     --
A4     tree repair   stopped: hold repair ran out of buffers (RSZ-0060 at 8,500)
A5     placed        28,277  5,490     -5.8     -85.4    --
A5     tree, before  30,557  5,890     -1,287   -569     --
A5     tree repair   36,322  6,324     -389     -650     --
A5     global route  stopped after 100 congestion rounds                 1,489
=====  ============  ======  ========  =======  =======  ========

2 A4: nested gates
==================

The top's registers sit behind the cloned stream gates, and many behind a
second gate of their own unit (load bus stages, scheduler contexts, result
FIFO entries). With trees built only on the listed leaf and gated nets, each
gate hung at the leaf level of the tree above it, and registers behind two
gates came out about 300 ps after the free ones::

   LATE 1236.2 u_load_bus.stage_data[782]  ICGx2, ICGx2, BUFx16f, BUFx16f

Hold repair in the test mode then met the scan links between early and late
branches at 4,137 endpoints and stopped at its buffer limit.

3 A5: tree builder beside the H-tree
====================================

A5 takes the tile clock pins off the root, lets the tree builder clock the
top's registers and gates from the root as in the tile, and adds the spine
H-tree to the tiles afterwards. Delay buffers then align the means of the
tile port registers, the top's registers and the register domain. The tile
pins arrive within 2.6 ps of each other. The top's own clock spreads over
550 ps at SS (insertion 618 to 1,168 ps), and two faults of the structure
remain:

* The root net runs from the register clock mux's AO21x1 to the trunk, the
  tree builder's root and the divider's buffer, and arrives at the trunk
  565 ps after the clock pin. Every register of the array inherits that.
* The stream gates are clocked near the root, about 600 ps ahead of the
  registers that compute their enables, so the enable paths miss by up to
  1,287 ps before repair and 389 ps after it::

     -1286.9  13  u_result_bus.pair_active[3]/QN -> clock_gate_1_pair3/ENA

Hold repair added 5,628 buffers and left 239 test-mode endpoints at up to
-650 ps (scan links between branches of different insertion), and the
array reached 36,322 cells against the 30,000-cell ceiling.

4 A5: congestion at the west end
================================

Global routing left 1,489 overflows after 100 congestion rounds::

   Total   7076253   1182900   16.72%   11 / 17 / 1489

Every overflow lies within 50 um of the west edge, 1,315 of them over tile
0 and 174 in the spine, where the flow seeds the stream-in port, parser,
scheduler and register block. The demand of that logic, the 256-bit input
and its hold buffers spills over the tile, whose M2 to M6 hold no capacity
for the top. A trial global route on the same database with a quarter as
much reserve on M2 and M3 (adjustment 0.10 for 0.25) left 480 overflows
after 100 rounds (6 horizontal, 9 vertical at worst), so the reserve is not
the cause. The west guide and the logic seeded there need rework before the
next route.

5 Not checked
=============

No detailed route, GDS or extraction of the array exists, so the sign-off
run of the array could judge only its function, logic and lock checks. The
database of the failed global route is build/mac_array/5_1_grt_failed.odb.
