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

The design is not signed off. The tile is routed to GDS and has had a whole
sign-off run, which failed on five checks. Two of them, gate-level
simulation and one shift-mode hold path, pass in later runs of those checks
after fixes to the assertions and the shift constraints; the other three (IR
drop, slew and a port buffer, and the record) stand in signoff/pending. The
array is placed and has a clock tree, but its global route stopped on
congestion at the west end, so its layout and timing checks could not run.

![Routed tile](doc/figures/mac_tile_route.png)

The picture shows the routed tile (run T6): the six SRAMs along the north
edge in three pairs, the lanes below the weight SRAMs, the window under the
activation pair, and the result path along the south edge, where every pin
faces the spine. The placed array is in doc/figures/mac_array_place.png: eight
tiles, the south row mirrored, and the top's logic in the spine.

## Targets and results

The table lists each target of the specification against the latest
measured figure, with the run and the commit that produced it. Tile figures
come from the sign-off run on run T6 (RTL a507a35, flow 8f82389, bench
0529a43) unless the row says otherwise.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Benchmark layer | at most 30,000 cycles | 29,880 `layer_cycles` (load 1,885, job 31,765) | sign-off bench, 0529a43 | met, under 1% margin |
| Function | every partial sum right | 12 of 12 bench runs pass at both levels | sign-off bench, 0529a43 | met |
| Coverage | 90% lines and branches | tile 98.8% / 98.5%, array 97.7% / 96.5% | sign-off coverage, 0529a43 | met |
| Mutants | 85% overall, 70% control | tile 100% and 90% | tile sign-off, 0529a43 | met |
| Gate-level simulation | bench passes on netlists | tile: all 12 runs pass on the synthesized and the routed netlist from three random starts and from all ones, MBIST included, once the RTL assertions wait for reset; the synthesized array passes too, and it has no final netlist | `--only gatesim` at both levels, 020aa76 | tile met, array open |
| Tile cells | 52,000 ceiling (26,000 planned) | 48,527 synthesized, 57,259 routed | T6 | under ceiling |
| Top cells | 30,000 ceiling (15,000 planned) | 23,157 synthesized, 36,322 after the clock stage | A5, a507a35 | over ceiling after hold repair |
| Tile outline | 2:1 at 54% | 199.26 x 99.63 um at 53.9% | `make check-floorplan` | met |
| Tile setup and hold, all modes and corners | no violation | setup +5.3 ps (SS), hold +5.2 ps (FF); the whole run's one shift-mode miss (-33.5 ps at `mbist_en`) went once the shift constraints hold `mbist_en` at 0 as the mode table says | tile sign-off, then `--only slack` on the same database | met |
| Top setup and hold | no violation | setup -389 ps, hold -650 ps at the clock stage | A5 | open |
| Skew in a tile | 80 ps | alone 62.3 ps at SS, 51.8 ps at TT, 47.1 ps at FF; 112 to 117 ps at SS inside the array on development data (T5 tile) | `check-skew` tile sessions, T6 | met alone, open in place |
| Skew through the hierarchy | 100 ps | not measured: no routed array; the array's own registers spread over 550 ps at its clock stage | A5 | open |
| Slew, capacitance, fanout | Liberty limits | 8 pins at 0.3244 ns against 0.32 ns at FF; mbist_en without input buffer | tile sign-off | open |
| SLVT share | at most 25% of cells | tile 5.4%, array 5.2% (after the clock stage) | `check_vt`, T6, A5 | met |
| Static IR drop, tile | 0.4% at virus power | 0.494% VDD, 0.437% VSS on the workload (an estimate) | tile sign-off | open |
| Static IR drop, array | 2.0% at virus power | not run | | open |
| Tile power on the workload | | 41.5 mW at TT, 16.9 mW of it SRAMs (an estimate) | tile sign-off | recorded |
| Idle power | at most 14% of full load | not measured: needs the final array | | open |
| Scan | two chains a tile, 16 at the top, shift simulated | tile 2 x 2,980 flops, shift passes on the routed tile; array passes on the placed array with the T5 tile | `make check-scan-tile`, 0529a43 | tile met, array open |
| Four-state reset | no control output unknown after reset | AXI4-Lite readies, valids and `irq` unknown for 3 cycles after power-up reset | `make check-xprop` | open |
| MBIST | all 48 SRAMs | passes in RTL simulation and on the tile's routed netlist inside the array bench | bench, `--only gatesim` | met for the tile netlist |
| DRC, LVS, routing | clean | tile: no router violation, DRC clean on 40 of 200 windows, LVS traced clean | tile sign-off | tile met |

Every figure that rests on the SRAMs' typical-only timing view is an
estimate. That covers every timing and power figure above.

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model
(model/), the RTL of both levels, frozen at a507a35 (specification section
11.3), the self-checking testbench with twelve runs and coverage in CI,
constraints for the functional, shift and memory-BIST modes, the Tcl flow
from synthesis to GDS and timing views, the tile to GDS with its sign-off
run, the top through its clock stage, and the project's own checks for scan
shift, four-state reset, flat timing, skew, Vt mix and idle power, each with
the bad case that it rejects.

Open, with a row in signoff/pending each:

- The array's global route overflows at the west end, where the stream-in,
  parser, scheduler and register logic are seeded (runs/2026-12-21_top_route.rst).
- The array's own clock tree: the root net reaches the trunk 565 ps after the
  pin, the stream gates are clocked about 600 ps ahead of their enables'
  registers (setup -389 ps after repair), and hold repair leaves test-mode
  scan links at -650 ps and the array over its cell ceiling.
- The tile's `mbist_en` input has no input buffer, eight pins are 4 ps over
  the FF slew limit, and static IR is 0.49% against 0.4%. The flow now frees
  the held test inputs for `buffer_ports` and repairs with a 10% slew
  margin; both take effect when the tile is rebuilt.
- A tile's own skew grows inside the array (112 to 117 ps at SS with the
  T5 tile), because the H-tree's slew at the tile clock pin differs from the
  BUFx4 driver that the tile's constraints assume.
- After a power-up reset of both domains the register port's readies, valids
  and `irq` are unknown for three cycles, because the divider is held while
  both resets are asserted.
- A group whose words for one weight SRAM hold fewer than four row ends
  hangs the tile's load (a host obligation, listed in the design review).
- The benchmark margin is under 1% and depends on the random draw (the
  model gives 29,212 to 29,975 over three draws; runs/2026-12-20_throughput.rst).

After run T6 three changes were made for reasons that the runs gave: every
RTL assertion now waits for 8 cycles of reset (verification code only,
outside synthesis; gate-level simulation had stopped at them), the shift
constraints hold `mbist_en` at 0 as the mode table says, and the flow buffers
the held test inputs and repairs with a slew margin. The tile's database is
therefore older than its inputs, and the next `make` rebuilds both levels
from synthesis.

Sign-off limits stand as locked; no row of signoff/pending asks for a
different limit.

The project's own checks run from `make signoff` after the sign-off command
and print one line each: scan shift (`check-scan-tile`, `check-scan-top`),
four-state reset (`check-xprop`), flat timing across the hierarchy
(`check-flat-timing`), skew in a tile and through the hierarchy
(`check-skew`), Vt mix (`check-vt`), idle power (`check-idle-power`) and the
floorplan checks, each beside its `-bad` target. Flat timing, skew through
the hierarchy, the array's scan shift and idle power need the routed array
and have not run on final data.

## Mutant survivors

The tile's sign-off run (0529a43) caught 30 of 30 mutants over all modules
and 18 of 20 in control logic; its two survivors are one mutant in two
lanes. The survivors of both runs are:

| Level | Place | Mutant |
|---|---|---|
| tile | rtl/tile/mac_lane.sv:217 | `rst \|\| start` stuck at 0 in the logic of `multiply_valid` (lanes 1/3 of quads 2 and 1) |
| array | rtl/top/mac_array.sv:109 | `reg_logic_rst_n` stuck at 0 in the logic of `reset_active` |
| array | rtl/tile/lane_quad.sv:72 | tile 3 slot 0 lane 0 start address bit 3 stuck at 0 |
| array | rtl/tile/mbist_controller.sv:58 | tile 5 `phase` stuck at 1 |

The reset term looks redundant when the code is read: `select_valid`, which
feeds `multiply_valid`, is cleared by the same reset and start one cycle
earlier, and the accumulator behind it is cleared with them. No test
separates the two yet, so the survivor stays listed. The array's run passed
both bars with the three survivors above. The lane-quad start bit has shown
no effect at the pins in any bench run, and the BIST phase of tile 5 is not
reachable from the pins; the register-reset term of
`reset_active` needs a run that reads STATUS while only the register domain
is in reset.

## Test command

    make ci

This runs sign-off's lock, design, bench, mutants and coverage checks at both levels,
the tile flow through placement and its timing views, the top's synthesis,
the early sign-off of both levels and the floorplan checks, side by side.
`tb/run.sh` runs the bench alone. `make signoff` builds both levels to GDS
from a clean checkout, runs the sign-off command on the tile and then on the
array, and then the project's own checks; it takes hours and runs outside CI.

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
| doc/ | specification, interface, design review |
| runs/ | run table and run records |
