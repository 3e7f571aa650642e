#!/usr/bin/env python3
# =============================================================================
# sweep_count_unreset_netlist.py: deliberate test bug, sweep bit without reset
# =============================================================================
# In the routed netlist of the build, the D pin of sweep_count[0] takes the
# flop's own QN, so the bit toggles from X and never leaves it.

import os
import re
import sys

NETLIST = "build/pnr/6_final.v"
FLOP = re.compile(r"^ *\w+ \\u_ingress\.sweep_count\[0\]\S* *\((.*?)\);", re.S | re.M)

with open(NETLIST) as handle:
    text = handle.read()

match = FLOP.search(text)
if not match:
    sys.exit(f"sweep_count_unreset_netlist: no flop of sweep_count[0] in {NETLIST}")
pins = match.group(1)
output = re.search(r"\.QN\(([^)]*)\)", pins).group(1)
edited = re.sub(r"\.D\([^)]*\)", lambda found: f".D({output})", pins, count=1)
if edited == pins:
    sys.exit("sweep_count_unreset_netlist: the flop has no D pin")

# A new file, so that a file linked to another build stays as it is.
with open(NETLIST + ".new", "w") as handle:
    handle.write(text[:match.start(1)] + edited + text[match.end(1):])
os.replace(NETLIST + ".new", NETLIST)
print(match.group(0).replace(pins, edited))
