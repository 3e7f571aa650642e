# =============================================================================
# eco_edits.tcl: netlist edits of a functional ECO
# =============================================================================

set ::eco_touched {}
set ::eco_cells {}
set ::eco_taken {}
set ::eco_removed {}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_find_net {name} {
  set net [[eco_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the routed design"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [[eco_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the routed design"
  }
  return $inst
}

proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

# -----------------------------------------------------------------------------
# Net references of the patch
# -----------------------------------------------------------------------------

proc eco_driver_slack {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
    }
  }
  return 1e9
}

# The setup slack of every routed net that the patch may take, read before
# the first edit.
set ::eco_slack {}
proc eco_candidates {names} {
  foreach name $names {
    dict set ::eco_slack $name [eco_driver_slack [eco_find_net $name]]
  }
}

# A routed net is taken once per function. Where several carry it (a net and
# its buffered copies), the one with the most setup slack takes the load.
proc eco_pick {names} {
  set best ""
  set best_slack ""
  foreach name $names {
    set net [eco_find_net $name]
    set slack [dict get $::eco_slack $name]
    if {$best eq "" || $slack > $best_slack} {
      set best $net
      set best_slack $slack
    }
  }
  dict set ::eco_taken [$best getName] $best_slack
  return $best
}

proc eco_net {reference} {
  lassign $reference kind value
  switch $kind {
    routed {
      return [eco_pick $value]
    }
    new {
      set net [[eco_block] findNet $value]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [eco_block] $value]
      }
      return $net
    }
    constant {
      return [eco_tie $value]
    }
    default {
      error "eco: no reference of kind $kind"
    }
  }
}

# A tie cell of its own for each constant pin, placed beside its load.
set ::eco_ties 0
proc eco_tie {value} {
  incr ::eco_ties
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  set inst [eco_new_cell eco_tie_$::eco_ties $master]
  set net [odb::dbNet_create [eco_block] eco_tie_net_$::eco_ties]
  eco_connect [$inst findITerm [expr {$value ? "H" : "L"}]] $net
  return $net
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

proc eco_new_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [eco_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  lappend ::eco_cells $inst
  return $inst
}

# a copied gate: its output pin drives a new net
proc eco_cell {name master output_pin output connections} {
  set inst [eco_new_cell $name $master]
  eco_connect [$inst findITerm $output_pin] [eco_net [list new $output]]
  foreach {pin reference} $connections {
    eco_connect [$inst findITerm $pin] [eco_net $reference]
  }
}

# a register of the routed design that takes new logic at D
proc eco_data {register reference} {
  set inst [eco_find_inst $register]
  set iterm [$inst findITerm D]
  lappend ::eco_dead_roots [$iterm getNet]
  eco_connect $iterm [eco_net $reference]
}

# A new register takes the clock and scan enable nets of its neighbour, the
# register beside it in the RTL, and starts at its place.
proc eco_register {register master data output_pin output neighbour} {
  set near [eco_find_inst $neighbour]
  set inst [eco_new_cell $register $master]
  foreach pin {CLK SE} {
    eco_connect [$inst findITerm $pin] [[$near findITerm $pin] getNet]
  }
  eco_connect [$inst findITerm D] [eco_net $data]
  eco_connect [$inst findITerm $output_pin] [eco_net [list new $output]]
  $inst setLocation {*}[$near getLocation]
  $inst setPlacementStatus PLACED
  lappend ::eco_registers $inst
}

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Removes the gates that drive nothing any more, from the old data nets of
# the changed registers back through their fan-in. Registers, macros and
# the clock network stay.
proc eco_sweep {} {
  set work $::eco_dead_roots
  set removed 0
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [eco_loads $net] > 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] getType] ne "CORE"} {
      continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [eco_loads [$iterm getNet]] > 0} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input eq "NULL" || [$input isSpecial]} {
        continue
      }
      eco_touch $input
      if {![$iterm isOutputSignal]} {
        lappend work $input
      }
    }
    lappend ::eco_removed [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::eco_touched [$net getName]
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed pins on its nets, with cells
# that see only new cells taken in later rounds.
proc eco_seed_locations {} {
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $::eco_cells {
      if {[$inst getPlacementStatus] ne "NONE" && [lsearch -exact $::eco_registers $inst] < 0} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set count 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" || $count >= 12} {
            continue
          }
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
          incr count
        }
      }
      if {[llength $xs] == 0} {
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      if {[lsearch -exact $::eco_registers $inst] < 0} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $::eco_cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "eco: no place found for [$inst getName]"
    }
  }
}

# Fill cells in the way of new cells go; the rest are put back as they were.
proc eco_save_fillers {} {
  set fillers {}
  foreach inst [[eco_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation]]
    }
  }
  return $fillers
}

proc eco_restore_fillers {fillers} {
  set boxes {}
  foreach inst $::eco_cells {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set displaced {}
  foreach filler $fillers {
    lassign $filler name master_name orient location
    set master [[ord::get_db] findMaster $master_name]
    lassign $location x0 y0
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set clear 1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      lappend displaced $name
      continue
    }
    set inst [odb::dbInst_create [eco_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
  }
  return $displaced
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The new register goes into the chain that passes nearest, just ahead of
# the nearest chain register, so that chain takes one more bit.
proc eco_stitch {inst output_pin} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other [[eco_block] getInsts] {
    if {$other eq $inst || ![[$other getMaster] isSequential]} {
      continue
    }
    set si [$other findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set before [[$best findITerm SI] getNet]
  eco_connect [$inst findITerm SI] $before
  eco_connect [$best findITerm SI] [[$inst findITerm $output_pin] getNet]
  return [list [$best getName] [microns $best_distance]]
}
