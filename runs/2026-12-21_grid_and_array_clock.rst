############################################################
Tile grid over the SRAM band and array clock root, T7 and A7
############################################################

1 Runs
======

T7 rebuilds ``mac_tile`` from synthesis with ``make final-abstract-tile``
(8 threads) on the flow of this record: the M5 straps at half the pitch, the
slew margin of the repairs and the input buffer on ``mbist_en``. A6 and A7
build ``mac_array`` with the new clock root and hold settings, A6 on the
views of T6 and A7 on those of T7 (``make route-top``, then
``make final-top``, 8 threads). A6 was stopped in its clock stage, when the
trial described in section 4 had shown its effect.

Slacks are at SS for setup and FF for hold with 5% OCV, with parasitics
estimated from placement or global routing, and extracted for the final
stage. They rest on the SRAMs' typical-only view and are estimates.

The table gives the stage reports of both runs.

=====  ===============  ======  ========  =======  =======  ========  ===
Run    Stage            Cells   Area um2  WNS ps   Hold ps  Overflow  DRC
=====  ===============  ======  ========  =======  =======  ========  ===
T7     clock tree       55,904  7,103     +1.6     +16.2    --        --
T7     global route     56,126  7,120     -14.8    +16.5    0         --
T7     final            56,126  7,120     -7.9     +0.6     0         0
A7     clock tree       33,904  6,205     -367.9   -0.3     --        --
A7     global route     34,230  6,246     -567.1   -6.6     0         --
A7     final            34,230  6,246     -404.3   -34.1    0         0
=====  ===============  ======  ========  =======  =======  ========  ===

A7 took 16 min for the clock stage, 29 min for global routing with its
repairs, 44 min for detailed routing and 3 min for the final stage, which
merges the tile's GDS.

2 T7: grid over the SRAM band
=============================

In T6 the whole sign-off run read 3.46 mV of static drop on VDD (0.494%)
and 3.06 mV on VSS (0.437%), against 0.4%. Every cell over the limit stood
in the top rows beside an SRAM, and the open rows below the SRAM band read
at most 1.8 mV. The M5 straps run every 5.4 um and are cut out inside the
SRAMs' 2 um halo, so a row that ends at an SRAM's edge was fed from one
side only, up to 4.5 um from its nearest strap::

   T6 VDD   clock_balance6803   185.1, 99.1 um   3.46 mV
   T6 VSS   macro_clock_5 row    80.5, 98.8 um   3.06 mV

The M5 pairs now run every 2.7 um, which costs a further 5.8% of the M5
tracks. Sign-off's IR check on T7 passes: the largest drop is 2.04 mV on
VDD (0.291%, at the window's clock root buffer, 80.2, 67.8 um) and 2.19 mV
on VSS (0.312%). T7 still routes without a violation.

The tile's setup fell from +12.1 ps (T6) to -7.9 ps after extraction, on
two paths from the ``result_credit`` input through a chain of 15 OR gates,
already all SLVT, to ``u_packer.segment_vector[15:14]``. A trial repair on
the routed database with sizing and pin swaps reached -0.7 ps; its
incremental detailed route then stopped on DRT-1231 (a scan enable pin
without access point), so no ECO stage is part of the flow yet.

3 A7: clock root, hold cells and the register domain
====================================================

Three causes of the hold repair that crowded the west end in A5 were found
in its clock-stage database:

* The root net ran from the clock mux, an AO21x1, across the die to the
  trunk, the tree builder's root and the divider's buffer, and reached the
  trunk 565 ps after the pin. Every register carried that latency, and its
  5% derate. A BUFx16f beside the mux now drives the root net, and the
  registers' insertion fell by about 250 ps.
* The flow loads both corners in one session, where the register clock's
  latency up to its divider is the slow corner's at the fast one too. The
  flow therefore repaired 300 to 670 ps of false hold on every path into
  the register domain, from the core registers' scan links and from the
  AXI4-Lite inputs. The flow's constraints no longer time hold on paths to
  or from ``clk_reg``. Sign-off times them one corner a session.
* Hold repair used BUFx2 cells only, because the platform's dont-use list
  bars the kit's delay cells along with every fractional drive. The top now
  allows HB1xp67 to HB4xp67 for hold repair alone.

The clock stage of A7 inserted 3,380 hold cells, against 5,628 buffers in
A5, and its global route ended without overflow::

   A5   Total   7076253   1182900   16.72%   11 / 17 / 1489
   A7   Total   7072223    991321   14.02%    0 /  0 /    0

256 of the hold cells sit on the stream input bits, one a bit, and about
1,000 on scan links between result FIFO entries. Detailed routing ended
without a violation. After extraction 37 hold paths at FF miss by up to
34.1 ps (``u_scheduler.u_plan_table.entries[1751]`` to
``u_scheduler.a_work[0]``), which the estimate at global routing had
passed.

The array's own core registers now arrive within about 50 ps of each
other in most units (SS, derated, 734 to 787 ps at the clock stage), with
the result bus (up to 923 ps) and the test control (up to 869 ps) as the
late ends. The register domain arrives about 200 ps after the core
registers, because timing repair buffered the divider's output net after
the domain had been aligned.

4 A6: early launch of gate enables
==================================

The setup misses of the array are the enables of the four stream gate
clones. The enable gathers about ten busy flags from the whole spine
through 13 to 15 levels of logic, and the clones are clocked about 350 ps
ahead of the registers behind them::

   A7 4_cts   -367.9   u_result_bus.pair_active[3]/QN -> clock_gate_4_pair3/ENA

A6 tried to gain that time by taking the clock of each register that
launches a failing enable from higher up its own branch, up to 300 ps
earlier. It moved 75 registers, but the worst launch register had no
branch point within reach, setup after repair went from -378.5 ps with 42
failing endpoints to -406.3 ps with 219, and the early launches added hold
violations behind every moved register. The step was dropped. The enable
timing needs a change in how the stream gate's enable is formed.

5 Sign-off runs
===============

Both levels had a whole ``signoff run`` on these databases, the tile's
with the configuration of c3a2c2d and the array's with that of 370bcbf.
The tile's verdict::

   SIGNOFF FAIL mac_tile (not signed off): 24 passed; failed: ir, slack,
   electrical; open: record

Its IR and electrical checks failed only on the pending rows of T6 that
nothing fails under any more (drop, port buffer); slack misses by 2.1 ps
and the FF slew limit by 1.9 ps, as in section 2. The exceptions figure
was recorded again with ``--only exceptions --record``, since the shift
constraints now hold ``mbist_en``.

The array's run judged every check but DRC, levels, goals and record for
the first time on a routed array. Its DRC over the merged GDS was still
running 60 minutes after it started when the session had to end, so that
run has no verdict, and those four checks are not judged here.
Lock, size, design, bench, coverage, gatesim, power, grid, LVS, IR,
corners, macros, parasitics, placement, routing, sdc and constrained pass,
or fail only on pending rows of A5 that nothing fails under any more.
Structure, crossings, equiv and rtl failed on unused AXI4-Lite pins, the
two reset synchronizers and the tiles' scan inputs; with the entries of
695d00f they pass in ``--only`` runs on the same database. The mutants
check passes with the three survivors that the README lists. What stays open:

=====================  =====================================================
Check                  A7
=====================  =====================================================
slack, setup           -404.3 ps at SS, 73 endpoints, stream gate enables
slack, hold            -277.8 ps at SS, -138.0 ps at FF into the register
                       domain; -281.5 ps in shift; in shift 15 to 38 of 204
                       output hold endpoints miss, by up to 214 ps at SS
electrical             SE pins of the cloned stream gates at up to 1.048 ns
clocks                 clock slew 218 ps at TT on 70 pins, port skew
                       71.2 ps at SS on 4 of 425 port registers
=====================  =====================================================

The array's IR drop is 9.67 mV on VDD (1.38%) and 9.47 mV on VSS (1.35%),
against its 2.0% share, with each tile at the power of its own run.

The project's own checks on T7 and A7 gave: scan shift through all 16 array
chains (3,497 to 3,506 flops each) and both tile chains, SLVT 6.7% and
5.4%, idle power 2.78% of full load (5.72 mW against 205.9 mW), skew inside
each placed tile 75.7 to 76.9 ps at SS, skew through the hierarchy 564.2 ps
at SS, and in flat timing the same setup and hold misses as sign-off, with
-36.6 ps of setup and -8.9 ps of hold across the tile boundary.

6 Not checked
=============

A6 has no database after its clock stage. The bad cases of flat timing,
skew, idle power and four-state reset were not run again on this data. T7's ECO trial ran on a scratch
copy of its routed database, which is not part of any run above.
