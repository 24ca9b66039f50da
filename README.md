# Miltenberg-MAC

Miltenberg-MAC is the sparse-weight MAC array of an automotive vision NPU,
built in ASAP7 for a 1.0 GHz core clock. Eight copies of one hardened tile
(`mac_tile`) stand four on each side of a central spine under a shared top
(`mac_array`). A tile holds sixteen INT8 MAC lanes with 32-bit accumulators,
four weight SRAMs that feed the lanes compressed nonzeros, two activation
SRAMs in ping-pong and a 32-slot activation window. The top parses the
256-bit weight and activation stream, plans row groups onto the tiles, loads
them, merges the partial sums onto the 128-bit output stream and holds the
AXI4-Lite registers on a divided clock.

This commit signs off Miltenberg-MAC as a whole: run A19 is release 1.0's
array with the skew stage of commit e4fa94c after its ECO stage, built
and judged by one `make signoff THREADS=10 SIGNOFF_JOBS_TILE=4
SIGNOFF_JOBS_TOP=8 SIGNOFF_FLAGS=--record` in a clean checkout of
e4fa94c (runs/2026-12-24_skew_stage.rst). Its build folder began as a
copy of the release run's, and the flow's content stamps ran again only
the tile's final stage (same database bit for bit), the array's skew and
final stages, both sign-off runs, the own checks and the hand-off views.
In that run the array's sign-off, begun beside the tile's, failed only
its levels check, which wants the tile's finished run; `make signoff`
now runs it after the tile's (commit 5949f44), and `make signoff-top`
run again in the same checkout after the tile's run passed.

- `mac_tile` (T9): SIGNOFF PASS, 28 checks passed.
- `mac_array` (A19): SIGNOFF PASS, 30 checks passed (setup and hold in
  every mode and corner, clocks, electrical, IR, LVS, routing, DRC over
  420 windows, equivalence, gate-level simulation, the planted SRAM fault,
  mutants, coverage and the levels check among them).
- Own checks, all in the same `make signoff`: floorplan (both levels),
  scan shift, four-state reset, flat timing, skew through the hierarchy
  (89.9 ps at SS against 100 ps), Vt mix, idle power, clock budget,
  combined IR and the hand-off views pass, and every bad case is
  rejected. `make signoff` itself ended with an error, because its summary
  also holds the first, failed array verdict.

Release 1.0 is commit c823f30 (tag `release-1.0`): the design of 6b9d15d,
built by `make signoff` from an empty build folder, which rebuilt T9 and
A18 bit for bit and ended SIGNOFF PASS on both levels, with skew through
the hierarchy at 127.5 ps against 100 ps left open
(runs/2026-12-23_release.rst).

![Routed tile](doc/figures/mac_tile_route.png)

The picture shows the routed tile (run T9): the six SRAMs along the north
edge in three pairs, the lanes below the weight SRAMs, the window under the
activation pair, and the result path along the south edge, where every pin
faces the spine. The routed array (run A18, release run; A19 adds two cells to it) is in doc/figures/mac_array_route.png:
eight tiles, the south row mirrored, and the top's logic and wiring in the
spine. Global-routing congestion maps (doc/figures/*_congestion.png; the
tiles count as full at the top, which may use only M7 over them) and static
VDD and VSS drop maps on the virus workload (doc/figures/*_ir_vdd.png,
*_ir_vss.png, drawn by scripts/ir_map.py from the sign-off runs' pin
voltages) sit beside them.

## Targets and results

The table lists each target of the specification against the measured
figure. Every figure comes from A19's run of commit e4fa94c: the sign-off
of each level, or the own check that the row names. Every
timing, IR and power figure rests on the SRAMs' typical-only timing or
power view and is an estimate.

| Target (specification) | Limit | mac_tile (T9) | mac_array (A19) |
|---|---|---|---|
| Core clock, setup at SS, every mode | 1.0 GHz, slack >= 0 | +23.9 ps | +20.3 ps at SS, +130.1 ps at TT, +186.5 ps at FF |
| Hold at SS, TT and FF, every mode | slack >= 0 | +17.6 ps at FF | +6.5 ps at SS, +9.4 ps at TT, +3.7 ps at FF |
| Skew within a tile | 80 ps | 58.4 ps at SS (sign-off); 60.8 ps at SS (`check-skew`) | 60.8 ps at SS inside the array (`check-skew`) |
| Skew through the hierarchy | 100 ps | -- | 89.9 ps at SS, 90.8 ps at TT, 90.7 ps at FF (`check-skew`; release 1.0: 127.5 ps at SS) |
| Clock slew at TT | 60 ps | 45.8 ps | 40.3 ps |
| Port registers from their mean | 50 ps | 37.5 ps at SS over 441 | 32.9 ps at SS over 571 |
| Signal slew at SS | 0.32 ns | 0.253 ns worst | 0.304 ns worst |
| SLVT share of cells | 25% | 5.9% (3,413 of 57,920) | 4.9% (2,279 of 46,105) (`check-vt`) |
| Idle power against full load | 14% | -- | 2.94%: 6.42 mW idle against 218.17 mW at full load, standard cells at TT (`check-idle-power`) |
| Static IR at 1.25 x virus power, per rail | 3% | 0.367% VDD, 0.277% VSS at virus power (share 0.4%) | 1.523% VDD, 1.529% VSS at virus power (share 2.0%); sum x 1.25: 2.36% and 2.26% (`check-ir-sum`) |
| Power on the virus at TT | -- | 46.04 mW (SRAMs at their model's 2.85 mW) | 383.7 mW |
| Outline | tile 19,860 um2, array 207,200 um2 | 19,852 um2 (199.26 x 99.63 um) | 207,167 um2 (837.648 x 247.320 um) |
| Placed cells | -- | 57,920 standard cells, 6 SRAMs | 46,105 standard cells and 8 tiles; 509,465 standard cells flat with 48 SRAMs |
| Throughput, 256 x 384 layer at 25% density | 30,000 cycles | -- | 29,880 cycles (bench `benchmark`) |
| DRC, LVS, routing | clean | clean | clean (DRC on the 420 windows drawn, LVS as a trace of the metal to the cells' pins) |
| Scan shift, all chains, final netlist | pass | pass: 2 chains of 2,980 (`check-scan-tile`) | pass: 16 chains of 3,508 to 3,509, 56,143 flops (`check-scan-top`) |
| Memory BIST, 48 SRAMs, final netlist | pass | -- | pass: `mbist` and `mbist_fault` on the final netlist (sign-off gatesim, 24 of 24 runs), planted fault caught (sign-off faults) |
| Four-state reset, control outputs known | pass | -- | pass: no unknown sample over 257 cycles (`check-xprop`) |
| Flat timing across the hierarchy | pass | -- | pass: setup +20.3 ps at SS, hold +3.7 ps at FF in every mode (`check-flat-timing`) |
| Mutants caught, all and control | sign-off | 100%, 90% | 93.3%, 95% (survivors below) |
| Line and branch coverage | sign-off | 98.8%, 98.6% | 98.1%, 96.7% |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model
(model/), the RTL of both levels with the batch of changes after the freeze
(specification 11.3), the self-checking testbench (14 runs, coverage and
mutants in CI), constraints for the functional, shift and memory-BIST modes,
the Tcl flow from synthesis through the ECO stage (and at the array the
skew stage) to GDS and timing views, the hand-off views (`make handoff`),
and the project's own checks, each with the bad case that it rejects. In
A19's run both levels end SIGNOFF PASS, and every own check passes, skew
through the hierarchy included.

Open (signoff/pending holds no row: no check misses):

- The release run's `make signoff` was stopped between its steps and
  the rest started by hand in its checkout; its skew check and the skew
  check's bad case were judged with scripts/check_skew.tcl on the run's own
  timing sessions, since the check target's second pass of sessions was
  stopped to give the array's sign-off the machine.
- A19's build folder began with the release run's stages, whose inputs
  e4fa94c left unchanged; no run of e4fa94c or later has built every stage
  from an empty folder. Its array sign-off was run again by hand as its
  make target after the tile's (review row 59).
- flow/lib/eco_route.tcl, the skew stage's route procedures, repeats
  those of flow/lib/eco.tcl; the ECO stage is to source it at the next
  rebuild of both levels, since a change of its script runs both ECO
  stages again. The skew plan (flow/mac_array/skew_changes.tcl) is tied to
  A18's ECO database by its checksum and must be read again
  (`make skew-plan top_FINAL_FROM=5_3_eco`) once that database changes.
- The ECO stage's first round at the array took 123 minutes: its
  incremental route did not converge and its second route stopped on
  DRT-1231 at a scan input pin of the scheduler's plan table, so the
  whole design was routed again.
- `make final-abstract-top` stops at TT, because the array's settings
  name no TT view of the tile. The flow and sign-off do not use those
  views, and the hand-off views are written.
- The benchmark margin is under 1% and depends on the random draw (the
  model gives 29,212 to 29,975 over three draws;
  runs/2026-12-20_throughput.rst).

Sign-off limits stand as locked; no row of signoff/pending asks for a
different limit.

## Mutant survivors

The tile's sign-off run on T9 caught 30 of 30 mutants over all modules
and 18 of 20 in control logic (100% and 90%). The array's mutant check,
which draws its mutants from the RTL as it stands, caught 28 of 30 and
19 of 20 (93.3% and 95%) in A14's sign-off run at commit 4d9b16b, and the
same shares in every array run since, the release run's included. The
tile's runs on its rebuilt final database, the release run's included,
gave the same shares as T9's. The survivors are:

| Level | Place | Mutant |
|---|---|---|
| tile | rtl/tile/mac_lane.sv:218 | `rst \|\| start` stuck at 0 in the logic of `multiply_valid` (lanes 1/3 of quads 2 and 1) |
| array | rtl/top/reg_block.sv:109 | `port_rst` stuck at 0 as the condition that clears `write_pending` |
| array | rtl/top/mac_array.sv:136 | the OR of the stream gate's enable registers stuck at 1 |
| array | rtl/tile/lane_quad.sv:72 | tile 3 slot 0 lane 0 start address bit 3 stuck at 0 |

Each was worked through against the RTL and the bench:

- `mac_lane.sv:218`: the two versions differ only after an edge where
  reset or start is high while `select_valid` is 1 and the next edge has
  both low. A tile reset lasts at least five edges, and start rises only
  while every lane is stalled, so the array never shows the difference.
  At the tile's own ports a group descriptor sent while the lanes consume
  would show it, which the top never does.
- `reg_block.sv:109`: `write_pending` then takes `write_ready` during a
  register reset instead of 0. `write_ready` is cleared asynchronously by
  the early reset tap and held low while the port is in reset, so
  `write_pending` is 0 from the first register clock edge in reset either
  way, and no sequence at the pins tells the two apart. This was reasoned
  from the RTL; no equivalence proof was run.
- `mac_array.sv:136` (`mac_array.sv:122` before the enable register was
  split): the stream clock gate stays open at all times. Idle
  stream logic holds its state on an open edge, since its registered enable
  already keeps the gate open for one edge after the work ends (design
  review row 26). With the gate held open all bench runs pass with
  unchanged figures, so no check at the pins can name this mutant; only
  idle power would show it, and that is not a bench figure.
- `lane_quad.sv:72`: the slot's start address is written with 0 by every
  job's first descriptor, one edge before start rises, so the stuck bit
  shows only with `mbist_en` raised during a load or a fifth group in a
  tile, neither of which the interface allows.

The survivor of the A9 run in `mbist_controller.sv` (`phase` stuck at 1,
which skips the reads of four March elements) was not drawn this time. The
bench now plants stuck SRAM cells (`mbist_fault`), and the mutant applied
by hand to every tile fails both `mbist` and `mbist_fault`
(runs/2026-12-22_test.rst).

## Test command

    make ci

This runs sign-off's lock, design, bench, mutants and coverage checks at
both levels, the tile flow through placement and its timing views, the
top's synthesis, the early sign-off of both levels and the floorplan checks,
side by side. `tb/run.sh` runs the bench alone (14 runs).

`make signoff` builds both levels to GDS from a clean checkout, runs the
sign-off command on the tile beside the array's flow and then on the
array, whose levels check reads the tile's finished run, then the
project's own checks and the hand-off views side by side, and the combined
IR check last; the summary in build/signoff/summary.txt lists every
verdict. It takes hours and runs outside CI (the release run's flow took
about 6 hours at 10 threads). The flow's placement and routing depend on the thread count and
repeat bit for bit at a given one, so `THREADS=10` rebuilds the released
databases; the default is 4. `SIGNOFF_JOBS_TILE` and `SIGNOFF_JOBS_TOP`
set the jobs of each sign-off run (default `SIGNOFF_JOBS`, 4); the array's
DRC, in 420 windows, wants 8 or more. `SIGNOFF_FLAGS=--record` writes the
runs' figures to runs/signoff.csv. `make handoff` writes the hand-off views
of both levels into build/handoff/. `make maps-tile` and `make maps-top`
draw the congestion and drop maps once a level's sign-off run has ended.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog: pkg, common cell wrappers, tile, top |
| tb/ | testbench, run script, scan shift and four-state benches, behavioural models of the SRAM and clock gate |
| model/ | reference model: packing, partial sums, cycle model |
| tests/cases/ | generated benchmark and virus stimulus, bad cases of the own checks |
| tests/faults/ | planted faults for sign-off's fault check |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and each level's setup, floorplan, grid and clock files |
| scripts/ | the project's own checks (floorplan, scan shift, four-state reset, flat timing, skew, Vt mix, idle power, clock budget, combined IR), hand-off manifest, run record tables, drop maps |
| signoff/ | sign-off configurations, locked limits, open items (pending) |
| mk/ | make fragments of the project's own checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
