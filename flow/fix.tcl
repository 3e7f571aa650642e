# =============================================================================
# fix.tcl: scripted fixes on the routed, filled database
# =============================================================================

set input_db 6_final
set ::clock_tree_built 1
source flow/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
source flow/lib/finish.tcl
run_hook fix

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# FLOW_PARASITICS names sign-off's parasitics folder (SS.spef and FF.spef).
# Without it the routed design is extracted here.
if {[info exists ::env(FLOW_PARASITICS)]} {
  foreach {corner file} {ss SS.spef ff FF.spef} {
    read_spef -corner $corner $::env(FLOW_PARASITICS)/$file
  }
} else {
  read_extracted $build/7_fix_start
}
puts [format "eco: before, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

set masters [cell_masters]
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Fixes
# -----------------------------------------------------------------------------

# SRAM clocks that drifted from the offset
retune_sram_clocks 10.0

# slew and load limits, with a little in hand
repair_limits 5

if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap
}
set hold_margin 2
if {[sta::worst_slack -min] < $hold_margin} {
  repair_timing -hold -skip_pin_swap -hold_margin $hold_margin
}

# -----------------------------------------------------------------------------
# Placement and routing of the changes
# -----------------------------------------------------------------------------

route_changes $masters $build/7_fix_drc.rpt
place_fillers
check_placement

# -----------------------------------------------------------------------------
# Views, GDS and timing
# -----------------------------------------------------------------------------

write_db      $build/7_fix.odb
write_def     $build/7_fix.def
write_verilog $build/7_fix.v
write_merged_gds $build/7_fix
report_extracted_timing $build/7_fix
