#!/usr/bin/env python3
# ============================================================================
# mac_tile_chain_skip.py  Tile netlist with one flop left out of its chain
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

flop = re.compile(r"^[ \t]*SDFH\w+[ \t]+(\S+)[ \t]*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
flops = []
for match in flop.finditer(text):
    pins = dict(pin.findall(match.group(2)))
    flops.append((match, pins))
driver = {pins["QN"].strip(): (match, pins) for match, pins in flops}

# The first flop whose scan input comes straight from another flop's output
# takes that flop's scan input instead, so the chain skips one flop.
for match, pins in flops:
    previous = driver.get(pins["SI"].strip())
    if previous is not None and previous[0] is not match:
        break
else:
    sys.exit(f"no flop in {source} is fed by another flop's QN")
skipped_match, skipped_pins = previous
block = re.sub(r"\.SI\([^()]*\)", f".SI({skipped_pins['SI']})", match.group(2))

with open(target, "w") as handle:
    handle.write(text[:match.start(2)] + block + text[match.end(2):])
print(f"{skipped_match.group(1)} left out of its chain")
