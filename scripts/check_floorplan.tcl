# =============================================================================
# check_floorplan.tcl: floorplan and scan targets on the placed design
# =============================================================================

set input_db 3_place
if {[info exists ::env(FLOORPLAN_STAGE)]} {
  set input_db $::env(FLOORPLAN_STAGE)
}
source flow/setup.tcl
source flow/lib/common.tcl
source flow/scan.tcl

# FLOW_CHECK_CASE names an edit of the loaded design, to see the check fail.
if {[info exists ::env(FLOW_CHECK_CASE)]} {
  source $::env(FLOW_CHECK_CASE)
}

set block     [ord::get_db_block]
set halo      2.0
set tolerance 0.3
set failures  0

# Runs one item. The script returns {ok detail}; an item that cannot run fails.
proc check {item script} {
  global failures
  if {[catch {uplevel #0 $script} result]} {
    set result [list 0 "could not run: $result"]
  }
  lassign $result ok detail
  puts [format "%-4s  %-32s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] \
               [microns [$box xMax]] [microns [$box yMax]]]
}

lassign [core_box] core_left core_bottom core_right core_top
lassign [box_of $block] die_left die_bottom die_right die_top
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# A speed grade keeps the released outline, which its pin table gives, so
# its utilization is only reported.
if {[info exists ::env(FLOORPLAN_PINS)]} {
  check "outline as released" {
    lassign [dict get [read_pin_table $::env(FLOORPLAN_PINS)] die] width height
    set die_width  [expr {$die_right - $die_left}]
    set die_height [expr {$die_top - $die_bottom}]
    list [expr {abs($die_width - $width) < 0.001 && abs($die_height - $height) < 0.001}] \
      [format "die %.3f x %.3f um, released %.3f x %.3f um" $die_width $die_height $width $height]
  }
}

# The netlist's own cells and macros over the core, as at the floorplan,
# before scan replacement, repair and taps.
set utilization_target [expr {[info exists ::env(FLOORPLAN_PINS)] ? "reported" : "54 +- 1 %"}]
check "utilization $utilization_target" {
  set areas {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      dict set areas [$master getName] \
        [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set netlist_area 0.0
  set file [open $netlist_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+(\S+)\s+\S+\s*\($} $line -> master] && [dict exists $areas $master]} {
      set netlist_area [expr {$netlist_area + [dict get $areas $master]}]
    }
  }
  close $file
  set utilization [expr {100.0 * $netlist_area / ($core_width * $core_height)}]
  list [expr {$utilization_target eq "reported" || abs($utilization - 54.0) <= 1.0}] \
    [format "%.2f %% (%.0f um2 of cells and macros, core %.2f x %.2f um)" \
       $utilization $netlist_area $core_width $core_height]
}

check "outline 1.6:1" {
  set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
  list [expr {abs($aspect - 1.6) <= 0.002}] [format "%.4f (die %.3f x %.3f um)" \
    $aspect [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# name, orientation, row and place from west to east in that row
set macro_plan {
  u_rqf0 MY   north      0
  u_rqf1 R0   north      1
  u_opq0 MY   north      2
  u_opq1 R0   north      3
  u_rdl0 MY   north      4
  u_rdl1 R0   north      5
  u_cpf0 R180 south      0
  u_cpf1 MX   south      1
  u_opq2 R180 south      2
  u_opq3 MX   south      3
  u_wrl0 R180 south      4
  u_wrl1 MX   south      5
  u_ctx0 MY   band_north 0
  u_ctx1 R0   band_north 1
  u_lnk  R180 band_south 0
  u_cnt  MX   band_south 1
}

set north_bottom $core_top
set south_top    $core_bottom
foreach {name orientation row order} $macro_plan {
  if {[catch {find_macro $name} inst]} {
    continue
  }
  lassign [box_of $inst] left bottom right top
  dict set macro_box $name [list $left $bottom $right $top]
  if {$row eq "north"} {
    set north_bottom [expr {min($north_bottom, $bottom)}]
  }
  if {$row eq "south"} {
    set south_top [expr {max($south_top, $top)}]
  }
}

foreach {name orientation row order} $macro_plan {
  check "macro $name" {
    set inst [find_macro $name]
    lassign [dict get $macro_box $name] left bottom right top
    set problems {}
    if {[$inst getOrient] ne $orientation} {
      lappend problems "orientation [$inst getOrient]"
    }
    switch $row {
      north {
        set placed [expr {$core_top - $top <= $tolerance}]
      }
      south {
        set placed [expr {$bottom - $core_bottom <= $tolerance}]
      }
      band_north {
        set placed [expr {abs($north_bottom - 2 * $halo - $top) <= $tolerance && $right < ($core_left + $core_right) / 2}]
      }
      band_south {
        set placed [expr {abs($bottom - $south_top - 2 * $halo) <= $tolerance && $right < ($core_left + $core_right) / 2}]
      }
    }
    if {!$placed} {
      lappend problems "not in the $row region"
    }
    foreach {other other_orientation other_row other_order} $macro_plan {
      if {$other_row eq $row && $other_order == $order - 1
          && [lindex [dict get $macro_box $other] 2] > $left} {
        lappend problems "not east of $other"
      }
    }
    list [expr {[llength $problems] == 0}] \
      [format "%-4s %-10s at (%.2f, %.2f) %s" [$inst getOrient] $row $left $bottom [join $problems ", "]]
  }
}

check "pin channels 10 to 12 um" {
  set widths {}
  foreach {west east} {u_rqf0 u_rqf1 u_opq0 u_opq1 u_rdl0 u_rdl1
                       u_cpf0 u_cpf1 u_opq2 u_opq3 u_wrl0 u_wrl1} {
    lappend widths [expr {[lindex [dict get $macro_box $east] 0] - [lindex [dict get $macro_box $west] 2]}]
  }
  set narrowest [tcl::mathfunc::min {*}$widths]
  set widest    [tcl::mathfunc::max {*}$widths]
  list [expr {$narrowest >= 10.0 && $widest <= 12.0}] [format "%.2f to %.2f um" $narrowest $widest]
}

check "east region free of macros" {
  set east [tcl::mathfunc::max {*}[lmap box [dict values $macro_box] {lindex $box 2}]]
  set width [expr {$core_right - $east}]
  list [expr {$width >= 25.0}] [format "%.2f um wide over the full height" $width]
}

check "southwest pocket free of macros" {
  set west [tcl::mathfunc::min {*}[lmap box [dict values $macro_box] {lindex $box 0}]]
  set width [expr {$west - $core_left}]
  list [expr {$width >= 8.0}] [format "%.2f um wide" $width]
}

check "keep-outs of $halo um" {
  set grown {}
  set missing {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set keepout [$inst getHalo]
    if {$keepout eq "NULL" || [microns [tcl::mathfunc::min [$keepout xMin] [$keepout yMin] \
                                            [$keepout xMax] [$keepout yMax]]] < $halo} {
      lappend missing [$inst getName]
    }
    lassign [box_of $inst] left bottom right top
    lappend grown [list [expr {$left - $halo + 0.01}] [expr {$bottom - $halo + 0.01}] \
                        [expr {$right + $halo - 0.01}] [expr {$top + $halo - 0.01}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_of $inst] left bottom right top
    foreach box $grown {
      lassign $box keep_left keep_bottom keep_right keep_top
      if {$left < $keep_right && $right > $keep_left && $bottom < $keep_top && $top > $keep_bottom} {
        incr intruders
        break
      }
    }
  }
  list [expr {[llength $missing] == 0 && $intruders == 0}] \
    "[llength $missing] macros without a halo, $intruders cells inside a keep-out"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_edge {bterm} {
  global die_left die_bottom die_right die_top
  lassign [box_of $bterm] left bottom right top
  set x [expr {($left + $right) / 2}]
  set y [expr {($bottom + $top) / 2}]
  set edges {}
  foreach {edge distance} [list west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
                                south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]] {
    if {$distance < 0.2} {
      lappend edges $edge
    }
  }
  return [list $edges $x $y]
}

# pattern, edge, low and high end along the edge (empty for the whole edge)
set pin_plan [list \
  {req_*}   west  [expr {$south_top + $halo}] [expr {$north_bottom - $halo}] \
  {cpl_*}   west  [expr {$south_top + $halo}] [expr {$north_bottom - $halo}] \
  {host_*}  east  {} {} \
  {scan_*}  south {} {} \
  {clk}     corner {} {} \
  {rst_n}   corner {} {}]

foreach {pattern edge low high} $pin_plan {
  check "pins $pattern on $edge" {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      lassign [pin_edge $bterm] edges x y
      if {$edge eq "corner"} {
        set ok [expr {("west" in $edges && $y - $die_bottom <= 10.0)
                      || ("south" in $edges && $x - $die_left <= 10.0)}]
      } else {
        set ok [expr {$edge in $edges}]
        if {$ok && $low ne ""} {
          set ok [expr {$y >= $low && $y <= $high}]
        }
      }
      if {!$ok} {
        lappend wrong [$bterm getName]
      }
    }
    set detail "$count pins"
    if {$low ne ""} {
      append detail [format " within %.1f to %.1f um" $low $high]
    }
    if {[llength $wrong] > 0} {
      append detail ", misplaced: [lrange $wrong 0 4]"
    }
    list [expr {$count > 0 && [llength $wrong] == 0}] $detail
  }
}

# A speed grade has the released part's pins, shape for shape.
if {[info exists ::env(FLOORPLAN_PINS)]} {
  check "pins as released" {
    set table [read_pin_table $::env(FLOORPLAN_PINS)]
    set moved {}
    set ports 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr ports
      set shapes {}
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set key [list port [$bterm getName]]
      if {![dict exists $table $key] || [lsort $shapes] ne [lsort [dict get $table $key]]} {
        lappend moved [$bterm getName]
      }
    }
    list [expr {[llength $moved] == 0}] \
      "$ports signal ports, [llength $moved] unlike the table [lrange $moved 0 4]"
  }
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# A buffer, inverter or delay cell: one signal input and one signal output.
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT  {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Scan inputs and scan outputs reached from a net, through repeaters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        }
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_lengths {}
set chained {}
set chain_problems {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain breaks after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[dict exists $chained $inst]} {
      lappend chain_problems "chain $chain loops"
      break
    }
    dict set chained $inst $chain
    incr length
    set last $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    lappend chain_problems "chain $chain ends at $end"
  }
  if {$end ne "" && $length > 0 && [regexp $sync_pattern [$last getName]]} {
    lappend chain_problems "chain $chain ends on a synchronizer"
  }
  lappend chain_lengths $length
}

check "16 scan chains stitched" {
  list [expr {[llength $chain_problems] == 0}] \
    [expr {[llength $chain_problems] ? [join $chain_problems ", "] : "from scan_in\[i\] to scan_out\[i\]"}]
}

check "chain lengths balanced" {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest  [tcl::mathfunc::max {*}$chain_lengths]
  list [expr {$longest - $shortest <= 1}] "$shortest to $longest flops"
}

check "every scan flop on a chain" {
  set flops 0
  set off 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
      if {![dict exists $chained $inst]} {
        incr off
      }
    }
  }
  list [expr {$flops > 0 && $off == 0}] "$flops scan flops, $off off the chains"
}

check "no plain flop left" {
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![regexp $sync_pattern [$inst getName]]} {
      lappend plain [$inst getName]
    }
  }
  list [expr {[llength $plain] == 0}] "[llength $plain] outside the reset synchronizer"
}

# Every scan enable pin must reach the port through repeaters, and no net of
# the tree may drive more than 128 pins.
check "scan_en buffer tree" {
  set nets [list [$block findNet scan_en]]
  set reached 0
  set widest 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match SDFH* [[$inst getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "SE"} {
        incr reached
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set scan_flops [dict size $chained]
  list [expr {$reached >= $scan_flops && $widest <= 128}] \
    "$reached enable pins reached, largest fanout $widest"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

check "signal layers M1 to M7" {
  set tech [ord::get_db_tech]
  set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 7} {
          incr high_pins
        }
      }
    }
  }
  list [expr {[$block getMinRoutingLayer] >= 1 && [$block getMaxRoutingLayer] == 7 && $high_pins == 0}] \
    "$lowest to $highest, $high_pins signal pins above M7"
}

puts ""
if {$failures > 0} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
