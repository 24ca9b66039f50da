################################
Miltenberg-MAC Integration Notes
################################

===========
1 The block
===========

Miltenberg-MAC (``mac_array``) is a hard macro that the NPU places sixteen
times. Each copy holds eight hardened tiles (``mac_tile``) with 48 SRAMs in
all, runs on a 1.0 GHz core clock, takes weights and activations on a 256-bit
AXI4-Stream input, returns partial sums on a 128-bit AXI4-Stream output and
is controlled through a 32-bit AXI4-Lite register port on a divided clock.
Ports, packets and registers are specified in the Miltenberg-MAC Interface.

The physical sizes are listed below. The north row of tiles is placed as
drawn and the south row mirrored about the x axis, with a horizontal spine
between them that carries the top's logic.

==========================  ===============================================
Item                        Value
==========================  ===============================================
Outline                     837.648 x 247.320 um
Area                        207,167 um2 (3.315 mm2 for sixteen arrays)
Core area                   204,828 um2, inset four rows (1.08 um) from
                            every edge
Orientation as drawn        R0, stream in on the west edge, stream out on
                            the east edge, clock and test on the south
                            edge, no pins on the north edge
Tiles                       0 to 3 north (R0), 4 to 7 south (MX), each
                            199.26 x 99.63 um
Spine                       y = 103.68 to 143.64 um
Signal layers               M1 to M7
Supply layers               M8 and M9 mesh over the whole outline, supply
                            pins on M9
==========================  ===============================================

The pins are grouped by side as listed below. Every pin except ``clk`` is
placed by the pin placer within its span, at least two tracks from its
neighbours, so the chip takes the exact positions from the array's views.

=====  ==============================================  =====  ========  ===========================
Side   Ports                                           Pins   Layers    Span
=====  ==============================================  =====  ========  ===========================
West   ``s_axis_*`` (stream in)                        259    M4, M6    y = 103.68 to 143.64 um
West   ``s_axil_*``, ``irq``, ``clk_reg_out``,          116    M4, M6    y = 103.68 to 143.64 um
       ``rst_n``, ``reg_rst_n``
East   ``m_axis_*`` (stream out)                       147    M4, M6    y = 103.68 to 143.64 um
South  ``clk``                                         1      M5        x = 418.860 um, fixed
South  ``scan_clk``, ``test_mode``, ``scan_en``,        38     M5, M7    x = 414.828 to 422.928 um
       ``mbist_en``, ``mbist_done``, ``mbist_fail``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
=====  ==============================================  =====  ========  ===========================

The south pins share the central channel between tile columns 1 and 2, which
also carries the clock trunk up to the spine. Inside the array, no cell is
placed within 1.08 um of the outline or within 2 um of a tile. The tiles
route on M1 to M6, and the top routes on M2 to M7 in the spine and the
channels and only on M7 over the tiles. The flow writes the array's LEF view
with every occupied layer blocked, and the supply mesh covers the whole
outline on M8 and M9, so no layer over the array is left to the chip. No halo
around the array is specified for the chip.

Tile figures in these notes come from tile run T9 and its whole sign-off
runs at commits 576e016 and 88ccf1d, which both ended SIGNOFF PASS with the
same figures, unless a figure names another run. Array figures come from
array run A12, built from synthesis on T9's views with ``make final-top`` at
commit 52ca927, and its whole sign-off run at commit 88ccf1d, which ended
SIGNOFF FAIL on slack and clocks (its clocks check, run alone after a name
in its configuration was corrected, fails on clock slew alone). Both runs
are built from RTL that holds every change listed in the Miltenberg-MAC
Specification, section 11.3, and A12 is clocked as the one distribution of
section 2.4. A12's ECO stage was not kept (section 7), so its final database
is the routed one, with 38,687 cells and 6,806 um2 of standard cells. Every
timing, IR drop and power figure rests on the SRAMs' typical-only model and
is an estimate.

The tile's figures from T9's sign-off run are listed below.

==========================  ===============================================
Item                        Value (T9)
==========================  ===============================================
Verdict                     SIGNOFF PASS, 28 checks pass and 6 do not apply
Setup, worst of all modes   +23.2 ps at SS (``result_credit`` to
                            ``u_packer.result_user[14]``)
Hold, worst of all modes    +16.7 ps at FF (``load_data[236]`` to
                            ``load_data_q[236]``)
Cells                       57,920 placed
Area                        19,852 um2 outline, 7,271 um2 of standard cells
                            and 4,213 um2 of SRAMs, 59.0% utilization
==========================  ===============================================


========
2 Clocks
========

The clock pins are listed below. Every clock was timed with 30 ps of setup
and 8 ps of hold uncertainty and 5% OCV.

===============  =====  ======  ==========  ===============================================
Pin              Dir    Side    Period      Use
===============  =====  ======  ==========  ===============================================
``clk``          in     south   1.000 ns    Core clock, every mode but shift
``scan_clk``     in     south   10.000 ns   Scan shift, selected by ``test_mode``
``clk_reg_out``  out    west    2.000 ns    ``clk`` divided by 2 and forwarded,
                                            ``scan_clk`` in shift
===============  =====  ======  ==========  ===============================================

The AXI4-Lite master must be clocked from ``clk_reg_out``, and its budgets
count from that pin (section 4). ``clk_reg_out`` is held low while both
resets are asserted and runs on through a reset of one domain alone, with its
phase unchanged.

Inside the array a multiplexer beside the ``clk`` pin selects ``scan_clk``
under ``test_mode``. A BUFx16f drives the root, which rises through the
central channel to a spine H-tree with one tap under each tile pair. The
register clock divider is placed beside the register reset synchronizer at
the register block (about x = 92.4 um, y = 110.4 um) and takes its clock
from the tap of pair 0 through two buffers. The stream budgets count from
the clock arrival at the array's registers, so the chip's tree must deliver
``clk`` to each array early by the array's insertion delay. The insertion
and the skew that the array leaves are listed below (run A12, estimates).
The mean is that of the port registers, read by sign-off's clock check.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Mean port register arrival after ``clk``
     - Skew through the hierarchy (limit 100 ps)
     - Port registers from their mean (limit 50 ps)
   * - SS
     - 749.6 ps
     - 143.5 ps (fails)
     - 42.3 ps
   * - TT
     - 568.2 ps
     - 108.6 ps (fails)
     - 35.4 ps
   * - FF
     - 464.5 ps
     - 89.0 ps
     - 32.8 ps

The array's views (``make final-abstract-top``) write the mean arrival of
each clock at SS, TT and FF beside the Liberty files. In A12's clock stage,
an estimate before routing, the target latency is 802.1 ps at SS without
derates and the port registers' mean is 803.8 ps. The register from which
the stream budgets count is the clock pin of
``u_scheduler.u_plan_table.entries[919]``, which sign-off takes at the port
registers' mean, 749.6 ps after ``clk`` at SS. No skew allowance is
specified between arrays or between an array and the chip's registers. The
budgets of section 4 assume that the chip's registers on each stream are
clocked at the array's reference arrival, so any skew of the chip against it
comes out of the chip's own share of the budget.

The array is clocked as one distribution with a latency budget at SS
without derates (Miltenberg-MAC Specification, sections 2.4 and 8.3). The
budget and the figures of A12's clock stage, an estimate before routing,
are listed below. Latencies count from ``clk``.

==================  ==================================  ========================
Part                Budget                              A12, clock stage
==================  ==================================  ========================
Root to each pair   Same H-tree length to every tap,    Root 133.0 ps, taps
tap                 taps within 25 ps                   378.1 to 381.1 ps
Tap to tile clock   Tile buffer, delay buffers and      Tile pins 412.4 to
pin                 20 um of wire                       417.6 ps
Tile insertion      Mean arrival of the tile's          382.4 ps (T9)
                    registers after its pin, from the
                    tile's routed view
Tap to top leaf     Group buffer, delay buffers and     Top group means 807.2
                    the tree below                      to 812.2 ps, register
                                                        group 796.8 ps
Group means         Within 12.5 ps of the target        Target 802.1 ps, tile
                    latency                             groups 794.8 to
                                                        800.0 ps, ports 803.8 ps
Top registers       Within 50 ps of the target          783.4 to 842.2 ps
                                                        (8,462 registers)
Tile registers      Within 40 ps of their mean          58.5 ps tile skew (T9)
==================  ==================================  ========================

Any two registers of the array are then at most 100 ps apart, and the port
registers sit at the target like every other top register. The budget is
checked on the placed array by ``make check-clock-budget``. A tile group's
mean is its tile pin plus the tile's insertion (800.0 ps for pair 0). In
A12's clock stage every group mean lies within 10.1 ps of the target and
every top register within 40.1 ps of it. Before delays the register domain's
latency is 771.3 ps and the tile groups' means 796.0 to 802.1 ps, so the
tiles set the target. The tile groups took no delay buffer, the top groups 3
to 6 each and the register group one. The check's verdict on A12 is PASS:
every group within 12.5 ps of the 802.1 ps target, and every top register
within 50 ps of it.

The tile's clock figures from T9's routed timing views and sign-off run are
listed below. Its port registers lie within 37.3 ps of their mean at SS
(limit 50 ps), and its worst clock slew is 45.9 ps at TT (limit 60 ps).

======  =================================  ==================================
Corner  Tile insertion, mean of every      Mean port register arrival after
        register after the clock pin       the clock pin
======  =================================  ==================================
SS      382.4 ps                           422.0 ps
TT      285.3 ps                           310.6 ps
FF      230.1 ps                           247.7 ps
======  =================================  ==================================


========
3 Resets
========

The array has two asynchronous, active-low reset pins on the west edge,
``rst_n`` for the core domain and ``reg_rst_n`` for the register domain.
Each passes a three-stage synchronizer on the core clock, so ``clk`` must run
while a reset is asserted, and each pin must stay low for at least 3 core
cycles. A pulse on ``rst_n`` shorter than 5 cycles acts as one of 5 cycles.
The wire from each pin to its first stage is held within 500 ps inside the
array, and no hold is timed from the pins.

The chip brings an array up as follows:

#. Hold ``test_mode``, ``scan_en`` and ``mbist_en`` low and run ``clk``.
#. Assert ``rst_n`` and ``reg_rst_n`` for at least 3 core cycles. The
   AXI4-Lite readies, response valids and ``irq`` are low and known from
   edge 2 after the pins fall, power-up included, although ``clk_reg_out``
   is held.
#. Release both pins. Released together, ``clk_reg`` restarts at edge 4 and
   rises on every second edge, the register logic makes its first update at
   edge 14, and the first register transfer is taken one ``clk_reg`` edge
   later.
#. Send stream beats once ``s_axis_tready`` rises. The first beat can be
   taken at edge 5 after ``rst_n`` rises. It must be a single closing beat
   with ``s_axis_tlast`` high (its data are ignored), followed by the first
   job header. Without the closing beat the parser discards the whole first
   job and flags nothing.

What each reset does alone and together is listed below. Edge n counts the
rising ``clk`` edges after the pin changes (Miltenberg-MAC Interface, section
7.1).

=====================  ======================================================
Reset                  Effect
=====================  ======================================================
``rst_n`` alone        ``s_axis_tready`` falls after edge 3 and
                       ``m_axis_tvalid`` after edge 4 at the latest. The job
                       in progress and a queued job are aborted, and the
                       tiles forget their groups. Registers and counters
                       keep their values, and ``IRQ_STATUS.ABORT`` is set
                       when the core leaves reset. The register port and
                       ``clk_reg_out`` run on. The source resends from a
                       closing beat and a job header.
``reg_rst_n`` alone    Every stored register and counter takes its reset
                       value, and the AXI4-Lite readies, response valids and
                       ``irq`` fall after edge 2. Outstanding register
                       requests are lost. The core finishes its jobs, events
                       in the reset are not recorded, and ``clk_reg_out``
                       runs on.
Both                   The divider is held from edge 4 after the later pin
                       falls and restarts at edge 4 after the first pin
                       rises, and the register reset is stretched for 8 core
                       cycles after the restart. Every register then holds
                       its reset value, and no ABORT is recorded when both
                       pins rise together.
=====================  ======================================================

The readies, response valids and ``irq`` are known through a reset of both
domains because their flops take an asynchronous clear from the register
reset's early tap (Miltenberg-MAC Specification, section 3.4). The bench
runs ``reg_reset`` and ``both_reset`` pass in T9's sign-off run, in RTL
simulation and with T9's synthesized and final netlists as the tiles. The
four-state reset check on the array's netlist gives no unknown sample on any
control output over the 257 cycles after reset (``make check-xprop``, PASS);
the check simulates the synthesized netlists of both levels, not the final
ones.

A group packet whose row ends are wrong has already reached its tile, whose
loading and results are then undefined. The block sets ``ERROR.ROW_ENDS``
and the sticky ``STATUS.ROW_FAULT`` bit (STATUS [19]) and raises
``IRQ_STATUS.ERROR``. The bit stays set until a core reset, which is the
recovery (Miltenberg-MAC Interface, sections 2.3 and 6).


=============
4 Port timing
=============

The budgets are the delay allowed outside the array, the same in each
direction, with a minimum of 0 ps for hold. Each input was timed with a
BUFx4_ASAP7_75t_L driver and each output with a 10 fF load. The budgets by
interface and mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 20 24

   * - Ports
     - Modes
     - Clock
     - Budget, in and out
     - Counted from
   * - ``s_axis_*``
     - func, mbist
     - ``clk``
     - 500 ps, 50% of 1 ns
     - Reference register
   * - ``m_axis_*``
     - func, mbist
     - ``clk``
     - 550 ps, 55% of 1 ns
     - Reference register
   * - ``s_axil_*``, ``irq``
     - func, mbist
     - ``clk_reg_out``
     - 800 ps, 40% of 2 ns
     - ``clk_reg_out`` pin
   * - ``scan_in``, ``scan_out``, ``mbist_done``, ``mbist_fail``
     - func, mbist
     - ``clk``
     - 100 ps, 10% of 1 ns
     - Reference register
   * - Every synchronous port
     - shift
     - ``scan_clk``
     - 5 ns, 50% of 10 ns
     - Reference register of ``scan_clk``
   * - ``rst_n``, ``reg_rst_n``, ``mbist_en``
     - all
     - none
     - Asynchronous
     - Synchronized inside
   * - ``test_mode``, ``scan_en``
     - all
     - none
     - Static in each mode
     - Not timed

The reference register is the array register whose clock arrival, over
all corners, lies nearest the mean arrival of the array's own registers on
that clock. The tiles' registers are not counted in that mean. The
constraints choose the register once the clock tree is built, so the
reference moves with each run (section 2 gives A12's). The test ports get a
token share in the functional modes because they carry nothing there.

The register clock divider reaches a port only as the clock forwarded on
``clk_reg_out``, so sign-off times it apart from the other registers for
port timing. Its clock pin leads the register domain's registers by about
345 ps at SS without derates (A12, extracted parasitics).

The stream input's data gate opens on ``s_axis_tready`` alone, so its 257
data registers take the pins on every edge at which the ready is high,
whether or not ``s_axis_tvalid`` is, and the parser ignores a beat without
valid. A beat offered while the ready is low is never captured
(Miltenberg-MAC Specification, section 11.3).

In A14 the paths from ``s_axis_tvalid`` and ``m_axis_tready`` meet these
budgets at every corner (the stream outputs by 22.4 ps at SS), after the
stream gate's enable register was split by place and the stream output
given a two-entry buffer (Miltenberg-MAC Specification, section 11.3).


=======
5 Power
=======

The array's supply pins are its M9 straps. The top grid is listed below.
VDD and VSS alternate along each layer, so each net repeats every 10 um.

=====  ==========  =========  ========  ========================================
Layer  Direction   Width      Pitch     Connection
=====  ==========  =========  ========  ========================================
M7     vertical    0.544 um   10 um     V6 to every tile M6 strap of its net,
                                        V7 to M8
M8     horizontal  1.600 um   10 um     V8 to M9
M9     vertical    1.600 um   10 um     Supply pins, bump landing
=====  ==========  =========  ========  ========================================

The array expects bumps on a square lattice centred on its outline, as
listed below. The static IR check feeds the grid at these sites through
20 um pads, ten feed points a pad (flow/mac_array/power_sources.toml).

================  ==========================================================
Item              Value
================  ==========================================================
Pitch             50 um in x and y
Sites             17 columns x 5 rows, 85 in all
Columns           x = 18.824 + 50k um, k = 0 to 16
Rows              y = 23.660 + 50k um, k = 0 to 4
Rails             VDD on the south-west site, alternating along rows and
                  columns, 43 VDD and 42 VSS
Pad               20 um square on M9
M9 straps         VDD 2.5 um west and 7.5 um east of a VDD site's centre,
                  VSS 2.5 um east and 7.5 um west of a VSS site's centre
================  ==========================================================

The chip's bumps must land on these sites, so each array is placed with its
lattice on the chip's bump grid. The static drop limit is 3% per rail at 1.25
times the virus power, which is 2.4% at virus power, split between the levels
as listed below. The drop is taken from ideal sources at the bump sites, so
the chip's bumps, package and supply above M9 are outside these figures.

.. list-table::
   :header-rows: 1
   :widths: 14 16 56 14

   * - Level
     - Share at virus power
     - Measured at virus power (estimate)
     - Run
   * - mac_tile
     - 0.4%
     - VDD 0.367% (2.57 mV), VSS 0.277% (1.94 mV)
     - T9
   * - mac_array
     - 2.0%
     - VDD 1.52% (10.7 mV), VSS 1.53% (10.7 mV)
     - A12
   * - Sum
     - 2.4%
     - VDD 1.89%, VSS 1.81%; times 1.25: 2.36% and 2.26% against 3%
     - T9, A12

Power and drop are judged on the virus workload (Miltenberg-MAC
Specification, section 9.2), over the virus run's window from the first
vector beat to the last result beat. Each SRAM counts with its model's own
power, about 2.85 mW at TT on the virus in T9 (17.09 mW for a tile's six),
above the 1.5 mW that the specification's budget counts, so the drop
figures are, if anything, high.

The supply power and current are listed below. Power is at TT, and the
current is the power over the 0.70 V to which the drop figures are referred
(2.57 mV is 0.367% in run T9). Every figure rests on the SRAMs'
typical-only model and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Condition
     - Power
     - Current
     - Run
   * - Virus workload, array
     - 384 mW
     - about 550 mA
     - A12 sign-off
   * - Virus workload, one tile
     - 46.05 mW, 17.09 mW of it the six SRAMs
     - 66 mA
     - T9 sign-off
   * - Full load on the benchmark workload, standard cells only
     - 218.2 mW
     - 312 mA
     - ``check-idle-power``, T9, A12
   * - Idle, standard cells only
     - 6.43 mW, 2.94% of full load (limit 14%)
     - 9.2 mA
     - ``check-idle-power``, T9, A12


==============
6 Test access
==============

6.1 Scan
--------

In the RTL every register is on a scan chain except the five
register-port flops with an asynchronous clear. Chain c (c = 0 to 15) runs
from ``scan_in[c]`` to ``scan_out[c]`` and holds chain c mod 2 of tile c/2,
rounded down, and a share of the top's registers. The chains are listed
below, the tiles' as built in T9 and the array's as built in A12.

=============================  ===========================================
Item                           Value
=============================  ===========================================
Chains                         16
Flops a chain                  3,503 to 3,509
Scan flops                     8 x 5,960 in the tiles (T9) and
                               8,458 in
                               the top
Tile chains                    2 x 2,980 flops (T9)
Shift clock                    ``scan_clk``, 100 MHz
=============================  ===========================================

The chip's test program shifts as follows:

#. Drive ``mbist_en`` low and ``test_mode`` and ``scan_en`` high. Every
   register, the register domain included, then takes ``scan_clk``, and
   every clock gate is open.
#. Clock ``scan_clk`` at 100 MHz. Each ``scan_in`` and ``scan_out`` has
   half the shift period, 5 ns, outside the array (section 4).
#. Shift at least 3,509 cycles to load or unload
   every chain.

The shift simulation checks the chains' order and length on the final
netlist, not their timing. On A12's it gives every pattern given back
through all 16 chains, 56,138 of 56,138 scan flops (``make check-scan-top``,
PASS), and sign-off's structure check passes on it. The flow puts the
register-domain flops at the tails of their chains, so no chain link passes
from the register domain into a core flop (Miltenberg-MAC Specification,
section 10.1). The tile meets setup and hold in shift in T9, and the array's
shift timing is listed in section 7. No capture mode is specified or
constrained yet.

6.2 Memory BIST
---------------

Each tile tests its six SRAMs in parallel with March C-, and every tile runs
at once, so all 48 SRAMs are tested together. The ports and registers of the
test are listed below.

=================  ==========================================================
Port or register   Use
=================  ==========================================================
``mbist_en``       In, asynchronous, two-flop synchronizer, runs BIST while
                   high
``mbist_done``     Out, level, high when every tile has finished
``mbist_fail``     Out, level, high when some SRAM failed
STATUS [18:16]     BIST running, done, fail
IRQ_STATUS [3]     BIST_DONE
BIST_FAIL_LO       0x028, tiles 0 to 3, tile t at bits [6t+5:6t]
BIST_FAIL_HI       0x02C, tiles 4 to 7, tile t + 4 at bits [6t+5:6t]
=================  ==========================================================

Within a tile's six bits the lowest four are weight SRAMs 0 to 3 and the
upper two activation SRAMs 0 and 1. The chip's test program runs the test
as follows:

#. With no job unfinished and the streams idle, hold ``test_mode`` and
   ``scan_en`` low, run ``clk`` at 1 GHz and drive ``mbist_en`` high.
   ``s_axis_tready`` is low after edge 3 once ``mbist_en`` has risen, so
   the last beat can be taken at edge 3, and it stays low through the run
   (Miltenberg-MAC Interface, section 4.1).
#. Wait for ``mbist_done``. Each SRAM takes 2,560 cycles plus a few of
   pipeline, so ``mbist_done`` rises within 3,000 core cycles (3 us). The
   1 GHz rate rests on the typical-only SRAM model and is an estimate.
#. Read ``mbist_fail``, or BIST_FAIL_LO and BIST_FAIL_HI for the failing
   SRAMs.
#. Drive ``mbist_en`` low. The result stays until the next run starts or a
   core reset. A run ended early by ``mbist_en`` falling raises no
   ``mbist_done``. Once ``mbist_en`` has fallen, ``s_axis_tready`` can rise
   after edge 3.
#. Load every job's weights afresh, because the test overwrites the SRAMs.

A second run is started in the same way once ``mbist_en`` has been low for
at least two core cycles, and its start clears ``mbist_done``,
``mbist_fail`` and the BIST fail bits of the previous run (Miltenberg-MAC
Interface, section 8.1).

The bench runs ``mbist``, ``mbist_fault`` and ``mbist_repeat`` pass in RTL
simulation (14 of 14 bench runs at commit 39d0c61). ``mbist_fault`` plants
twelve stuck cells across all eight tiles through the SRAM model's fault
hook and reads back the expected fail map, and ``mbist_repeat`` follows a
faulted run with a clean one, which clears the first result and reports no
fault. The ``mbist`` run passes in gate-level simulation of T9's synthesized
and final netlists in T9's sign-off run. On A12's netlists it gives a pass
of the run list ``mbist,mbist_fault`` on the array's final netlist with the
tiles' final netlists, among the 24 gate-level runs of sign-off, all of
which passed. The flat timing of the path from the ``mbist_en`` synchronizer
into the tiles is listed in section 7.


============
7 Open items
============

The items that the README and the pending list of sign-off hold open are
listed below, with their figures from A17's sign-off run (commit 683b06d)
and the tile's items that its sign-off run of 2026-12-23 meets. Sections 1
to 6 give A12's figures where they name that run; A17 was built on the
same floorplan, grid and clock distribution.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Item
     - Figure
     - Run
   * - Array setup, every mode
     - met: +20.4 ps at SS, +129.0 ps at TT, +186.4 ps at FF; the stream
       ports pass
     - A17
   * - Array hold, every mode
     - -7.9 ps at FF and -4.4 ps at TT on one endpoint, the register
       block's scan link from ``s_axil_rdata[13]`` into ``s_axil_rdata[17]``,
       whose clock the ECO stage delayed; +2.8 ps at SS. Every other hold
       endpoint passes
     - A17
   * - Flat timing across the tiles
     - the same hold miss as sign-off and no other (``make
       check-flat-timing``, FAIL)
     - A17
   * - Array clock skew
     - 159.3 ps at SS (fails) against 100 ps
     - A17
   * - Clock slew, port register spread
     - 42.2 ps at TT (limit 60 ps); 49.7 ps at SS (limit 50 ps)
     - A17
   * - Signal slew
     - met at SS (limit 0.32 ns)
     - A17
   * - Register port after power-up
     - readies, valids and ``irq`` low and known from edge 2 by the
       asynchronous clear, no unknown sample on any control output over the
       257 cycles after reset (``make check-xprop``, PASS); the check
       simulates the synthesized netlists of both levels, not the final ones
     - A12
   * - Further items of the array
     - the ECO stage's whole-design route, its fallback, stalled on A16's
       first round from the incremental global routes and routed clean from
       a fresh global route on A17
     - A16, A17
   * - Record check of a whole run
     - 21 figures written to the record by T9's run, not compared
     - T9
   * - Row ends wrong in a group
     - tile loading and results undefined until a core reset, a host
       obligation, flagged in ``STATUS.ROW_FAULT`` and ``ERROR.ROW_ENDS``
       with ``IRQ_STATUS.ERROR`` (bench run ``malformed`` passes)
     - T9
   * - Benchmark margin
     - 29,880 cycles against 30,000, under 1%
     - T9
   * - Tile margins
     - met with setup +23.9 ps at SS, clock slew 45.8 ps at TT (limit
       60 ps) and tile skew 58.4 ps (limit 80 ps); skew of the tile's
       registers inside the array 92.2 to 92.9 ps at SS (``make
       check-skew``, 79.8 ps for the tile alone) against 80 ps
     - T9 rebuilt, A17
   * - ECO stage on routed database
     - ran on T9 with 226 new cells, no setup or slew miss and no router
       violation. On A17 two rounds (631 new cells) met setup, hold and
       slew in the flow's timing; sign-off then read the one hold miss
       above
     - T9, A17
   * - Documents against the RTL
     - reset edge of idle stream logic and scheduler planning onto a busy
       tile follow the RTL in the Miltenberg-MAC Specification, sections
       2.3 and 4.2
     - none
