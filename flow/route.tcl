# =============================================================================
# route.tcl: global route, repair, detailed route
# =============================================================================

set input_db 4_cts
set ::clock_tree_built 1
source flow/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl
run_hook route

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# the platform's margin on every routing layer for pin access and vias
set_global_routing_layer_adjustment M2-M7 0.25

# Overflow stops the run here, before the long detailed route.
global_route -congestion_report_file $build/5_route_congestion.rpt

estimate_parasitics -global_routing
puts "route: at global route, before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_limits 10
repair_timing -setup -skip_pin_swap
set hold_margin 10
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/5_route_congestion_repaired.rpt

estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
puts [format "route: at global route, setup WNS %.1f ps, hold WNS %.1f ps" $setup_slack $hold_slack]

# Detailed routing is the longest step, so it starts only on a design that is
# close to closing: 2 % of the period on setup and a few ps on hold.
if {$setup_slack < -20.0 || $hold_slack < -5.0} {
  error "route: timing too far from met for detailed routing"
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's LEF states no antenna rules, so this finds nothing today.
check_antennas

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $build/5_route_drc.rpt -verbose 1
run_hook route_timing

# -----------------------------------------------------------------------------
# SRAM clocks on extracted wires
# -----------------------------------------------------------------------------

# The chains were sized on global routes, and extraction moves their clocks
# by up to 20 ps. Those more than 5 ps off the offset are sized again, and
# their nets routed anew.
read_extracted $build/5_route
set masters [cell_masters]
global_route -start_incremental
if {[retune_sram_clocks 5.0] > 0} {
  route_changes $masters $build/5_route_drc.rpt
} else {
  global_route -end_incremental
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db $build/5_route.odb
report_extracted_timing $build/5_route
