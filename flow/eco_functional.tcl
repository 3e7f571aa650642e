# =============================================================================
# eco_functional.tcl: functional ECO on the routed 1.0 database
# =============================================================================

set input_db 1_0_final
set ::clock_tree_built 1
source flow/setup.tcl
source flow/lib/common.tcl
source flow/lib/finish.tcl
source flow/eco_edits.tcl

set stop_at [expr {[info exists ::env(ECO_UNTIL)] ? $::env(ECO_UNTIL) : "final"}]
set log [open $build/7_eco_edits.txt w]

# -----------------------------------------------------------------------------
# Sign-off parasitics of 1.0
# -----------------------------------------------------------------------------

foreach {corner file} {ss SS.spef ff FF.spef} {
  read_spef -corner $corner $::env(ECO_PARASITICS)/$file
}
set before_setup [sta::worst_slack -max]
set before_hold  [sta::worst_slack -min]
puts $log [format "1.0 at sign-off parasitics: setup WNS %.1f ps, hold WNS %.1f ps" $before_setup $before_hold]

set masters [cell_masters]
set fillers [eco_save_fillers]
remove_fillers
global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist edits
# -----------------------------------------------------------------------------

set ::eco_dead_roots {}
set ::eco_registers {}
source $::env(ECO_PATCH)
set swept [eco_sweep]

puts $log "cells added      [llength $::eco_cells]"
puts $log "cells removed    $swept"
foreach removed $::eco_removed {
  puts $log "  removed [lindex $removed 0] ([lindex $removed 1])"
}
dict for {net slack} $::eco_taken {
  puts $log [format "  taken %-40s slack before %.1f ps" $net $slack]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Every 1.0 cell is locked while the new cells are legalized.
proc legalize_new_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::eco_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

eco_seed_locations
legalize_new_cells

foreach register $::eco_registers {
  lassign [eco_stitch $register QN] ahead distance
  puts $log "scan: [$register getName] stitched ahead of $ahead, $distance um away"
}

# -----------------------------------------------------------------------------
# Repair of the paths through changed nets
# -----------------------------------------------------------------------------

# Untouched nets keep the sign-off parasitics and changed ones are estimated,
# so only paths through the change can fail here. The 1.0 cells are held:
# new buffers and the sizes of new cells do the repair.
set frozen [get_cells [lmap inst [[ord::get_db_block] getInsts] {
  expr {[lsearch -exact $::eco_cells $inst] < 0 ? [$inst getName] : [continue]}
}]]
set_dont_touch $frozen
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 30
repair_timing -hold -skip_pin_swap -hold_margin 0
set_dont_use $slvt_cells
unset_dont_touch $frozen

foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $masters [$inst getName]] && [lsearch -exact $::eco_cells $inst] < 0} {
    lappend ::eco_cells $inst
  }
}
foreach inst $::eco_cells {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
legalize_new_cells
puts $log "cells added after repair [llength $::eco_cells]"

set displaced [eco_restore_fillers $fillers]
puts $log "fill cells displaced [llength $displaced]"
filler_placement -prefix ECO_FILL_ {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
                                   FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                                   FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

foreach name [dict keys $::eco_touched] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $log "nets routed again [dict size $::eco_touched]"
global_route -end_incremental

if {$stop_at eq "global_route"} {
  puts $log [format "global route: setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
  report_checks -path_delay max -through [get_nets [dict keys $::eco_taken]] -format full > $build/7_eco_gr.timing.rpt
  close $log
  write_db $build/7_eco_gr.odb
  exit
}

detailed_route -output_drc $build/7_eco_drc.rpt -verbose 1
close $log

# -----------------------------------------------------------------------------
# Views, GDS and timing
# -----------------------------------------------------------------------------

write_db      $build/7_eco.odb
write_def     $build/7_eco.def
write_verilog $build/7_eco.v
write_merged_gds $build/7_eco
report_extracted_timing $build/7_eco

# Every net that took a new load, with the worst setup slack through its
# driver before the change (sign-off parasitics) and after it (extracted).
# scripts/eco_loads.py judges the table.
set loads [open $build/7_eco_loads.txt w]
set short 0
dict for {name before} $::eco_taken {
  set net [[ord::get_db_block] findNet $name]
  set after [eco_driver_slack $net]
  if {$after < 0} {
    incr short
  }
  puts $loads [format "%-44s %8.1f %8.1f" $name $before $after]
}
puts $loads "nets [dict size $::eco_taken], short of time $short"
close $loads

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

exec env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=7_eco \
  openroad -gui -no_init -no_splash -exit scripts/eco_picture.tcl >@ stdout 2>@ stderr
