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

This commit is signed off at both levels, on the RTL batch after run A19
(commit a49cadc, design review rows 60 to 62): the window releases the
last vector's buffer when a tile's rows all end early (a job sequence hung
on it), the register clock is the core clock through a clock gate that
passes every second pulse (the divider flop's clock let the RTL sample core
values one register clock edge early), and the `mbist_en` synchronizer has
no reset (a core reset during MBIST opened the stream input). The layout
was rebuilt on it (runs/2026-12-25_rtl_batch.rst,
runs/2026-12-25_array_eco_closure.rst, runs/2026-12-25_array_signoff.rst):

- `mac_tile` (T11, built from an empty folder as T10 and its ECO, final
  and view stages run again): SIGNOFF PASS, 28 checks passed, in `make
  signoff THREADS=10 SIGNOFF_JOBS_TILE=4 SIGNOFF_JOBS_TOP=8
  SIGNOFF_FLAGS=--record` at commit 926c2fc.
- `mac_array` (A24: A23's routed database with the ECO stage of a55dead
  and the skew stage of b5f7517): SIGNOFF PASS, 30 checks passed, in
  `make signoff-top SIGNOFF_JOBS_TOP=8 SIGNOFF_FLAGS=--record` at commit
  3ae3ada, on the databases of the `make signoff` run above. Every own
  check passes on it (`check-ir-sum` run after it).

Release 1.0 is commit c823f30 (tag `release-1.0`), the design of 6b9d15d
built by `make signoff` from an empty folder (runs/2026-12-23_release.rst);
A19 (commit e4fa94c) signed off the RTL before the batch. `make signoff`
has not run from an empty folder on this RTL: T11 was built from an empty
folder; A24's synthesis and scan stages are A21's (24898e6), its floorplan
and placement A22's (dfef1eb), its clock tree and routing A23's (1708d3b),
each stage carried over only where its inputs' content is unchanged. The
benchmark target is missed on some random draws of the layer
(signoff/pending).

![Routed tile](doc/figures/mac_tile_route.png)

The picture shows the routed tile (run T11): the six SRAMs along the north
edge in three pairs, the lanes below the weight SRAMs, the window under the
activation pair, and the result path along the south edge, where every pin
faces the spine. The routed array (run A24) is in
doc/figures/mac_array_route.png: eight tiles, the south row mirrored, and
the top's logic and wiring in the spine. Global-routing congestion maps
(doc/figures/*_congestion.png, from the global routes of T10 and A23; the
tiles count as full at the top, which may use only M7 over them) and static
VDD and VSS drop maps on the virus workload (doc/figures/*_ir_vdd.png,
*_ir_vss.png, drawn by scripts/ir_map.py from the pin voltages of this
commit's sign-off runs of T11 and A24) sit beside them.

## Targets and results

The table lists each target of the specification against the measured
figure. Both columns come from the sign-off runs of this RTL recorded in
runs/signoff.csv: the tile's from T11's (commit 926c2fc), the array's from
A24's (commit 3ae3ada), with the project's own checks from the same `make
signoff` command on the same databases. Throughput comes from `make
bench-draws` on this RTL. Every timing, IR and power figure rests on the
SRAMs' typical-only timing or power view and is an estimate.

| Target (specification) | Limit | mac_tile (T11) | mac_array (A24) |
|---|---|---|---|
| Core clock, setup at SS, every mode | 1.0 GHz, slack >= 0 | +29.6 ps | +6.5 ps at SS, +128.4 ps at TT, +196.3 ps at FF |
| Hold at SS, TT and FF, every mode | slack >= 0 | +32.4 ps at SS, +21.9 ps at TT, +16.4 ps at FF | +11.1 ps at SS, +9.3 ps at TT, +5.0 ps at FF |
| Skew within a tile | 80 ps | 45.3 ps (sign-off) | 47.5 ps at SS inside the array and for the tile alone (`check-skew`) |
| Skew through the hierarchy | 100 ps | -- | 88.6 ps at SS, 69.6 ps at TT, 68.8 ps at FF (`check-skew`) |
| Clock slew at TT | 60 ps | 43.2 ps | 44.5 ps |
| Port registers from their mean | 50 ps | 28.5 ps at SS over 462 (T10: 57.8 ps, section 3 of the run record) | 34.3 ps at SS over 572 |
| Signal slew at SS | 0.32 ns | 0.254 ns worst | 0.297 ns worst |
| SLVT share of cells | 25% | 6.1% (flow report) | 4.8% (2,263 of 47,328) (`check-vt`) |
| Idle power against full load | 14% | -- | 3.06%: 6.51 mW idle against 212.84 mW at full load, standard cells at TT (`check-idle-power`) |
| Static IR at 1.25 x virus power, per rail | 3% | 0.304% VDD, 0.300% VSS at virus power (share 0.4%) | 1.498% VDD, 1.506% VSS at virus power (share 2.0%); sum x 1.25: 2.25% and 2.26% (`check-ir-sum`) |
| Power on the virus at TT | -- | 45.28 mW (SRAMs at their model's power) | 377.8 mW |
| Outline | tile 19,860 um2, array 207,200 um2 | 19,852 um2 (199.26 x 99.63 um) | 207,167 um2 (837.648 x 247.320 um) |
| Placed cells | -- | 57,198 standard cells, 6 SRAMs | 47,328 standard cells and 8 tiles; 504,960 cells read flat with 48 SRAMs in the flat timing sessions |
| Throughput, 256 x 384 layer at 25% density | 30,000 cycles | -- | missed: 28,737 to 30,780 cycles over 400 draws, 66 above 30,000 (`make bench-draws`, seeds 1 to 400, this RTL); 31,291 on a further draw simulated at the block's ports, the worst known (about 244 cycles a vector in the pacing tile); 29,880 on the bench's own draw |
| DRC, LVS, routing | clean | clean | clean (DRC on the 420 windows drawn, LVS as a trace of the metal to the cells' pins) |
| Scan shift, all chains, final netlist | pass | pass: 2 chains of 2,980 (`check-scan-tile`) | pass: 16 chains of 3,508 to 3,509, 56,143 flops (`check-scan-top`) |
| Memory BIST, 48 SRAMs, final netlist | pass | pass: `mbist` in the tile's gate-level runs | pass: `mbist`, `mbist_fault` and `mbist_repeat` on the final netlist (sign-off gatesim, 24 of 24 runs), planted fault caught (sign-off faults) |
| Four-state reset, control outputs known | pass | -- | pass: no unknown sample over 257 cycles (`check-xprop`) |
| Flat timing across the hierarchy | pass | -- | pass: setup +8.6 ps at SS, hold +5.0 ps at FF in every mode (`check-flat-timing`) |
| Mutants caught, all and control | sign-off | 100%, 90% | 93.3%, 95% (survivors below) |
| Line and branch coverage | sign-off | 98.8%, 99.1% | 98.1%, 96.8% |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model
(model/), the RTL of both levels with the batch after A19, the
self-checking testbench (14 runs, coverage and mutants in CI, the checks
of design review rows 60 to 62 among them, each seen to fail on the RTL
before the batch), constraints for the functional, shift and memory-BIST
modes, the Tcl flow from synthesis through the ECO stage (and at the array
the skew stage) to GDS and timing views, the hand-off views (`make
handoff`), and the project's own checks, each with the bad case that it
rejects. Both levels of this RTL (T11, A24) are signed off.

Open:

- Throughput (signoff/pending, row `throughput`): over 400 random draws of
  the benchmark layer (`make bench-draws`, seeds 1 to 400) `layer_cycles`
  is 28,737 to 30,780 cycles, and 66 draws exceed 30,000; a further draw
  simulated at the block's ports took 31,291 cycles, the worst known. One
  tile paces the array, at up to about 244 cycles a vector against the 233
  that the target needs, and its lanes wait at the edge of the 32-slot
  window. On 17 of the 400 draws the bench runs 117 to 546 cycles above the
  reference model, against 29 to 75 on the others, and that gap is not
  explained.
- `make signoff` has not run from an empty folder on this RTL (see the
  top of this file); the cause of the DRT-1231 that every ECO round on
  A23 met at one untouched scan enable pin is not known.
- The flow times the functional mode alone. The shift mode's 10 ps tighter
  hold on the stream and scan inputs is given to the array's ECO as a fixed
  extra hold uncertainty on their captures, read from A23's database.
- Layout changes that the layout of this commit no longer uses (A19's skew
  plan and leaf changes) are kept in flow/retired/, outside the build and
  CI, with the commit at which they run.
- A20, the array on T10 (the tile before the ECO stage's leaf change),
  was built for the clock stage's register clock gate and the ECO stage's
  retry on ODB-0372; it is not a result.
- `make final-abstract-top` stops at TT, because the array's settings
  name no TT view of the tile. The flow and sign-off do not use those
  views, and the hand-off views are written.

Sign-off limits stand as locked; no row of signoff/pending asks for a
different limit.

## Mutant survivors

The tile's sign-off run on T9 caught 30 of 30 mutants over all modules
and 18 of 20 in control logic (100% and 90%). The array's mutant check,
which draws its mutants from the RTL as it stands, caught 28 of 30 and
19 of 20 (93.3% and 95%) in A14's sign-off run at commit 4d9b16b, and the
same shares in every array run since, the release run's included. The
tile's runs on its rebuilt final database, the release run's included,
gave the same shares as T9's, and so did T11's sign-off and the array's
mutant check on the RTL of this commit (`signoff run --only
bench,mutants`). On the RTL of this commit the array's draw first left a
fifth survivor, the core clock mux's scan clock input inverted
(`clock_mux.sv:13`), which no run reached because none raised
`test_mode`; the `idle` run now checks `clk_reg_out` and the core's
edges under `test_mode` and catches it. The survivors are:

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
The array's skew stage stops on any ECO database other than the one that
its plan names, so after a change ahead of it `make skew-plan
top_FINAL_FROM=5_3_eco` must read the plan again before `make signoff` can
finish. `make bench-draws` plays the benchmark layer over seeds 1 to 24
(outside CI, about 10 minutes).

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
