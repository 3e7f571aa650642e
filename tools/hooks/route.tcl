# =============================================================================
# route.tcl: trunk nets held to M6 and M7 again
# =============================================================================

# OpenROAD has no layer range for single nets, so the trunk nets, found by
# their non-default rule, are given one here.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
set_net_routing -layers M6-M7 $trunk_nets
puts "hook: [llength $trunk_nets] trunk nets on M6 and M7"
