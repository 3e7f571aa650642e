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

# Pin table of a released layout (scripts/pin_table.tcl writes it): the die
# in microns and each pin's shapes in database units, as a dict with the key
# die and one key per port.
proc read_pin_table {file} {
  set table {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    switch [lindex $fields 0] {
      units {
        set units [lindex $fields 1]
      }
      die {
        lassign [lrange $fields 1 end] left bottom right top
        dict set table die [list [expr {($right - $left) / double($units)}] \
                                 [expr {($top - $bottom) / double($units)}]]
      }
      pin {
        dict lappend table [list port [lindex $fields 1]] [lrange $fields 2 end]
      }
      default {
        close $handle
        error "read_pin_table: unknown row '$line' in $file"
      }
    }
  }
  close $handle
  if {![dict exists $table die]} {
    error "read_pin_table: $file has no die"
  }
  if {$units != [[ord::get_db_tech] getDbUnitsPerMicron]} {
    error "read_pin_table: $file is in $units units a micron, the technology in [[ord::get_db_tech] getDbUnitsPerMicron]"
  }
  return $table
}

# Places every port's pins as the table gives them. A port that the table
# lacks, or a row for a port that the design lacks, is an error.
proc place_pin_table {table} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set key [list port [$bterm getName]]
    if {![dict exists $table $key]} {
      error "place_pin_table: no pin for [$bterm getName]"
    }
    foreach shape [dict get $table $key] {
      lassign $shape layer left bottom right top
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$tech findLayer $layer] $left $bottom $right $top
      $pin setPlacementStatus PLACED
    }
    set table [dict remove $table $key]
  }
  set left_over [lsearch -all -inline -index 0 [dict keys $table] port]
  if {[llength $left_over] > 0} {
    error "place_pin_table: [llength $left_over] pins name no port, such as [lindex $left_over 0 1]"
  }
  puts "place_pin_table: $ports signal ports placed as released"
}
