###########################################
ECO rounds, the divider's hold gate and A15
###########################################

1 Runs
======

A15 is the array on T9's views with the RTL of commit ac776f6 (A14's) and
the flow of this record's commit. It was built again from the tree stage
with ``make build/mac_array/6_final.odb THREADS=10``, since the tree stage
changed (section 2.1); the stages before it kept A14's databases (their
inputs did not change). The tile is T9: its ECO stage, whose script
changed, ran again at 10 threads while this work went on and gave the same
database bit for bit (MD5 of 5_3_eco.odb unchanged), and A15 was built and
signed off on T9's views as they stood at the start of this work (clock
insertion 382.4 ps at SS).

A sub-make of the project's own checks, started without the thread count
and without holding the tile's final database, ran the tile's final stage
and views again (at 4 threads) and then the array's synthesis and scan
stages, before it was stopped. The tile's final stage, run once more at 10
threads on the same ECO database, gives the same result as at 4 threads,
but not the database of the session before: its views differ from T9's by
0.3 ps of clock insertion at SS (382.1 against 382.4 ps) and the MD5 of
6_final.odb differs. The cause was not found. T9's sign-off run (of
2026-12-22) judged the earlier final database; the one now in the build
folder was not signed off again. A clean ``make`` therefore rebuilds T9
and A15 up to that difference, and the array's stages from the floorplan
on would run again on the new views.

Slacks are the flow's own, at SS for setup and at FF for hold (the ECO
rows at SS and FF both), with 5% OCV and extracted parasitics for the
routed stages. They rest on the SRAMs' typical-only view and are
estimates.

==================  ======  ========  =======  ========  =======  ==========
Stage (A15)         Cells   Area um2  WNS ps   TNS ns    Hold ps  Router
==================  ======  ========  =======  ========  =======  ==========
placed (A14's)      30,991  5,812     -2.9     -0.005    -103.4   --
clock tree          37,711  6,691     -0.9     -0.002    -0.5     --
global route        44,756  7,222     -51.1    -0.09     0.0      0 overflow
detailed route      44,756  7,222     -33.1    -0.55     -8.7     0
ECO round 1         45,194  --        -27.9    -0.41     -1.6     0
ECO round 2, kept   45,259  7,260     -6.7     -0.03     +5.0     0
ECO round 3         45,259  --        -13.7    -0.09     +5.0     0
ECO round 4         45,259  --        -10.1    -0.05     +5.0     0
final               45,259  7,260     -6.7     -0.03     +5.0     0
==================  ======  ========  =======  ========  =======  ==========

The ECO rows give the worst hold at SS and FF together; their cell counts
are the routed count and the new cells of each round. A14 read -22.3 ps
after routing and kept its routed database (its ECO read -53.1 ps). A15's
tree differs from A14's by the divider's gate copy alone, yet global and
detailed routing read -51.1 and -33.1 ps against A14's -44.3 and -22.3 ps,
on other paths of the same kind (a scheduler flag into the load bus gate
of pair 0, the parser's group count into the scheduler).

2 Changes
=========

2.1 The divider's hold gate
---------------------------

The register clock divider is held while both resets are asserted. That
term is one gate, which also feeds the stretch counter at the centre, and
placement put it beside the core reset there. In A14 the register reset
ran 325 um from its synchronizer beside the divider to that gate and back,
and missed setup into the divider by 17.6 ps at SS, with the divider
clocked 440 ps ahead of the synchronizer. After placement the divider now
gets a copy of the gate beside it, whose inputs take the nets nearest the
divider on the buffer chains of the original's inputs; the original keeps
the counter. After the tree the worst path into the divider, from the core
reset at the centre, had +182.6 ps at SS, and it is not among the misses
of any later stage.

2.2 ECO settings of the array
-----------------------------

A14's ECO repaired slew with the placement stages' 25% margin: it read 79
nets as slew misses where sign-off saw one, and a BUFx2 that it put on the
register reset's way into the divider took that path from -17.6 to
-44.0 ps. The array's ECO settings (flow/mac_array/eco.tcl) now give:

* a 5% slew margin, since the ECO times the extracted wires, which
  sign-off's parasitics matched on A14;
* hold judged at SS and FF with a 5 ps margin;
* a 20 ps setup margin, with every net first estimated from placement and
  the extracted parasitics read over them. A net whose cells the repair
  changes loses its extracted parasitics, and with nothing to estimate it
  from the resizer timed it as a bare pin load: in a first trial of A15's
  ECO the first round's repair read +10.2 ps and its routed result
  -34.6 ps, and the second round then read seven resized cells as taking
  -34.6 ps to +10.3 ps (that trial was stopped);
* four rounds, each in a session of its own. A second round run in the
  same session as the first stopped the resizer on one net after another
  whose global route no longer reached all its pins (RSZ-0074, a trial on
  A14). A net named in RSZ-0074 is kept from the repair and the repair
  runs again;
* a free site on either side of each new or changed cell while it is
  legalized, an incremental route ended after 24 passes, and, where
  violations remain after the rounds on their nets, the whole design
  routed again from the global routes. Without the padding, A15's first
  round stood at 89 violations (shorts on M2 into the new nets, signals
  shorted to the rails on M3 and M4) from its 5th pass to its 64th, after
  three rounds on the nets in them and after a whole route again; with it,
  the same round routed clean in four passes;
* from the second round on, a register that misses setup while its clock
  arrives more than 30 ps ahead of the mean of the array's register clock
  pins gets a later clock through delay buffers of its own, no later than
  the mean and no more than the paths that it launches can spare. After
  the first round the scheduler's ``best_load`` registers missed by
  22.3 ps, clocked at 760 ps against a mean of 798.5 ps (late-derated, SS)
  while the parser registers that launch into them stood at 817 ps; the
  second round delayed 18 registers through 6 buffers.

The stage ranks the routed database and each round by the classes they
miss (setup, hold, slew), then by the sum of the worst misses, and the
best stands as its result. The tile's ECO settings are its old ones (one
round, its own margins), and its result is the same database.

3 ECO rounds of A15
===================

The stage's summary (reports/5_3_eco.txt)::

               setup ss     tns ss hold ss/ff  tns ss/ff   slew
    before        -33.1     -545.5       -8.7     -229.6      2
    round 1       -27.9     -410.1       -1.6       -2.1      0
    round 2        -6.7      -33.3        5.0        0.0      0
    round 3       -13.7      -94.6        5.0        0.0      0
    round 4       -10.1      -53.2        5.0        0.0      0
    round 1: cells: 438 new, 20 changed, 500 with pins swapped; nets routed again: 2090; router violations: 0
    round 2: cells: 65 new, 12 changed, 109 with pins swapped; nets routed again: 421; router violations: 0
    round 3: cells: 0 new, 1 changed, 3 with pins swapped; nets routed again: 9; router violations: 0
    round 4: cells: 0 new, 0 changed, 3 with pins swapped; nets routed again: 7; router violations: 0
    result: round 2

"Pins swapped" counts every cell one of whose pins changed nets, by the
resizer's pin swaps or by a new buffer ahead of it; all of its nets are
routed again. The first round moved 3 clock leaf buffers, gave 11
registers over 50 um from their leaf buffer a buffer of their own,
repaired 7 slew misses and worked on 109 setup and 467 hold endpoints
(248 delay cells); its new clock buffers are timed on estimates until
routed. The second round delayed the clocks of 18 early registers through
6 buffers (the scheduler's ``best_load`` among them), and repaired setup
and hold on the first round's extracted wires. The third and fourth rounds
resized one cell and swapped the pins of three; the 9 and 7 nets that they
routed again moved the worst setup by -6.9 and +3.6 ps. The stage kept the
second round: setup -6.7 ps at SS (33.3 ps in all), hold
+5.0 ps at SS and FF, no slew miss.

A first run of this stage, before pin swaps were tracked, routed only the
nets of new, moved and resized cells, and left the 3 to 6 cells of each
round whose input pins the resizer had swapped with their old wires. That
run was stopped and the stage run again from its first round; no database
of it was kept.

4 Remaining misses in the flow
==============================

The worst setup paths of the result run from the parser's
``group_count[0]`` into the scheduler's ``planned_minus_words`` (-6.7 ps,
22 levels). Their first cell is a 46 ps delay cell (HB2xp67 at SS) that the
tree stage's hold repair put on the register's output, ahead of all its
loads (A14 had the same kind of cell on ``group_count[2]``, ahead of its
-10.6 ps path into ``best_load``). The likely cause, not yet traced for this
cell, is the tree stage's pass for the scan links: it cuts every other
endpoint, so the resizer sees no setup path through the register's output
and may put the delay at the driver rather than at the scan input. Delays
placed at each scan input itself are left for the next run of the tree
stage.

5 Sign-off of A15
=================

``make signoff-top SIGNOFF_JOBS_TOP=7 SIGNOFF_FLAGS=--record`` ran alone on
A15 at commit c23738d (about 70 minutes, DRC the last)::

    SIGNOFF FAIL mac_array (not signed off): 27 passed; failed: clocks,
    electrical; open: slack; not applicable: frozen, antenna, rebuilt, record

The electrical and clocks checks failed only on their pending rows, which
asked for removal: no pin misses the signal slew (0.302 ns worst at SS)
and no clock pin the clock slew (45.6 ps worst at TT). Both rows are
removed.

==========================  ====================  =====================
Item                        A14                   A15
==========================  ====================  =====================
setup, SS                   -22.3 ps, 25 ends     -6.7 ps, 6 ends
setup, TT / FF              +126.5 ps / met       +131.6 / +198.3 ps
hold, SS / TT / FF          -12.8 / -8.1 / -10.3  +15.9 / +8.9 / -2.0
hold in shift, FF           -10.3 ps, all modes   +3.8 ps
port registers, SS          46.7 ps               43.0 ps
clock slew, TT              63.4 ps, 5 pins       45.6 ps
signal slew, SS             0.349 ns, 1 pin       0.302 ns
standard cells              44,716                45,259
power on the virus, TT      383.7 mW              383.7 mW
static IR, VDD / VSS        1.52% / 1.53%         1.52% / 1.53%
==========================  ====================  =====================

The hold misses at FF are 7 AXI4-Lite inputs into the register block's
write data registers (``s_axil_wdata[4]`` the worst, -2.0 ps). DRC on the
420 windows, LVS, routing, equivalence, crossings, gate-level simulation
(24 runs), the planted SRAM fault, mutants (28 of 30 and 19 of 20) and
coverage (98.1% of lines, 96.7% of branches) pass.

Own checks run on A15: flat timing fails on the same setup and hold misses
and on -0.6 ps of shift hold at FF on one endpoint, which sign-off, timing
the tile by its views, passes; it read the tile's final database as
rebuilt (section 1). Skew fails: 142.5 ps at SS, 116.8 ps at TT and
102.5 ps at FF over the array, 92.1 to 92.7 ps at SS inside each tile
(79.8 ps for the tile alone). Vt mix passes (4.9% SLVT) and the combined
IR check passes (2.362% VDD, 2.258% VSS at 1.25 times the virus power).
Scan shift, the four-state reset, idle power and the floorplan checks of
the array were not run again on A15.

6 Open
======

* Setup at SS, -6.7 ps: the delay cell on ``group_count[0]``'s output
  (section 4).
* Hold at FF into the register domain, -2.0 ps: its repair after the tree
  keeps no margin for routing, and neither routing nor the ECO stage times
  it.
* Skew through the hierarchy and inside each tile at SS, as in A14.
* The tile's final stage no longer gives T9's database bit for bit
  (section 1), so A15 is not rebuilt exactly by a clean ``make``.
* The ECO stage's later rounds, which change a few cells, move the worst
  setup by several ps either way once routed (-6.9 and +3.6 ps in A15's
  third and fourth rounds).
