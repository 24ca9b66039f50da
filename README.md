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

This commit is release 1.0 of Miltenberg-MAC. It is not signed off as a
whole: the tile is, and the array is not. The tile (T9, its final stage run
again; sign-off of 2026-12-23 inside `make signoff`) ends SIGNOFF PASS,
with setup met by 23.9 ps at SS and hold by 17.6 ps at FF. The array (run
A17, commit 683b06d: built from synthesis on those views as A16, then its
ECO stage again with a fresh whole-design route;
runs/2026-12-23_scan_links_and_eco_route.rst) ends SIGNOFF FAIL on slack
alone: setup is met at every corner (+20.4 ps at SS) and clocks,
electrical, DRC, LVS and IR pass, but hold misses by 7.9 ps at FF and
4.4 ps at TT on one endpoint, a scan link in the register block whose
capture clock the ECO stage delayed. The ECO change that prevents it is in
this commit: built on A16's routed database as A18, it meets every setup
and hold item of sign-off (setup +20.3 ps at SS, hold +3.9 ps at FF) with
clocks and electrical passing, in a run of those three checks alone; no
whole sign-off run or own check has run on A18. No `make signoff` from an empty build
folder ran: the one begun for this release built A16 and signed off the
tile, and its array run was stopped for memory with all parts side by side
(the target now runs them in turn); A17's sign-off ran alone. The misses,
with their figures and causes, stand in signoff/pending and in the list
below.

![Routed tile](doc/figures/mac_tile_route.png)

The picture shows the routed tile (run T9): the six SRAMs along the north
edge in three pairs, the lanes below the weight SRAMs, the window under the
activation pair, and the result path along the south edge, where every pin
faces the spine. The routed array (run A17) is in doc/figures/mac_array_route.png:
eight tiles, the south row mirrored, and the top's logic and wiring in the
spine. Global-routing congestion maps (doc/figures/*_congestion.png; the
tiles count as full at the top, which may use only M7 over them) and static
VDD and VSS drop maps on the virus workload (doc/figures/*_ir_vdd.png,
*_ir_vss.png, drawn by scripts/ir_map.py from the sign-off runs' pin
voltages) sit beside them.

## Targets and results

The table lists each target of the specification against the measured
figure, with the run and the commit that produced it. Tile figures come
from the tile's sign-off run inside `make signoff` of 2026-12-23 (T9 with
its final stage run again, commit 29ec465), except the rows marked T9,
and array figures from the sign-off run of A17 (`make signoff-top`,
commit 683b06d) and the project's own checks run on A17, unless the row
says otherwise. Every figure that rests on the SRAMs' typical-only timing
or power view is an estimate: every timing, IR and power figure below.

| Target (specification) | Limit | mac_tile (T9, final rebuilt) | mac_array (A17) |
|---|---|---|---|
| Core clock, setup at SS, every mode | 1.0 GHz, slack >= 0 | +23.9 ps | +20.4 ps at SS, +129.0 ps at TT, +186.4 ps at FF |
| Hold at SS, TT and FF, every mode | slack >= 0 | +17.6 ps at FF | +2.8 ps at SS; -4.4 ps at TT and -7.9 ps at FF on one scan link in the register block, every mode |
| Skew within a tile | 80 ps | 58.4 ps at SS (sign-off); 79.8 ps (`check-skew`) | 92.2 to 92.9 ps at SS inside the array (`check-skew`) |
| Skew through the hierarchy | 100 ps | -- | 159.3 ps at SS, 135.9 ps at TT, 122.4 ps at FF (`check-skew`) |
| Clock slew at TT | 60 ps | 45.8 ps | 42.2 ps |
| Port registers from their mean | 50 ps | 37.5 ps at SS | 49.7 ps at SS over 571 port registers |
| Signal slew at SS | 0.32 ns | met (sign-off electrical) | met (sign-off electrical) |
| SLVT share of cells | 25% | 5.9% | 4.9% (`check-vt`) |
| Idle power against full load | 14% | -- | 2.94%: 6.43 mW against 218.2 mW (`check-idle-power`) |
| Static IR at 1.25 x virus power, per rail | 3% | 0.367% VDD, 0.277% VSS at virus power (share 0.4%) | 1.523% VDD, 1.529% VSS at virus power (share 2.0%); sum x 1.25: 2.362% and 2.258% (`check-ir-sum`) |
| Power on the virus at TT | -- | 46.04 mW (SRAMs at their model's 2.85 mW) | 383.7 mW |
| Outline | tile 19,860 um2, array 207,200 um2 | 19,852 um2 (199.26 x 99.63 um) | 207,167 um2 (837.648 x 247.320 um) |
| Placed cells | -- | 57,920 standard cells, 6 SRAMs | 46,106 standard cells and 8 tiles; 509,466 standard cells flat with 48 SRAMs |
| Throughput, 256 x 384 layer at 25% density | 30,000 cycles | -- | 29,880 cycles (bench `benchmark`) |
| DRC, LVS, routing | clean | clean | clean: DRC on the 420 windows drawn, LVS trace, routing (sign-off) |
| Scan shift, all chains, final netlist | pass | 2 chains of 2,980 | 16 chains of 3,508 to 3,509, 56,143 flops (`check-scan-top`) |
| Memory BIST, 48 SRAMs, final netlist | pass | -- | pass: `mbist` and `mbist_fault` on the final netlist (sign-off gatesim, 24 of 24 runs), planted fault caught (sign-off faults) |
| Four-state reset, control outputs known | pass | -- | pass (`check-xprop`) |
| Mutants caught, all and control | sign-off | 100%, 90% | 93.3%, 95% (survivors below) |
| Line and branch coverage | sign-off | 98.8%, 98.6% | 98.1%, 96.7% |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (slack: the one hold endpoint, and the setup pending row it asked to remove) |

Every timing, IR and power figure is an estimate (typical-only SRAM
model). Tile and array timing and power come from the sign-off runs; the
array figures with a check's name come from that check run on A17 by
`make own-checks-layout` and `make own-checks-reports`.

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model
(model/), the RTL of both levels with the batch of changes after the freeze
(specification 11.3), the self-checking testbench (14 runs, coverage and
mutants in CI), constraints for the functional, shift and memory-BIST modes,
the Tcl flow from synthesis through the ECO stage to GDS and timing views,
the hand-off views (`make handoff`), and the project's own checks, each with
the bad case that it rejects. The tile is signed off (T9, and again on its
rebuilt final database). At the array (A17) setup at every corner and
mode, the global and detailed routing, DRC, the LVS trace, equivalence,
crossings, the port budgets and port register spread, signal and clock
slew, IR drop on the virus and the combined IR check, Vt mix, idle power,
the clock budget, scan shift through all 16 chains, the four-state reset,
gate-level simulation including the MBIST runs, the planted SRAM fault,
mutants and coverage are met. The hand-off views were last built on A16
(`make handoff` inside that `make signoff`).

Open, with a row in signoff/pending for each miss of a check:

- On A17 hold misses by 7.9 ps at FF and 4.4 ps at TT on one endpoint in
  every mode: the register block's scan link from `s_axil_rdata[13]` into
  the scan input of `s_axil_rdata[17]`, whose clock the ECO stage's second
  round delayed by two buffers for a setup miss in a session that does not
  time hold in the register domain. The ECO stage now leaves that domain's
  registers out of the step; A18, built with it, passes slack, clocks and
  electrical, and the pending hold row is removed. A whole sign-off run
  and the own checks on A18 are still to run
  (runs/2026-12-23_scan_links_and_eco_route.rst).
- Skew through the hierarchy is 159.3 ps at SS against 100 ps, and each
  tile's spread inside the array 92.2 to 92.9 ps at SS against 80 ps
  (79.8 ps for the tile alone) (`make check-skew`).
- Flat timing across the hierarchy shows the same hold miss as sign-off
  and nothing else (`make check-flat-timing`).
- The tile's final stage, run again on T9's ECO database, gives views
  0.3 ps apart from T9's first ones in clock insertion at SS; the cause
  was not found. The rebuilt final database is signed off (2026-12-23),
  and A16 and A17 are built on its views.
- A single `make signoff` from an empty build folder, which release 1.0
  asks for, did not complete: the one begun for this release ran on a
  build folder holding the tile's stages, and its array sign-off run was
  stopped for memory. The timing record (runs/2026-12-22_timing.rst) still
  holds A14's tables.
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
same shares in A15's, A16's and A17's. The tile's run on its rebuilt final
database gave the same shares as T9's. The survivors are:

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

`make signoff` builds both levels to GDS from a clean checkout, then runs
the sign-off command on the tile and on the array, the project's own checks
and the hand-off views side by side, and the combined IR check last; the
summary in build/signoff/summary.txt lists every verdict. It takes hours
and runs outside CI. `SIGNOFF_JOBS_TILE` and `SIGNOFF_JOBS_TOP` set the
jobs of each sign-off run (default `SIGNOFF_JOBS`, 4); the array's DRC, in
420 windows, wants 10 or more. `SIGNOFF_FLAGS=--record` writes the runs'
figures to runs/signoff.csv. `make handoff` writes the hand-off views of
both levels into build/handoff/. `make maps-tile` and `make maps-top` draw
the congestion and drop maps once a level's sign-off run has ended.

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
