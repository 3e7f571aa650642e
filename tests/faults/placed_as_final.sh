#!/bin/sh
# =============================================================================
# placed_as_final.sh: deliberate test bug, placed database as the routed one
# =============================================================================
# The final database of the build is replaced by the placed one, which has no
# clock tree. It is removed first, so that a file linked to another build
# stays as it is.
set -e

test -f build/pnr/3_place.odb
rm -f build/pnr/6_final.odb
cp build/pnr/3_place.odb build/pnr/6_final.odb
