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

Tile and array figures in these notes come from the release 1.0 run, one
``make signoff`` from an empty build folder at commit 6b9d15d, unless a
figure names another run. The RTL batch after run A19 is signed off as tile
run T11 and array run A24, whose figures are listed in the README's targets
table and in the run record of the array's sign-off on that RTL. That run rebuilt tile run T9 (with its final stage
run again) and array run A18 bit for bit, so T9 and A18 name its two levels
where a run name is needed. A18 takes the routed database of array run A16,
which was built from synthesis on T9's views, through the ECO stage of
commit ac8bf7f. The sign-off command ends SIGNOFF PASS on both levels in the release 1.0
run: 28 checks passed on the tile and 30 on the array. Run A19 adds the
array's skew stage to release 1.0's array (two clock buffers, one leaf
resized and one fed from ahead of its driver, with their nets routed
again): skew through the hierarchy reads 89.9, 90.8 and 90.7 ps at SS, TT
and FF against 100 ps, hold +6.5 ps at SS and +3.7 ps at FF, the port
registers within 32.9 ps of their mean at SS, and both levels end SIGNOFF
PASS with every own check passing (run record of 2026-12-24). The stream port
registers' mean arrival is unchanged (748.0 ps at SS); the register domain
is clocked one delay buffer later (mean 713.9 ps at SS against 689.6 ps).
The other figures below are release 1.0's. Both levels are built from RTL that holds
every change listed in the Miltenberg-MAC Specification, section 11.3, and
A18 is clocked as the one distribution of section 2.4. A18's ECO stage kept
its second round, so its final database has 46,103 cells and 7,244 um2 of
standard cells. Every timing, IR drop and power figure rests on the SRAMs'
typical-only model and is an estimate.

The tile's figures from its sign-off in the release 1.0 run are listed
below.

==========================  ===============================================
Item                        Value (T9)
==========================  ===============================================
Verdict                     SIGNOFF PASS, 28 checks pass and 6 do not apply
Setup, worst of all modes   +23.9 ps at SS (``result_credit`` to
                            ``u_packer.result_user[14]``)
Hold, worst of all modes    +17.6 ps at FF (``load_data[236]`` to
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
and the skew that the array leaves are listed below (release 1.0 run,
estimates). The mean is that of the port registers, read by sign-off's clock
check.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Corner
     - Mean port register arrival after ``clk``
     - Skew through the hierarchy (limit 100 ps)
     - Port registers from their mean (limit 50 ps)
   * - SS
     - 748.0 ps
     - 127.5 ps (fails)
     - 40.8 ps
   * - TT
     - 567.3 ps
     - 114.1 ps
     - 30.5 ps
   * - FF
     - 464.2 ps
     - 105.9 ps
     - 25.2 ps

The script that writes the array's timing views (flow/lib/abstract.tcl)
also writes the mean arrival of each clock's registers at the view's
corner. For ``clk`` on the release 1.0 run's final database these are
730.3 ps at SS, 555.6 ps at TT and 455.7 ps at FF, without derates. The
SS figure comes from ``make final-abstract-top``, which stops at TT because
the array's settings name no TT view of the tile, and the TT and FF
figures from the hand-off view script, which names it, run by hand on the
same database. In the clock stage of the release 1.0 run, an estimate
before routing, the target latency is 802.5 ps at SS without derates and
the port registers' mean is 806.1 ps. At SS the register from which the
stream budgets count is the clock pin of
``u_scheduler.planned_minus_words[25]``, which sign-off takes at the port
registers' mean, 748.0 ps after ``clk``. At TT and FF sign-off takes
``u_result_fifo.gen_entry[7].entry[43]`` and
``u_result_fifo.gen_entry[8].entry[105]``. No skew allowance is
specified between arrays or between an array and the chip's registers. The
budgets of section 4 assume that the chip's registers on each stream are
clocked at the array's reference arrival, so any skew of the chip against it
comes out of the chip's own share of the budget.

The array is clocked as one distribution with a latency budget at SS
without derates (Miltenberg-MAC Specification, sections 2.4 and 8.3). The
budget and the figures of the release 1.0 run's clock stage, an estimate
before routing, are listed below. Latencies count from ``clk``.

==================  ==================================  ========================
Part                Budget                              Release 1.0, clock stage
==================  ==================================  ========================
Root to each pair   Same H-tree length to every tap,    Root 133.4 ps, taps
tap                 taps within 25 ps                   379.0 to 382.0 ps
Tap to tile clock   Tile buffer, delay buffers and      Tile pins 413.2 to
pin                 20 um of wire                       418.2 ps
Tile insertion      Mean arrival of the tile's          382.1 ps (T9)
                    registers after its pin, from the
                    tile's routed view
Tap to top leaf     Group buffer, delay buffers and     Top group means 799.3
                    the tree below                      to 810.0 ps, register
                                                        group 795.7 ps
Group means         Within 12.5 ps of the target        Target 802.5 ps, tile
                    latency                             groups 795.3 to
                                                        800.3 ps, ports 806.1 ps
Top registers       Within 50 ps of the target          766.3 to 843.8 ps
                                                        (8,467 registers)
Tile registers      Within 40 ps of their mean          58.4 ps tile skew (T9)
==================  ==================================  ========================

Any two registers of the array are then at most 100 ps apart, and the port
registers sit at the target like every other top register. The budget is
checked on the placed array by ``make check-clock-budget``. A tile group's
mean is its tile pin plus the tile's insertion (800.3 ps for pair 0). In the
release 1.0 run's clock stage every group mean lies within 7.5 ps of the
target and every top register within 41.3 ps of it. Before delays the
register domain's latency is 770.4 ps and the tile groups' means 796.5 to
802.5 ps, so the tiles set the target. The tile groups took no delay buffer,
the top groups 3 to 5 each and the register group one. The check passes on
this clock stage, with every group within 12.5 ps of the 802.5 ps target and
every top register within 50 ps of it.

The tile's clock figures from its routed timing views and its sign-off in
the release 1.0 run are listed below. Its port registers lie within 37.5 ps
of their mean at SS (limit 50 ps), and its worst clock slew is 45.8 ps at TT
(limit 60 ps).

======  =================================  ==================================
Corner  Tile insertion, mean of every      Mean port register arrival after
        register after the clock pin       the clock pin
======  =================================  ==================================
SS      382.1 ps                           421.6 ps
TT      285.1 ps                           310.4 ps
FF      229.9 ps                           247.5 ps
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
runs ``reg_reset`` and ``both_reset`` pass in the tile's sign-off in the
release 1.0 run, in RTL simulation and with the tile's synthesized and final
netlists as the tiles. The four-state reset check (``make check-xprop``)
looks for unknown samples on every control output over the 257 cycles after
reset, and its result on the release 1.0 run is a pass, with no unknown sample. The check
simulates the synthesized netlists of both levels, not the final ones.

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
the corners timed together, lies nearest the mean arrival of the array's own
registers on that clock. The tiles' registers are not counted in that mean.
Sign-off times one corner in each session, so it takes a reference register
at each corner. The constraints choose the register once the clock tree is
built, so the reference moves with each run (section 2 gives those of the
release 1.0 run). The test ports get a token share in the functional modes
because they carry nothing there.

The register clock divider reaches a port only as the clock forwarded on
``clk_reg_out``, so sign-off times it apart from the other registers for
port timing. Its clock pin leads the register domain's registers by
about 310 ps at SS without derates (the divider at 393.7 ps and the
register domain's registers at 701.5 to 707.6 ps, with extracted
parasitics; the divider read on A18's database, which the release run
rebuilt bit for bit).

The stream input's data gate opens on ``s_axis_tready`` alone, so its 257
data registers take the pins on every edge at which the ready is high,
whether or not ``s_axis_tvalid`` is, and the parser ignores a beat without
valid. A beat offered while the ready is low is never captured
(Miltenberg-MAC Specification, section 11.3).

In the release 1.0 run every port path, those from ``s_axis_tvalid`` and
``m_axis_tready`` included, meets these budgets at every corner (the stream
outputs by 26.1 ps at SS). The stream gate's enable register is split by
place and the stream output has a two-entry buffer (Miltenberg-MAC
Specification, section 11.3).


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
     - Release 1.0 (T9)
   * - mac_array
     - 2.0%
     - VDD 1.52% (10.7 mV), VSS 1.53% (10.7 mV)
     - Release 1.0 (A18)
   * - Sum
     - 2.4%
     - VDD 1.89%, VSS 1.81%; times 1.25: 2.36% and 2.26% against 3%
     - Release 1.0 (T9, A18)

Power and drop are judged on the virus workload (Miltenberg-MAC
Specification, section 9.2), over the virus run's window from the first
vector beat to the last result beat. Each SRAM counts with its model's own
power, about 2.85 mW at TT on the virus in the release 1.0 run (17.09 mW
for a tile's six), above the 1.5 mW that the specification's budget counts,
so the drop figures are, if anything, high.

The supply power and current are listed below. Power is at TT, and the
current is the power over the 0.70 V to which the drop figures are referred
(2.57 mV is 0.367% in the release 1.0 run). Every figure rests on the
SRAMs' typical-only model and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Condition
     - Power
     - Current
     - Run
   * - Virus workload, array
     - 383.7 mW
     - about 550 mA
     - Release 1.0 sign-off (A18)
   * - Virus workload, one tile
     - 46.04 mW, 17.09 mW of it the six SRAMs
     - 66 mA
     - Release 1.0 sign-off (T9)
   * - Full load on the benchmark workload, standard cells only
     - 218.16 mW
     - about 312 mA
     - Release 1.0, ``check-idle-power``
   * - Idle, standard cells only
     - 6.42 mW, 2.94% of full load (limit 14%)
     - about 9 mA
     - Release 1.0, ``check-idle-power``


==============
6 Test access
==============

6.1 Scan
--------

In the RTL every register is on a scan chain except the five
register-port flops with an asynchronous clear. Chain c (c = 0 to 15) runs
from ``scan_in[c]`` to ``scan_out[c]`` and holds chain c mod 2 of tile c/2,
rounded down, and a share of the top's registers. The chains are listed
below as built in the release 1.0 run.

=============================  ===========================================
Item                           Value
=============================  ===========================================
Chains                         16
Flops a chain                  3,508 or 3,509
Scan flops                     8 x 5,960 in the tiles (T9)
                               and 8,463 in the top (A18)
Tile chains                    2 x 2,980 flops (T9)
Shift clock                    ``scan_clk``, 100 MHz
=============================  ===========================================

The chip's test program shifts as follows:

#. Drive ``mbist_en`` low and ``test_mode`` and ``scan_en`` high. Every
   register, the register domain included, then takes ``scan_clk``, and
   every clock gate is open.
#. Clock ``scan_clk`` at 100 MHz. Each ``scan_in`` and ``scan_out`` has
   half the shift period, 5 ns, outside the array (section 4).
#. Shift at least 3,509 cycles to load or unload every chain.

The shift simulation checks the chains' order and length on the final
netlist, not their timing. Its result on the release 1.0 run's netlist is
a pass, with every chain giving back its pattern (``make check-scan-top``), and sign-off's structure check
passes on that netlist. The flow puts the register-domain flops at the tails
of their chains, so no chain link passes from the register domain into a
core flop (Miltenberg-MAC Specification, section 10.1). The tile meets
setup and hold in shift in the release 1.0 run, and the array's shift timing
is listed in section 7. No capture mode is specified or constrained yet.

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
fault. In the release 1.0 run the ``mbist`` run passes in gate-level
simulation of the tile's synthesized and final netlists in the tile's
sign-off. The run list ``mbist,mbist_fault`` passes on the array's final
netlist with the tiles' final netlists, among the 24 gate-level runs of the
array's sign-off, all of which passed. The array's sign-off now runs
``mbist,mbist_fault,mbist_repeat`` as one bench run on the RTL and on every
netlist, and CI runs it on the RTL. No layout of the RTL that holds the
batch after run A19 has been signed off with that list yet. The flat timing of the path from the
``mbist_en`` synchronizer into the tiles is listed in section 7.


============
7 Open items
============

The sign-off command ends SIGNOFF PASS on the tile and on the array in the
release 1.0 run. Skew through the hierarchy, on which the project's own
check (``make check-skew``) fails on release 1.0's array, is met in run
A19 with the array's skew stage, where both levels end SIGNOFF PASS and
every own check passes. The array's sign-off margins and the
items that the README and the pending list of sign-off track are listed
below with their figures from the release 1.0 run, together with the items
that bind the chip or the host.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Item
     - Figure
     - Run
   * - Array setup, every mode
     - met: +20.3 ps at SS, +130.0 ps at TT and +187.2 ps at FF;
       +186.7 ps at SS in shift
     - Release 1.0 (A18)
   * - Array hold, every mode
     - met: +8.5 ps at SS, +9.8 ps at TT and +4.0 ps at FF; +3.9 ps at FF
       in shift, from ``m_axis_tready`` into the stream output's
       ``entry_valid[1]``
     - Release 1.0 (A18)
   * - Flat timing across the tiles
     - met: setup +20.3 ps at SS and hold +4.0 ps at FF in every mode, read
       flat (``make check-flat-timing``)
     - Release 1.0 (A18)
   * - Array clock skew
     - met in A19: 89.9 ps at SS, 90.8 ps at TT and 90.7 ps at FF
       through the hierarchy against 100 ps (``make check-skew``); open in
       release 1.0: 127.5 ps at SS
     - A19; release 1.0 (A18)
   * - Clock slew, port register spread
     - 42.2 ps at TT (limit 60 ps); 40.8 ps at SS (limit 50 ps)
     - Release 1.0 (A18)
   * - Signal slew
     - met at SS, worst 0.304 ns (limit 0.32 ns)
     - Release 1.0 (A18)
   * - Register port after power-up
     - readies, valids and ``irq`` low and known from edge 2 by the
       asynchronous clear; unknown samples on the control outputs over the
       257 cycles after reset: none (pass) (``make check-xprop``); the check
       simulates the synthesized netlists of both levels, not the final ones
     - Release 1.0
   * - Record check of a whole run
     - 21 figures written to the record by the tile's sign-off, not compared
     - Release 1.0 (T9)
   * - Row ends wrong in a group
     - tile loading and results undefined until a core reset, a host
       obligation, flagged in ``STATUS.ROW_FAULT`` and ``ERROR.ROW_ENDS``
       with ``IRQ_STATUS.ERROR`` (bench run ``malformed`` passes)
     - Release 1.0
   * - Benchmark target
     - missed: 28,737 to 30,780 cycles over 400 random draws, 66 above
       30,000, and 31,291 cycles on a further draw simulated at the
       block's ports, the worst known; the pacing tile takes up to about
       244 cycles a vector against the 233 that the target needs; 29,880
       on the testbench's own draw
     - ``make bench-draws``, seeds 1 to 400
   * - Tile margins
     - met with setup +23.9 ps at SS, clock slew 45.8 ps at TT (limit
       60 ps) and tile skew 58.4 ps (limit 80 ps); skew of the tile's
       registers inside the array 60.8 ps at SS (``make
       check-skew``, 60.8 ps for the tile alone) against 80 ps
     - Release 1.0 (T9, A18)
   * - Documents against the RTL
     - reset edge of idle stream logic and scheduler planning onto a busy
       tile follow the RTL in the Miltenberg-MAC Specification, sections
       2.3 and 4.2
     - none
