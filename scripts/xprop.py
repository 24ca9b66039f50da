#!/usr/bin/env python3
# ============================================================================
# xprop.py  Four-state reset simulation of the array netlist
# ============================================================================

import argparse
import os
import shutil
import sys

from netlist_models import read_netlists, run, simulation_sources, stop

RUN_SECONDS = 900

parser = argparse.ArgumentParser()
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

for tool in ["iverilog", "vvp", "yosys"]:
    if shutil.which(tool) is None:
        stop(f"{tool} is not installed")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Icarus does not parse the RTL, so the netlists are simulated, with every
# flop unknown at time zero.
texts = read_netlists({"mac_array": arguments.top_netlist, "mac_tile": arguments.tile_netlist})
sources = simulation_sources(texts, arguments.work)
binary = os.path.join(arguments.work, "xprop_tb.vvp")
run(["iverilog", "-g2012", "-s", "xprop_tb", "-o", binary, "tb/xprop_tb.v", *sources],
    os.path.join(arguments.work, "build.log"))

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
log = os.path.join(arguments.work, "run.log")
run(["vvp", "-n", binary], log, RUN_SECONDS)
with open(log) as handle:
    lines = handle.read().splitlines()
for line in lines:
    if line.startswith(("PASS", "FAIL", "window", "read", "end")):
        print(line)
if "PASS xprop" not in lines or any(line.startswith("FAIL") for line in lines):
    sys.exit(1)
