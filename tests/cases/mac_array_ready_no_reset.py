#!/usr/bin/env python3
# ============================================================================
# mac_array_ready_no_reset.py  Array netlist with s_axis_tready never reset
# ============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# The ready flop's data input is tied to its own output, which removes its
# reset term and leaves it unknown from power-up.
flop = re.compile(r"^([ \t]*\w+[ \t]+\\u_stream_in\.s_axis_tready\S*[ \t]*\()(.*?)(\);)", re.M | re.S)
matches = list(flop.finditer(text))
if len(matches) != 1:
    sys.exit(f"{len(matches)} s_axis_tready flops in {source}, expected 1")
match = matches[0]
output_net = re.search(r"\.QN\(([^()]*)\)", match.group(2)).group(1)
pins = re.sub(r"\.D\([^()]*\)", f".D({output_net})", match.group(2))

with open(target, "w") as handle:
    handle.write(text[:match.start(2)] + pins + text[match.end(2):])
print(f"s_axis_tready flop D tied to its own QN ({output_net.strip()})")
