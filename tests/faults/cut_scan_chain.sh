#!/bin/sh
# =============================================================================
# cut_scan_chain.sh: deliberate test bug, first scan input tied low
# =============================================================================
# The routed netlist of the build is edited, so that one chain stops at the
# flop whose SI pin is tied low. sed writes a new file, and a file linked to
# another build stays as it is.
set -e

netlist=build/pnr/6_final.v
test -f $netlist

sed -i "0,/\.SI([^)]*)/s//.SI(1'b0)/" $netlist
grep -q "\.SI(1'b0)" $netlist
