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

# Repairs slew and load. The functional mode holds scan_en at 0, and the
# timer then leaves the slews of the enable tree at their default, so repair
# would pass its nets by, though sign-off holds them to the slew limit. The
# case is lifted while the limits are repaired.
proc repair_limits {slew_margin} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
