#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain of one level
# ============================================================================

import argparse
import math
import os
import re
import shutil
import sys

from netlist_models import read_netlists, run, simulation_sources, stop

SCAN_FLOP = re.compile(r"^[ \t]*SDFH\w*_ASAP7_75t_\w+[ \t]", re.M)
TILE_INSTANCE = re.compile(r"^[ \t]*mac_tile[ \t]", re.M)
RUN_SECONDS = 600

parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=["tile", "top"], required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--top-netlist")
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures += 1


# The balanced share of the stitcher: every chain takes ceil(N / C) of the
# level's own flops, except the last, which takes the rest.
def shares(count, chains):
    size = math.ceil(count / chains)
    return {size, count - (chains - 1) * size}


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
for tool in ["verilator", "yosys"]:
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")

netlists = {"mac_tile": arguments.tile_netlist}
if arguments.level == "top":
    if arguments.top_netlist is None:
        stop("the top needs --top-netlist")
    netlists["mac_array"] = arguments.top_netlist
texts = read_netlists(netlists)
work = arguments.work
sources = simulation_sources(texts, work)

# C++ optimization is turned off, because it doubles the build time and the
# shift runs in seconds without it.
binary_dir = os.path.join(work, "obj")
shutil.rmtree(binary_dir, ignore_errors=True)
command = ["verilator", "--binary", "--timing", "-j", "4", "--threads", "1",
           "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", "scan_shift_tb", "-Mdir", binary_dir, "-o", "scan_shift_tb",
           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
# The top verilates the tile once, as a block of its own, because with
# eight flat tiles Verilator runs for more than 20 minutes.
if arguments.level == "top":
    blocks = os.path.join(work, "blocks.vlt")
    with open(blocks, "w") as handle:
        handle.write('`verilator_config\nhier_block -module "mac_tile"\n')
    command += ["-DSCAN_TOP", "--hierarchical", blocks]
run(command + ["tb/scan_shift_tb.sv", *sources], os.path.join(work, "build.log"))

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
tile_flops = len(SCAN_FLOP.findall(texts["mac_tile"]))
if arguments.level == "tile":
    chains = 2
    level_flops = tile_flops
    tiles = 0
    expected = shares(tile_flops, 2)
else:
    chains = 16
    level_flops = len(SCAN_FLOP.findall(texts["mac_array"]))
    tiles = len(TILE_INSTANCE.findall(texts["mac_array"]))
    expected = {own + tile for own in shares(level_flops, chains) for tile in shares(tile_flops, 2)}
all_flops = level_flops + tiles * tile_flops

# The pattern is three times the longest expected chain, so a chain is
# measured up to one and a half times that length, and every length is
# confirmed by more bits than the chain holds.
cycles = 3 * max(expected) + 64
trace_file = os.path.join(work, "trace.txt")
run([os.path.join(binary_dir, "scan_shift_tb"), f"+cycles={cycles}", f"+trace={trace_file}"],
    os.path.join(work, "run.log"), RUN_SECONDS)

# ----------------------------------------------------------------------------
# Lengths and polarity
# ----------------------------------------------------------------------------
# A chain of length L with inversion p gives out[t + L] = in[t] ^ p for
# every t. The flops start unknown, so the first L outputs are ignored.
with open(trace_file) as handle:
    words = [line.split() for line in handle if line.strip()]
if len(words) != cycles:
    stop(f"trace holds {len(words)} of {cycles} cycles")
outputs = [int(word[0], 16) for word in words]
inputs = [int(word[1], 16) for word in words]

rows = []
for chain in range(chains):
    seen = [(word >> chain) & 1 for word in outputs]
    applied = [(word >> chain) & 1 for word in inputs]
    matches = []
    for length in range(1, (cycles - 1) // 2 + 1):
        for inversion in (0, 1):
            if all(seen[t] == applied[t - length] ^ inversion for t in range(length, cycles)):
                matches.append((length, inversion))
    rows.append(matches[0] if len(matches) == 1 else (0, None))

print(f"{'Chain':<7}{'Length':>7}  {'Polarity':<15}")
for chain, (length, inversion) in enumerate(rows):
    polarity = {0: "non-inverting", 1: "inverting", None: "no pattern"}[inversion]
    print(f"{chain:<7}{length:>7}  {polarity:<15}")

expected_text = " or ".join(map(str, sorted(expected)))
lost = [str(chain) for chain, (length, inversion) in enumerate(rows) if inversion is None]
verdict("patterns", not lost,
        f"every chain gives back its pattern" if not lost else
        f"pattern not seen within {(cycles - 1) // 2} cycles at scan_out[{', '.join(lost)}]")
wrong = [f"{chain} ({length})" for chain, (length, inversion) in enumerate(rows)
         if inversion is not None and length not in expected]
verdict("lengths", not wrong,
        f"every chain holds {expected_text} flops" if not wrong else
        f"expected {expected_text} flops, chain {', '.join(wrong)}")
total = sum(length for length, inversion in rows)
verdict("flops", total == all_flops,
        f"{total} scan flops in {chains} chains, {all_flops} in the netlist"
        + (f" ({level_flops} + {tiles} x {tile_flops})" if tiles else ""))

if failures:
    print(f"FAIL scan shift, {failures} failures")
    sys.exit(1)
print("PASS scan shift")
