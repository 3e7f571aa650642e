# =============================================================================
# common.tcl: helpers shared by the flow stages
# =============================================================================

proc dbu {microns} {
  set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {round($microns * $per_micron)}]
}

proc microns {dbu} {
  set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($dbu) / $per_micron}]
}

# Nearest point of a grid, in microns, counted from an origin.
proc snap {value grid {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

proc run_hook {stage} {
  set hook tools/hooks/$stage.tcl
  if {[file exists $hook]} {
    uplevel #0 [list source $hook]
  }
}

# The one macro whose instance path holds the given name (u_rqf0/u_ram,
# u_rqf0.u_ram or u_rqf0 alone), whatever the hierarchy separator.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $name matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] \
               [microns [$core xMax]] [microns [$core yMax]]]
}
