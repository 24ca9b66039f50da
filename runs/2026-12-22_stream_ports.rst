################################################
Stream ports, scan-link hold and run A14
################################################

1 Runs
======

The build folder was empty at the start, so both levels were built again
from synthesis with ``make final-abstract-tile THREADS=10`` and
``make final-top THREADS=10``. The tile came out as T9 again, with the same
figures at every stage (setup +14.1 ps at SS, hold +19.6 ps at FF, 57,920
cells after the ECO stage), and its sign-off run (``make signoff-tile``) ended
SIGNOFF PASS with the same 21 figures in runs/signoff.csv (its sources are
unchanged through commit 4d9b16b). A14 is the array
on T9's views with the RTL of commit ac776f6 and the flow of commit
4d9b16b.

Slacks are the flow's own, at SS for setup and FF for hold with 5% OCV,
with parasitics estimated from placement or global routing and extracted
for the routed stages. They rest on the SRAMs' typical-only view and are
estimates.

==================  ======  ========  =======  ========  =======  ==========
Stage (A14)         Cells   Area um2  WNS ps   TNS ns    Hold ps  Router
==================  ======  ========  =======  ========  =======  ==========
placed              30,991  5,812     -2.9     -0.005    -103.4   --
clock tree          37,707  6,691     -0.9     -0.002    -0.5     --
global route        44,716  7,217     -44.3    -0.10     0.0      0 overflow
detailed route      44,716  7,217     -22.3    -0.15     -10.3    0
ECO, not kept       44,928  7,233     -53.1    -0.50     -20.1    0
final (routed)      44,716  7,217     -22.3    -0.15     -10.3    0
==================  ======  ========  =======  ========  =======  ==========

A12 read -116.9 ps at placement, -169.9 ps after the tree and -152.7 ps
after routing, with 10.5 ns of total negative slack.

2 Changes
=========

2.1 Stream gate enable
----------------------

A12's setup misses at SS were the stream ports (section 6 of the closure
record of 2026-12-22). The enable register of the stream gate took the
valid input across 390 um into five levels of logic. With only the
accepted beat split off into a register of its own, a first placement read
-92.6 ps from the result arbiter's state, 370 um east of the register,
through eleven wire buffers and six AND levels. The register is now split
by the place of its sources, with the same value as one register of the
whole OR: accepted beats beside the valid input, the busy flags of the west
end at the west end, those of the east end at the east end, the spine's
flags with BIST and the resets at the centre. The four outputs are ORed at
the gate. After routing, the worst path into the centre register is a
tile's ``busy`` pin at +2.2 ps, and neither stream input appears among the
flow's failing paths.

2.2 Stream output buffer
------------------------

``m_axis_tready`` steered the hold multiplexers of all 146 output flops
through the skid logic, and hold repair put 82 ps of delay cells on the
shared ready net. The output now holds its beats in two entries read
through a multiplexer on a registered read pointer, so the ready input
drives only the pointer, the two entry flags and the sent flag. The port
behaves as before in every cycle: the bench's 14 runs pass with the same
cycle counts (``layer_cycles`` 29,880, ``job_cycles`` 31,765), and
``backpressure`` holds the sink's ready low at random. The read pointer
now fans out to the 146 output multiplexers, -1.3 ps to ``m_axis_tdata``
at placement, repaired by the tree stage.

2.3 Hold on the scan links
--------------------------

Every hold miss of A12's sign-off was into a scan input of a top register.
After the tree, the hold repair with one corner loaded now adds a pass in
which every endpoint other than a scan input is cut and the scan inputs
are repaired to 20 ps. It inserted 908 delay cells at SS and 5,678 at FF,
all on scan links, which is most of the 7,009 cells added between the tree
and global routing. Global routing stayed free of overflow and detailed
routing ended without violations.

2.4 Register port in shift
--------------------------

In shift the register port counted its budget from the mean clock arrival
of every register on ``scan_clk``, mostly the tiles'. The shift mode now
names the register clock at the register clock mux's output
(``scan_clk_reg``), and the register port and ``irq`` count from the
register domain's own registers, as in the other modes.

2.5 Seeds at the die's edge
---------------------------

With one more register in the east guide, a seed landed at x = 837.7 um,
past the row ends, and the power grid stage stopped on the grid's
connectivity check (PSM-0069). Seeds are now kept inside the rows.

3 ECO stage
===========

The ECO stage moved 3 clock leaf buffers, gave 11 far registers their own
buffer, repaired 79 slew violations and inserted 82 hold cells. Its route
was clean, but with the rerouted parasitics both worst slacks were worse::

               setup ss     tns ss    hold ff     tns ff   slew
    before        -22.3     -150.6      -10.3     -748.3      1
    after         -53.1     -497.0      -20.1     -896.5      0
    cells: 212 new, 10 changed; nets routed again: 397; router violations: 0
    not kept: its worst setup or hold slack is worse than the routed database's

The new worst hold path is a scan link into ``u_load_bus.stage_data[6]``,
whose clock arrives 94 ps after its neighbour's. The stage now keeps an ECO
only if neither worst slack gets worse, so A14's final database is its
routed one. The tile's ECO, which improves both, is kept as before.

4 Remaining misses in the flow
==============================

After routing, the worst setup paths at SS are a scheduler flag into the
load bus stage gate of pair 0 (-22.3 ps), the register reset into the
register clock divider (-17.6 ps) and the parser's group count into the
scheduler's best load (-10.6 ps). The worst hold path at FF is
``u_scheduler.engine_sum[26]`` into ``gen_work[4].work_value[28]``
(-10.3 ps), a functional path whose capture clock arrives 88 ps after its
launch clock inside the scheduler.

5 Sign-off of A14
=================

``make signoff-top SIGNOFF_JOBS_TOP=7 SIGNOFF_FLAGS=--record`` ran alone on
A14 at commit 4d9b16b (82 minutes, DRC the last), with the project's own
layout checks beside it::

    SIGNOFF FAIL mac_array (not signed off): 27 passed; failed: slack,
    electrical; open: clocks; not applicable: frozen, antenna, rebuilt, record

==========================  ====================  =====================
Item                        A12                   A14
==========================  ====================  =====================
setup, SS                   -166.8 ps, 171 ends   -22.3 ps, 25 ends
setup, TT                   -4.7 ps, 1 end        +126.5 ps
hold, SS / TT / FF          -8.6 / -5.2 / -13.6   -12.8 / -8.1 / -10.3
output hold in shift, SS    -105.4 ps             +91.9 ps
port registers, SS          42.3 ps               46.7 ps
clock slew, TT              71.2 ps, 12 pins      63.4 ps, 5 pins
signal slew, SS             met                   0.349 ns, 1 pin
standard cells              38,687                44,716
power on the virus, TT      384 mW                383.7 mW
static IR, VDD / VSS        1.52% / 1.53%         1.52% / 1.53%
==========================  ====================  =====================

Every other check passed: DRC on the 420 windows drawn, LVS, routing,
equivalence, crossings, gate-level simulation (24 runs), the planted SRAM
fault, mutants (28 of 30 and 19 of 20) and coverage (98.1% of lines, 96.7%
of branches). The slack check also asked for the removal of the pending
rows of A12's TT setup and shift output hold, which no longer fail; they
are removed.

The own checks read: floorplan, scan (16 chains of 3,508 and 3,509 flops,
56,143 in all), four-state reset, Vt mix (4.9% SLVT) and the combined IR
(2.362% VDD, 2.258% VSS at 1.25 times the virus power) pass; flat timing
and skew fail on the misses above, each with its bad case rejected. Idle
power passes at 2.94% (6.40 mW idle against 218.1 mW at full load), and
the clock budget passes with the register group's mean at 796.0 ps and the
ports' at 804.7 ps against a target of 802.9 ps.

6 Open
======

* Setup at SS, -22.3 ps: the load bus stage gate of pair 0 and the
  register clock divider's reset input, both gate or divider inputs
  clocked ahead of the registers around them.
* Hold in the scheduler, -12.8 ps: a launch and capture clock 88 ps apart
  inside one module, left by the tree.
* The ECO stage loses hold on the routed database. A trial of the stage
  without its clock leaf moves (the same script with that part left out,
  run on A14's routed database outside make) read the same
  -20.2 ps on the same scan link into ``u_load_bus.stage_data[6]``, so the
  loss comes from the repair's new buffers and not from the moved leaves.
* Skew through the hierarchy and inside each tile at SS, unchanged from
  A12.
