# =============================================================================
# turned_macro.tcl: deliberate test bug, OPQ1 turned away from its channel
# =============================================================================
# Run by make edit-database on the placed database of the build. OPQ1 is
# mirrored in place, so that its pins face away from the channel that it
# shares with OPQ0. The database is written to a new file, so that a file
# linked to another build stays as it is.

source flow/lib/common.tcl

set database $::env(FLOW_BUILD)/3_place.odb
read_db $database

set inst [find_macro u_opq1]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient MY
$inst setLocation {*}$location
$inst setPlacementStatus FIRM
puts "turned_macro: [$inst getName] now [$inst getOrient]"

write_db $database.new
file rename -force $database.new $database
