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

Measured figures in these notes come from the array's run A9 (RTL c2c72ff,
on the views of tile run T8) and its whole sign-off run, unless a figure
names another run. The RTL changes listed in the Miltenberg-MAC
Specification, section 11.3, and the later clock distribution of section
2.4 came after A9 and have not been through a run. Every timing, IR drop and
power figure rests on the SRAMs' typical-only model and is an estimate.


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
stream budgets count from the clock arrival at the array's registers, so the
chip's tree must deliver ``clk`` to each array early by the array's
insertion delay. The insertion and the skew that the array leaves are listed
below (run A9, estimates). The mean is that of the 426 port registers, read
by sign-off's clock check.

======  ========================  ======================  ======================
Corner  Mean port register        Skew through the        Port registers from
        arrival after ``clk``     hierarchy (limit        their mean (limit
                                  100 ps)                 50 ps)
======  ========================  ======================  ======================
SS      734.9 ps                  464.7 ps                135.2 ps
TT      not yet measured          351.9 ps                94.5 ps
FF      not yet measured          292.2 ps                70.7 ps
======  ========================  ======================  ======================

The array's views (``make final-abstract-top``) write the mean arrival of
each clock at SS, TT and FF beside the Liberty files, but no recorded run of
the array has written them, so the TT and FF insertion are not yet measured.
On A9's global-route database, read with placement parasitics, the register
from which the stream budgets count was a result bus register clocked at
836.6 ps at SS. No skew allowance is specified between arrays or between an
array and the chip's registers. The budgets of section 4 assume that the
chip's registers on each stream are clocked at the array's reference arrival,
so any skew of the chip against it comes out of the chip's own share of the
budget.

Since A9 the array is clocked as one distribution with a latency budget at
SS without derates (Miltenberg-MAC Specification, sections 2.4 and 8.3). The
budget is listed below.

==========================  ================================================
Part                        Budget
==========================  ================================================
Root to each pair tap       Same H-tree length to every tap, taps within
                            25 ps
Tap to tile clock pin       Tile buffer, delay buffers and 20 um of wire
Tile insertion              Mean arrival of the tile's registers after its
                            pin, from the tile's routed view
Tap to top leaf             Group buffer, delay buffers and the tree below
Group means                 Within 12.5 ps of the target latency
Top registers               Within 50 ps of the target
Tile registers              Within 40 ps of their mean
==========================  ================================================

Any two registers of the array are then at most 100 ps apart, and the port
registers sit at the target like every other top register. The budget is
checked on the placed array by ``make check-clock-budget``. No recorded run
has been built with this distribution, so none of its figures is measured
yet.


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
   edge 2 after the pins fall, although ``clk_reg_out`` is held.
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

Known register-port outputs through a reset of both domains come from the
asynchronous clear added after A9 (Miltenberg-MAC Specification, section
3.4). On A9's netlist the four-state reset check found the readies, response
valids and ``irq`` unknown for 3 cycles after a power-up reset, and no
netlist with the clear has been checked yet.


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
reference moves with each run (section 2 gives A9's). The test ports get a
token share in the functional modes because they carry nothing there.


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

=========  =================  ===========================================  =====
Level      Share at virus     Measured on the benchmark workload           Run
           power              (estimate)
=========  =================  ===========================================  =====
mac_tile   0.4%               VDD 0.294%, VSS 0.316%                       T8
mac_array  2.0%               VDD 1.344%, VSS 1.354%                       A9
Sum        2.4%               Not yet measured at virus power
=========  =================  ===========================================  =====

The supply power and current are listed below. Power is at TT, and the
current is the power over the 0.70 V to which the drop figures are referred
(9.67 mV is 1.38% in run A7). Every figure rests on the SRAMs'
typical-only model and is an estimate.

===============================  ==================  =========  ================================
Condition                        Power               Current    Run
===============================  ==================  =========  ================================
Benchmark workload, array        335.8 mW            480 mA     A9 sign-off, each tile at its
                                                                own 40.76 mW
Benchmark workload, one tile     40.76 mW            58 mA      T8 sign-off
Full load, standard cells only   205.9 mW            294 mA     ``check-idle-power``, T8, A9
Idle, standard cells only        5.44 mW             7.8 mA     ``check-idle-power``, T8, A9
Virus workload                   Not yet measured    None       None
===============================  ==================  =========  ================================

The virus current has no measured figure yet. The sign-off configurations of
both levels have taken the virus window as their power workload since A9, and
neither level has run on it. The sign-off of both levels counts each SRAM
with its model's own power, 2.8 mW at TT on the virus, where the
specification's budget counts 1.5 mW.


==============
6 Test access
==============

6.1 Scan
--------

In the present RTL every register is on a scan chain except the five
register-port flops with an asynchronous clear. Chain c (c = 0 to 15) runs
from ``scan_in[c]`` to ``scan_out[c]`` and holds chain c mod 2 of tile c/2,
rounded down, and a share of the top's registers. The chains as built in A9
are listed below.

=============================  ===========================================
Item                           Value (A9)
=============================  ===========================================
Chains                         16
Flops a chain                  3,497 or 3,506
Scan flops                     56,087 (8,407 in the top, 8 x 5,960 in the
                               tiles)
Tile chains                    2 x 2,980 flops (T8)
Shift clock                    ``scan_clk``, 100 MHz
=============================  ===========================================

The chip's test program shifts as follows:

#. Drive ``mbist_en`` low and ``test_mode`` and ``scan_en`` high. Every
   register, the register domain included, then takes ``scan_clk``, and
   every clock gate is open.
#. Clock ``scan_clk`` at 100 MHz. Each ``scan_in`` and ``scan_out`` has
   half the shift period, 5 ns, outside the array (section 4).
#. Shift at least 3,506 cycles to load or unload every chain.

The shift simulation passes through all 16 chains on A9's final netlist. It
checks the chains' order and length, not their timing. In A9's timing the
shift mode misses hold by 256.6 ps at SS from the register domain into core
scan inputs, and ``clk_reg_out`` misses output hold in shift by 265.0 ps. The
flow now puts the register-domain flops at the tails of their chains, which
A9 predates. No capture mode is specified or constrained yet.

6.2 Memory BIST
---------------

Each tile tests its six SRAMs in parallel with March C-, and every tile runs
at once, so all 48 SRAMs are tested together. The ports and registers of the test are
listed below.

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
   ``s_axis_tready`` stays low while ``mbist_en`` is high.
#. Wait for ``mbist_done``. Each SRAM takes 2,560 cycles plus a few of
   pipeline, so ``mbist_done`` rises within 3,000 core cycles (3 us). The
   1 GHz rate rests on the typical-only SRAM model and is an estimate.
#. Read ``mbist_fail``, or BIST_FAIL_LO and BIST_FAIL_HI for the failing
   SRAMs.
#. Drive ``mbist_en`` low. The result stays until the next run starts or a
   core reset. A run ended early by ``mbist_en`` falling raises no
   ``mbist_done``.
#. Load every job's weights afresh, because the test overwrites the SRAMs.

The test passes in RTL simulation and in gate-level simulation of T8's and
A9's final netlists. In A9's flat timing the path from the ``mbist_en``
synchronizer into the tiles misses setup by 120.3 ps at SS. The SRAM model
has no fault hook, so no simulation has yet shown a failing SRAM reported in
the fail map.


============
7 Open items
============

The items that the README and the pending list of sign-off hold open are
listed below. The RTL and flow changes made since A9 address several of
them and have not been run.

=================================  ================================================  ==========
Item                               Figure                                            Run
=================================  ================================================  ==========
Array setup, func and mbist        -70.1 ps at SS on 59 endpoints                    A9
Array hold, func and mbist         -50.6 ps at SS, -24.1 ps at FF                    A9
Shift hold, ``clk_reg_out``        -256.6 ps at SS, output hold -265.0 ps            A9
Flat timing across the tiles       setup -120.3 ps at SS, hold -34.1 ps at FF        A9 on T8
Array clock skew                   464.7 ps at SS against 100 ps                     A9 on T8
Clock slew, port register spread   134.9 ps at TT (limit 60 ps), 135.2 ps at SS      A9
                                   (limit 50 ps)
Signal slew                        28 pins over 0.32 ns at SS, worst 0.3898 ns       A9
Register port after power-up       readies, valids and ``irq`` unknown for 3 cycles  A9
Record check of a whole run        figures recorded after the run, not yet judged    A9
Row ends missing in a group        tile load hangs until a core reset, a host        none
                                   obligation, flagged as ``ROW_FAULT`` since A9
Benchmark margin                   29,880 cycles against 30,000, under 1%            T8, A9
Tile margins                       setup +0.44 ps at SS, skew in the array within    T8 in A9
                                   2 ps of 80 ps
ECO stage on routed database       added to the flow since A9, not yet run           T7 trial
Documents against the RTL          reset edge of idle stream logic, scheduler        none
                                   planning onto a busy tile, each changed since A9
=================================  ================================================  ==========
