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

The design is not signed off. Both levels are routed to GDS and have had
whole sign-off runs from `make signoff-tile` and `make signoff-top`. The
tile (run T8) is signed off: SIGNOFF PASS (28 checks pass, 6 do not apply),
with setup met by 0.44 ps at SS. The array (run A9, on T8's views) routes
without a violation. Its whole run ends SIGNOFF FAIL: 26 checks pass (DRC,
LVS traced, levels, IR drop, gate-level simulation and mutants among them),
slack, clocks and electrical are open under pending rows, and the record
check failed because runs/signoff.csv held no figures of the array; they
were recorded from A9 afterwards (`--record` on the checks that give them).
It misses setup by 70 ps at SS on 59 endpoints (the tiles' status into the
stream enable register, the result bus stage gate of pair 3, the parser's
beat path), hold by up to 51 ps in the functional mode and 257 ps in the
shift mode, and its own registers' clock spread is far over the limit. Every
miss stands in signoff/pending with its figure.

![Routed tile](doc/figures/mac_tile_route.png)

The picture shows the routed tile (run T8): the six SRAMs along the north
edge in three pairs, the lanes below the weight SRAMs, the window under the
activation pair, and the result path along the south edge, where every pin
faces the spine. The routed array is in doc/figures/mac_array_route.png:
eight tiles, the south row mirrored, and the top's logic and wiring in the
spine. Global-routing congestion maps of both levels
(doc/figures/mac_tile_congestion.png, mac_array_congestion.png; the
tiles count as full at the top, which may use only M7 over them) and
static VDD drop maps (doc/figures/mac_tile_ir_vdd.png, mac_array_ir_vdd.png,
drawn by scripts/ir_map.py from the sign-off runs' pin voltages; the tiles'
own cells are grey at the top) sit beside them.

## Targets and results

The table lists each target of the specification against the latest
measured figure, with the run and the commit that produced it. Tile figures
come from the whole sign-off run on run T8 (commit a959daf), array figures
from the whole sign-off run on run A9 (commit c2c72ff, on T8's views), and
the project's own checks ran on the final data of both runs with
`make own-checks`, unless the row says otherwise.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Benchmark layer | at most 30,000 cycles | 29,880 `layer_cycles` (load 1,885, job 31,765) | sign-off bench, T8 and A9 runs | met, under 1% margin |
| Function | every partial sum right | 12 of 12 bench runs pass at both levels | sign-off bench, T8 and A9 runs | met |
| Coverage | 90% lines and branches | tile 98.8% / 98.6%, array 97.9% / 96.7% | sign-off coverage, T8 and A9 runs | met |
| Mutants | 85% overall, 70% control | tile 100% and 90%, array 96.7% and 90% | sign-off mutants, T8 and A9 | met |
| Gate-level simulation | bench passes on netlists | every run passes on the synthesized and the routed netlists of both levels from random starts and from all ones, MBIST included | sign-off gatesim, T8 and A9 | met |
| Tile cells | 52,000 ceiling (26,000 planned) | 48,422 synthesized, 56,126 routed | T8 | synthesized under ceiling |
| Top cells | 30,000 ceiling (15,000 planned) | 23,207 synthesized, 34,135 routed | A9 | synthesized under ceiling |
| Tile outline | 2:1 at 54% | 199.26 x 99.63 um at 53.9% | `make check-floorplan` | met |
| Tile setup and hold, all modes and corners | no violation | setup +0.44 ps at SS (`result_credit` to `u_packer.segment_vector[15]`), hold +6.1 ps at FF | tile sign-off, T8 | met, no margin |
| Top setup and hold | no violation | setup -70.1 ps at SS on 59 endpoints (`gen_tile[7]` `act_credit` to `stream_enable_q`); hold -50.6 ps at SS (register-domain reset into `s_axil_rdata`) and -24.1 ps at FF on 452 endpoints (tile results into the result bus) in the functional mode, -256.6 ps at SS in shift (register domain into core scan inputs), `clk_reg_out` output hold -265.0 ps in shift | array sign-off, A9 | open |
| Skew in a tile | 80 ps | alone 66.4 ps at SS, 52.1 ps at TT, 45.9 ps at FF; inside the array 78.2 to 79.5 ps at SS | `check-skew`, T8 in A9 | met, inside the array with under 2 ps to spare |
| Skew through the hierarchy | 100 ps | 464.7 ps at SS, 351.9 ps at TT, 292.2 ps at FF | `check-skew`, A9 | open |
| Slew, capacitance, fanout | Liberty limits | tile: worst slew 0.3061 ns at FF against 0.32 ns, none over; array: slew over 0.32 ns at SS on 28 pins, worst 0.3898 ns at the input of the output buffer `output98419` | sign-off electrical, T8 and A9 | tile met, array open |
| Clock slew and port skew | 60 ps at TT; port registers within 50 ps of the mean | tile met (58.9 ps, port skew 22.8 ps); array: clock slew 134.9 ps at TT on 55 of 8,407 register clock pins, port skew 135.2 ps at SS (`u_test_control.bist_fail_map[40]` at 599.7 ps against a mean of 734.9 ps) | sign-off clocks, T8 and A9 | tile met, array open |
| SLVT share | at most 25% of cells | tile 6.7% (3,767 of 56,126 cells), array 5.3% (1,811 of 34,135) | `check-vt`, T8 and A9 | met |
| Static IR drop, tile | 0.4% | 0.294% VDD, 0.316% VSS on the workload (an estimate) | tile sign-off, T8 | met |
| Static IR drop, array | 2.0% | 1.344% VDD, 1.354% VSS on the workload (an estimate) | array sign-off, A9 | met |
| Tile power on the workload | | 40.76 mW at TT (an estimate) | tile sign-off, T8 | recorded |
| Array power on the workload | | 335.8 mW at TT, each tile counted with its own 40.76 mW (an estimate) | array sign-off, A9 | recorded |
| Idle power | at most 14% of full load | 5.44 mW idle against 205.9 mW at full load of standard cells, 2.64% | `check-idle-power`, T8 and A9 | met |
| Scan | two chains a tile, 16 at the top, shift simulated | tile 2 x 2,980 flops; array 16 chains of 3,497 to 3,506 flops, 56,087 flops, shift passes on both final netlists | `check-scan-tile`, `check-scan-top`, T8 and A9 | met |
| Four-state reset | no control output unknown after reset | AXI4-Lite readies, valids and `irq` unknown for 3 cycles after power-up reset | `make check-xprop` | open |
| MBIST | all 48 SRAMs | passes in RTL simulation and on the final netlists | bench, sign-off gatesim | met |
| DRC, LVS, routing | clean | tile: no router violation, DRC clean, LVS traced clean; array: no router violation, DRC clean on the 420 of the die's 2,100 windows that sign-off draws, LVS traced clean | sign-off, T8 and A9 | met |

Every figure that rests on the SRAMs' typical-only timing view is an
estimate. That covers every timing and power figure above.

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model
(model/), the RTL of both levels, frozen at a507a35 (specification section
11.3) with one later change that a report called for (the registered stream
gate enable, fb81852, specification 2.3 and 11.3), the self-checking
testbench with twelve runs and coverage in CI, constraints for the
functional, shift and memory-BIST modes, the Tcl flow from synthesis to GDS
and timing views, both levels routed to GDS with whole sign-off runs, and
the project's own checks for scan shift, four-state reset, flat timing,
skew, Vt mix and idle power, each with the bad case that it rejects. The
tile is signed off (T8, SIGNOFF PASS). The array's global and detailed
routing, its LVS trace, IR drop, scan shift on final data and the tile
skew inside it are met.

Open, with a row in signoff/pending each:

- Array setup misses by 70.1 ps at SS on 59 endpoints. On A9's global-route
  database (read with placement parasitics) the causes are plain: the
  stream enable register and the test controller's registers are clocked
  about 250 ps before the register that the port budgets count from, so a stream
  input or a tile output reaching them has that much less time; the result
  bus stage gate of pair 3 is clocked about 300 ps ahead of its registers,
  and its enable crosses the spine through some 600 ps of wire buffers; a
  tile's `mbist_done` leaves the tile 654 ps after the clock reaches the
  tile's pin.
- Array hold misses by 50.6 ps at SS and 24.1 ps at FF in the functional
  mode: tile results into the result bus at FF (452 endpoints), and the
  register domain's reset into its read data at SS. The flow repairs hold
  at the top with no margin, and routing took these paths below zero.
- In the shift mode, hold from the register domain into core scan inputs
  misses by 256.6 ps at SS. The repair with one corner a session (commit
  c2c72ff) times the functional clocks with the test inputs free, not the
  shift mode's clock path to the register domain, so it did not see these
  links. A trial repair under the shift constraints mended them but put
  delay cells on a stream input's functional path (setup -390.7 ps), so the
  flow was not changed (runs/2026-12-21_stream_gate_and_tile_signoff.rst,
  section 7). `clk_reg_out` misses output hold in shift by 265.0 ps.
- The array's own clock spreads over 464.7 ps at SS through the hierarchy,
  55 register clock pins exceed the 60 ps clock slew at TT (up to 134.9 ps),
  and six port registers are up to 135.2 ps from the mean.
- 28 pins exceed the slew limit at SS by up to 70 ps.
- The array's whole run on A9 failed its record check, since
  runs/signoff.csv held no figures of the array. They were then recorded
  from A9 by a run of the checks that give them with `--record`; a whole
  run that judges them against the record is still to come.
- After a power-up reset of both domains the register port's readies, valids
  and `irq` are unknown for three cycles, because the divider is held while
  both resets are asserted.
- A group whose words for one weight SRAM hold fewer than four row ends
  hangs the tile's load (a host obligation, listed in the design review).
- The benchmark margin is under 1% and depends on the random draw (the
  model gives 29,212 to 29,975 over three draws; runs/2026-12-20_throughput.rst).
- The tile's setup margin is 0.44 ps at SS, on the `result_credit` path
  through a chain of 15 OR gates (runs/2026-12-21_stream_gate_and_tile_signoff.rst);
  a change of the views or of the flow can open it again. The tile's skew
  inside the array is within 2 ps of its limit.
- The flow has no ECO stage on the routed database yet: a trial on T7
  stopped in its incremental detailed route on DRT-1231.
- Two points where the documents and the RTL differ were found while
  working through the mutant survivors and are not yet settled: Interface
  7.1 says the top's core logic takes its reset values at edge 4, while the
  gated stream logic of an idle array takes them at edge 5; and in the
  `groups` run the scheduler planned a group onto a tile that still had
  work left from the previous job, where specification 4.2 would count that
  work and choose another tile, because its remaining-work figures stop
  with the stream clock.

Sign-off limits stand as locked; no row of signoff/pending asks for a
different limit.

The project's own checks run from `make signoff` after the sign-off command
and print one line each: scan shift (`check-scan-tile`, `check-scan-top`),
four-state reset (`check-xprop`), flat timing across the hierarchy
(`check-flat-timing`), skew in a tile and through the hierarchy
(`check-skew`), Vt mix (`check-vt`), idle power (`check-idle-power`) and the
floorplan checks, each beside its `-bad` target, which passes only when its
check rejects the bad input. In this round `make own-checks` ran every check
and every bad case on the final data of T8 and A9: every bad case was
rejected, and four-state reset, flat timing and the array's skew failed,
as the open items above say.

## Mutant survivors

The tile's sign-off run (0529a43) caught 30 of 30 mutants over all modules
and 18 of 20 in control logic; its two survivors are one mutant in two
lanes. The survivors of both runs are:

| Level | Place | Mutant |
|---|---|---|
| tile | rtl/tile/mac_lane.sv:217 | `rst \|\| start` stuck at 0 in the logic of `multiply_valid` (lanes 1/3 of quads 2 and 1) |
| array | rtl/top/mac_array.sv:122 | `stream_work` stuck at 1 in the logic of `stream_enable_q` |
| array | rtl/tile/lane_quad.sv:72 | tile 3 slot 0 lane 0 start address bit 3 stuck at 0 |
| array | rtl/tile/mbist_controller.sv:58 | tile 5 `phase` stuck at 1 |

Each survivor was worked through against the RTL and the bench, with the
mutant applied by hand to a copy of the RTL:

- `mac_lane.sv:217`: the two versions differ only after an edge where
  reset or start is high while `select_valid` is 1 and the next edge has
  both low. A tile reset lasts at least five edges, and start rises only
  while every lane is stalled, so the array never shows the difference.
  At the tile's own ports a group descriptor sent while the lanes consume
  would show it, which the top never does.
- `mac_array.sv:122`: the stream clock gate stays open at all times. Idle
  stream logic holds its state on an open edge, since its registered enable
  already keeps the gate open for one edge after the work ends (design
  review row 26). With the gate held open all twelve bench runs pass with
  unchanged figures, so no check at the pins can name this mutant; only
  idle power would show it, and that is not a bench figure. The survivor
  stays. (Before the registered enable, the survivor in this place was
  `reg_logic_rst_n` stuck at 0 in the logic of `reset_active`, the gate
  open through a register reset; the `reg_reset` run reads JOBS_DONE,
  LAYER_CYCLES and LOAD_CYCLES after a register reset with the array idle,
  which catches the opposite fault.)
- `lane_quad.sv:72`: the slot's start address is written with 0 by every
  job's first descriptor, one edge before start rises, so the stuck bit
  shows only with `mbist_en` raised during a load or a fifth group in a
  tile, neither of which the interface allows.
- `mbist_controller.sv:58`: with the phase stuck, the reads of March
  elements 1 to 4 are skipped and tile 5 finishes 1,024 cycles early, but
  `mbist_done` waits for all tiles and a fault-free SRAM model never fails
  a compare. A stuck-at fault in the SRAM model would show it. The bench has
  no fault hook in that model yet, so it never shows the memory test
  catching a fault.

## Test command

    make ci

This runs sign-off's lock, design, bench, mutants and coverage checks at both levels,
the tile flow through placement and its timing views, the top's synthesis,
the early sign-off of both levels and the floorplan checks, side by side.
`tb/run.sh` runs the bench alone. `make signoff` builds both levels to GDS
from a clean checkout, runs the sign-off command on the tile and then on the
array, and then the project's own checks; it takes hours and runs outside CI.
`SIGNOFF_JOBS` (default 4) sets the jobs of each sign-off run; the array's
DRC, in 420 windows, wants 12 or more. `make maps-tile` and `make maps-top`
draw the congestion and IR drop maps once a level's sign-off run has ended.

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
| tests/cases/ | generated benchmark and virus stimulus, flow check cases |
| constraints/ | SDC by level and mode |
| flow/ | Tcl flow library and each level's setup, floorplan, grid and clock files |
| scripts/ | the project's own checks: floorplan, scan shift, four-state reset, flat timing, skew, Vt mix, idle power |
| signoff/ | sign-off configurations, locked limits, open items (pending) |
| mk/ | make fragments of the project's own checks |
| doc/ | specification, interface, integration notes, design review |
| runs/ | run table and run records |
