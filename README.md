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
whole sign-off runs. The tile (run T7) passes 24 checks and misses setup
by 2.1 ps on two input paths and the FF slew limit by 1.9 ps on eight pins.
The array (run A7) routes without a violation on the tile's views. Its
whole run judged every check but DRC, levels, goals and record before it
had to be stopped in the DRC check. The enables of its cloned stream clock
gates miss setup by about 400 ps, hold into the register domain misses by
up to 278 ps, and its own registers' clock spread is far over the limit.
Every miss stands in signoff/pending with its figure.

![Routed tile](doc/figures/mac_tile_route.png)

The picture shows the routed tile (run T7): the six SRAMs along the north
edge in three pairs, the lanes below the weight SRAMs, the window under the
activation pair, and the result path along the south edge, where every pin
faces the spine. The routed array is in doc/figures/mac_array_route.png:
eight tiles, the south row mirrored, and the top's logic and wiring in the
spine.

## Targets and results

The table lists each target of the specification against the latest
measured figure, with the run and the commit that produced it. Tile figures
come from the whole sign-off run on run T7 (flow b2a6dc5, bench c3a2c2d),
array figures from the whole sign-off run on run A7 (flow 370bcbf), and the
project's own checks ran on the final data of both runs, unless the row
says otherwise.

| Target | Limit | Measured | Run, commit | Status |
|---|---|---|---|---|
| Benchmark layer | at most 30,000 cycles | 29,880 `layer_cycles` (load 1,885, job 31,765) | sign-off bench, c3a2c2d | met, under 1% margin |
| Function | every partial sum right | 12 of 12 bench runs pass at both levels | sign-off bench, c3a2c2d | met |
| Coverage | 90% lines and branches | tile 98.8% / 98.6%, array 97.7% / 96.5% | sign-off coverage, T7 and A7 runs | met |
| Mutants | 85% overall, 70% control | tile 100% and 90% | tile sign-off, T7 | met |
| Gate-level simulation | bench passes on netlists | every run passes on the synthesized and the routed netlists of both levels from random starts and from all ones, MBIST included | sign-off gatesim, T7 and A7 | met |
| Tile cells | 52,000 ceiling (26,000 planned) | 48,422 synthesized, 56,126 routed | T7 | under ceiling |
| Top cells | 30,000 ceiling (15,000 planned) | 23,157 synthesized, 34,230 routed | A7 | synthesized under ceiling |
| Tile outline | 2:1 at 54% | 199.26 x 99.63 um at 53.9% | `make check-floorplan` | met |
| Tile setup and hold, all modes and corners | no violation | setup -2.1 ps at SS on two paths from `result_credit`, hold +0.6 ps at FF | tile sign-off, T7 | open |
| Top setup and hold | no violation | setup -404.3 ps at SS (stream gate enables, 73 endpoints); hold -277.8 ps at SS and -138.0 ps at FF into the register domain, -281.5 ps in shift | array sign-off, A7 | open |
| Skew in a tile | 80 ps | alone 65.8 ps at SS, 51.2 ps at TT, 45.3 ps at FF; inside the array 75.7 to 76.9 ps at SS | `check-skew`, T7 in A7 | met |
| Skew through the hierarchy | 100 ps | 564.2 ps at SS, 414.1 ps at TT, 356.4 ps at FF | `check-skew`, A7 | open |
| Slew, capacitance, fanout | Liberty limits | tile: 8 pins at 0.3219 ns against 0.32 ns at FF; array: the cloned gates' SE pins at up to 1.048 ns | sign-off electrical, T7 and A7 | open |
| Clock slew and port skew | 60 ps at TT; port registers within 50 ps of the mean | tile met (56.6 ps, port skew 22.5 ps); array 218 ps on 70 clock pins, port skew 71.2 ps at SS | sign-off clocks, T7 and A7 | tile met, array open |
| SLVT share | at most 25% of cells | tile 6.7%, array 5.4% | `check-vt`, T7 and A7 | met |
| Static IR drop, tile | 0.4% | 0.291% VDD, 0.312% VSS on the workload (an estimate) | tile sign-off, T7 | met |
| Static IR drop, array | 2.0% | 1.38% VDD, 1.35% VSS on the workload (an estimate) | array sign-off, A7 | met |
| Tile power on the workload | | 40.8 mW at TT, 16.9 mW of it SRAMs (an estimate) | tile sign-off, T7 | recorded |
| Idle power | at most 14% of full load | 5.72 mW idle against 205.9 mW at full load of standard cells, 2.78% | `check-idle-power`, T7 and A7 | met |
| Scan | two chains a tile, 16 at the top, shift simulated | tile 2 x 2,980 flops; array 16 chains of 3,497 to 3,506 flops, 56,087 flops, shift passes on both final netlists | `check-scan-tile`, `check-scan-top` | met |
| Four-state reset | no control output unknown after reset | AXI4-Lite readies, valids and `irq` unknown for 3 cycles after power-up reset | `make check-xprop` | open |
| MBIST | all 48 SRAMs | passes in RTL simulation and on the final netlists | bench, sign-off gatesim | met |
| DRC, LVS, routing | clean | tile: no router violation, DRC clean, LVS traced clean; array: no router violation, LVS traced clean, DRC not judged (its run was stopped in the DRC check) | sign-off, T7 and A7 | tile met, array open |

Every figure that rests on the SRAMs' typical-only timing view is an
estimate. That covers every timing and power figure above.

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model
(model/), the RTL of both levels, frozen at a507a35 (specification section
11.3), the self-checking testbench with twelve runs and coverage in CI,
constraints for the functional, shift and memory-BIST modes, the Tcl flow
from synthesis to GDS and timing views, both levels routed to GDS with
whole sign-off runs, and the project's own checks for scan shift,
four-state reset, flat timing, skew, Vt mix and idle power, each with the
bad case that it rejects. The tile's static IR drop, its `mbist_en` input
buffer, its skew inside the array, the array's global routing, its IR drop,
idle power and scan shift on final data are met.

Open, with a row in signoff/pending each:

- The enables of the four cloned stream clock gates miss setup by 404 ps at
  SS (design review row 26). The enable is the OR of busy flags from both
  ends of the spine, and the gates are clocked about 350 ps ahead of their
  registers. An early launch of the enables' registers was tried and made
  things worse (runs/2026-12-21_grid_and_array_clock.rst).
- Hold into and out of the register domain misses by up to 278 ps at SS and
  138 ps at FF, and a shift link from the register domain by 282 ps. The
  flow no longer repairs hold on these paths, because with both corners in
  one session it saw up to 670 ps of false hold there (design review row
  27). The register domain also arrives about 200 ps after the core
  registers, since repair buffered the divider's output after the domain
  was aligned.
- The array's own clock spreads over 564 ps at SS through the hierarchy,
  70 register clock pins exceed the 60 ps clock slew at TT, and four port
  registers are up to 71 ps from the mean.
- The cloned stream gates' SE pins see up to 1.05 ns of slew, because the
  clones join the scan enable net after its buffer tree was built.
- The tile misses setup by 2.1 ps on two paths from `result_credit` through
  a chain of 15 OR gates, and eight pins exceed the FF slew limit by 1.9 ps.
  A repair on the routed database reached -0.7 ps in a trial, but its
  incremental detailed route stopped on DRT-1231, so the flow has no ECO
  stage yet.
- After a power-up reset of both domains the register port's readies, valids
  and `irq` are unknown for three cycles, because the divider is held while
  both resets are asserted.
- A group whose words for one weight SRAM hold fewer than four row ends
  hangs the tile's load (a host obligation, listed in the design review).
- The benchmark margin is under 1% and depends on the random draw (the
  model gives 29,212 to 29,975 over three draws; runs/2026-12-20_throughput.rst).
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
floorplan checks, each beside its `-bad` target. In this round the bad cases
of scan shift and Vt mix were run again on the final data and failed as
they must; those of flat timing, skew, idle power and four-state reset were
last run on development data.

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
