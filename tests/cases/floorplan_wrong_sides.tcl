# =============================================================================
# floorplan_wrong_sides.tcl: bad case for the floorplan check
# =============================================================================

# CPF0 turned so that its data pins face the die edge
set inst [find_macro u_cpf0]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation {*}$location
$inst setPlacementStatus FIRM

# a scan input moved to the west edge
place_pin -pin_name {scan_in[0]} -layer M4 -location {0 70} -force_to_die_boundary
