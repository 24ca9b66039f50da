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
whole: the tile is, and the array is not. Both levels were built in one
checkout from an empty build folder by the flow's make stages (the
array's last ECO stage ran its script with make's command line, beside a
rebuild of the tile's ECO stage that gave the same database), and
`make signoff` at commit 88ccf1d with `--record` found them up to date and
judged them. The tile (run T9) ends SIGNOFF PASS, with setup met by
23.2 ps at SS and hold by 16.7 ps at FF. The array's run inside
`make signoff` was killed twice for want of memory beside the other runs
and ran alone at the same commit (`make signoff-top`); the array (run A12,
on T9's views) ends SIGNOFF FAIL, on slack and on clocks; its clocks check could not read the divider's name in that run, and run alone after the name was corrected it fails on clock slew alone. Its register clock domain, which set
A11's clock target and its worst paths, now sits at its registers, and the
remaining setup misses are at the stream ports, where the frozen RTL takes
an input through logic into a register across the spine. The misses, with
their figures and causes, stand in signoff/pending and in the list below.

![Routed tile](doc/figures/mac_tile_route.png)

The picture shows the routed tile (run T9): the six SRAMs along the north
edge in three pairs, the lanes below the weight SRAMs, the window under the
activation pair, and the result path along the south edge, where every pin
faces the spine. The routed array is in doc/figures/mac_array_route.png:
eight tiles, the south row mirrored, and the top's logic and wiring in the
spine. Global-routing congestion maps (doc/figures/*_congestion.png; the
tiles count as full at the top, which may use only M7 over them) and static
VDD and VSS drop maps on the virus workload (doc/figures/*_ir_vdd.png,
*_ir_vss.png, drawn by scripts/ir_map.py from the sign-off runs' pin
voltages) sit beside them.

## Targets and results

The table lists each target of the specification against the measured
figure, with the run and the commit that produced it. Tile figures come
from the whole sign-off run of `make signoff` on run T9 and array figures
from the same run on run A12 (on T9's views), at commit 88ccf1d,
and the project's own checks ran in that `make signoff`, unless the row
says otherwise. Every figure that rests on the SRAMs' typical-only timing
or power view is an estimate: every timing, IR and power figure below.

| Target (specification) | Limit | mac_tile (T9) | mac_array (A12) |
|---|---|---|---|
| Core clock, setup at SS, every mode | 1.0 GHz, slack >= 0 | +23.2 ps | -166.8 ps on 171 endpoints (stream ports); -4.7 ps at TT |
| Hold at SS, TT and FF, every mode | slack >= 0 | +16.7 ps at FF | -13.6 ps at FF, -8.6 ps at SS (scan inputs); shift output hold -105.4 ps |
| Skew within a tile | 80 ps | 58.5 ps at SS (sign-off); 79.9 ps (`check-skew`) | 92.2 to 93.1 ps at SS inside the array (`check-skew`) |
| Skew through the hierarchy | 100 ps | -- | 143.5 ps at SS, 108.6 ps at TT, 89.0 ps at FF (`check-skew`) |
| Clock slew at TT | 60 ps | 45.9 ps | 71.2 ps on 12 of 8,463 pins, the result FIFO's pointers (clocks check run alone) |
| Port registers from their mean | 50 ps | 37.3 ps at SS | 42.3 ps at SS over 425 port registers (clocks check run alone) |
| Signal slew at SS | 0.32 ns | met (sign-off electrical) | met, 19 of 19 items (sign-off electrical) |
| SLVT share of cells | 25% | 5.9% | 7.9% (`check-vt`) |
| Idle power against full load | 14% | -- | 2.94%: 6.43 mW against 218.2 mW (`check-idle-power`) |
| Static IR at 1.25 x virus power, per rail | 3% | 0.367% VDD, 0.277% VSS at virus power (share 0.4%) | 1.52% VDD, 1.53% VSS at virus power (share 2.0%); sum x 1.25: 2.36% and 2.26% |
| Power on the virus at TT | -- | 46.05 mW (SRAMs at their model's 2.85 mW) | 384 mW |
| Outline | tile 19,860 um2, array 207,200 um2 | 19,852 um2 (199.26 x 99.63 um) | 207,167 um2 (837.648 x 247.320 um) |
| Placed cells | -- | 57,920 standard cells, 6 SRAMs | 38,687 standard cells and 8 tiles; 502,095 cells flat with 48 SRAMs |
| Throughput, 256 x 384 layer at 25% density | 30,000 cycles | -- | 29,880 cycles (bench `benchmark`) |
| DRC, LVS, routing | clean | clean | clean: DRC on the 420 windows drawn, LVS trace, routing (sign-off) |
| Scan shift, all chains, final netlist | pass | 2 chains of 2,980 | 16 chains of 3,503 to 3,509, 56,138 flops (`check-scan-top`) |
| Memory BIST, 48 SRAMs, final netlist | pass | -- | pass: `mbist` and `mbist_fault` on the final netlist (sign-off gatesim, 24 of 24 runs) |
| Four-state reset, control outputs known | pass | -- | pass (`check-xprop`) |
| Mutants caught, all and control | sign-off | 100%, 90% | 93.3%, 95% (survivors below) |
| Line and branch coverage | sign-off | 98.8%, 98.6% | 98.1%, 96.7% |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (slack, clocks) |

Every timing, IR and power figure is an estimate (typical-only SRAM
model). Tile and array timing and power come from the sign-off runs; the
figures with a check's name come from that check inside `make signoff`.

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model
(model/), the RTL of both levels with the batch of changes after the freeze
(specification 11.3), the self-checking testbench (14 runs, coverage and
mutants in CI), constraints for the functional, shift and memory-BIST modes,
the Tcl flow from synthesis through the ECO stage to GDS and timing views,
the hand-off views (`make handoff`), and the project's own checks, each with
the bad case that it rejects. The tile is signed off (T9). At the array
the global and detailed routing, DRC, the LVS trace,
equivalence, crossings, the electrical limits, IR drop on the virus and the
combined IR check, the four-state reset, idle power, Vt mix, the clock
budget, scan shift through all 16 chains, gate-level simulation including
the MBIST runs, the planted SRAM fault, mutants and coverage are met.

Open, with a row in signoff/pending for each miss of a check:

- Array setup misses by 166.8 ps at SS on 171 endpoints (12.63 ns in all)
  and by 4.7 ps at TT on one, at the stream ports: `s_axis_tvalid` into
  the stream enable register, which its other sources hold at the spine
  centre, and `m_axis_tready` through the output port's skid logic into
  its 128 data registers. Each needs a registered stage in the RTL, which
  is frozen; moving the register to the valid input (trial A13) moved the
  miss to the parser's state (runs/2026-12-22_closure.rst, section 6).
- Array hold misses by 8.6 ps at SS and 13.6 ps at FF, all into scan
  inputs of the top's registers. The ECO stage, which repairs hold on the
  routed database, was not kept for A12: its incremental route left 107
  violations that neither a reroute of the nets in them nor a full
  reroute cleared.
- In shift, the register block's read data miss output hold against the
  forwarded `clk_reg_out` by 105.4 ps at SS (484.0 ps in A11).
- Skew through the hierarchy is 143.5 ps at SS against 100 ps, and each
  tile's spread inside the array 92.2 to 93.1 ps at SS against 80 ps
  (79.9 ps for the tile alone) (`make check-skew`).
- Flat timing across the hierarchy shows the same misses as sign-off
  (`make check-flat-timing`).
- Clock slew at TT is 71.2 ps on 12 of 8,463 clock pins against 60 ps,
  at the result FIFO's pointer registers. The ECO stage moves such leaf
  buffers to their registers, and was not kept for A12.
- The ECO stage on the array: its incremental route left 107 violations
  near its new cells, unchanged by rerouting, so the stage keeps the
  routed database. The cause in the new cells' placement was not found.
- The benchmark margin is under 1% and depends on the random draw (the
  model gives 29,212 to 29,975 over three draws;
  runs/2026-12-20_throughput.rst).

Sign-off limits stand as locked; no row of signoff/pending asks for a
different limit.

## Mutant survivors

The tile's sign-off run on T9 caught 30 of 30 mutants over all modules
and 18 of 20 in control logic (100% and 90%). The array's mutant check,
which draws its mutants from the RTL as it stands (the same draw in CI at
commit cef1f6c and in A12's sign-off run at 88ccf1d), caught 28 of 30 and
19 of 20 (93.3% and 95%). The survivors are:

| Level | Place | Mutant |
|---|---|---|
| tile | rtl/tile/mac_lane.sv:218 | `rst \|\| start` stuck at 0 in the logic of `multiply_valid` (lanes 1/3 of quads 2 and 1) |
| array | rtl/top/reg_block.sv:109 | `port_rst` stuck at 0 as the condition that clears `write_pending` |
| array | rtl/top/mac_array.sv:122 | `stream_work` stuck at 1 in the logic of `stream_enable_q` |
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
- `mac_array.sv:122`: the stream clock gate stays open at all times. Idle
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
