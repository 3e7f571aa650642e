# =============================================================================
# clock_report.tcl: insertion, skew and SRAM offsets by group
# =============================================================================

set stage 4_cts
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set input_db $stage
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set report_file $build/clock_report_$stage.txt
if {[info exists ::env(CLOCK_REPORT)]} {
  set report_file $::env(CLOCK_REPORT)
}

# -----------------------------------------------------------------------------
# Targets, ps
# -----------------------------------------------------------------------------

set insertion_limit  350.0
set skew_limit       80.0
set port_spread      30.0
set offset_low       35.0
set offset_high      65.0

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A routed database is extracted, a placed one estimated. The timer sees
# extracted wires only once they are read back from SPEF.
if {[[$block findNet clk] getWire] ne "NULL"} {
  set spef [file rootname $report_file].spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Registers, macros and clock gates
# -----------------------------------------------------------------------------

# Clock arrival at SS (late) and FF (early). Both corners are loaded, so the
# latest arrival at a pin is the slow one and the earliest the fast one.
set flops {}
set macros {}
set macro_clock {}
set late {}
set early {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set sta_name [get_full_name [get_property $pin instance]]
  set inst [$block findInst $sta_name]
  if {$inst eq "NULL"} {
    error "clock_report: register $sta_name is not in the database"
  }
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    dict set macros $name $inst
    dict set macro_clock $name [lindex [split [get_full_name $pin] /] end]
  } else {
    dict set flops $name $inst
  }
  set slow [get_property $pin arrival_max_rise]
  set fast [get_property $pin arrival_min_rise]
  if {![string is double -strict $slow] || abs($slow) > 1e6 || abs($fast) > 1e6} {
    lappend unclocked $name
    continue
  }
  dict set late $name $slow
  dict set early $name $fast
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set gates [$inst getName] $inst
  }
}

# -----------------------------------------------------------------------------
# Connectivity through combinational cells
# -----------------------------------------------------------------------------

proc stops_at {inst} {
  global flops macros gates
  set name [$inst getName]
  return [expr {[dict exists $flops $name] || [dict exists $macros $name] || [dict exists $gates $name]}]
}

# Registers that the given nets reach through logic at one of the pins.
proc registers_after {nets pins} {
  global flops
  set found {}
  set seen {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[stops_at $inst]} {
        if {[dict exists $flops [$inst getName]] && [[$iterm getMTerm] getName] in $pins} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# Registers whose output reaches the given nets through logic.
proc registers_before {nets} {
  global flops
  set found {}
  set seen {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[stops_at $inst]} {
        if {[dict exists $flops [$inst getName]]} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set groups [dict create]
dict set groups "all flops" [dict keys $flops]

# Port registers take data from an input port or drive an output port. The
# clock, the reset and the scan enable start no port path.
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk rst_n scan_en}} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    lappend inputs $net
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    lappend outputs $net
  }
}
set port_registers [lsort -unique [concat [registers_after $inputs {D SI}] [registers_before $outputs]]]
dict set groups "port registers" $port_registers

# clock gate branches
set gated {}
foreach name [lsort [dict keys $gates]] {
  if {![regexp {(^|[./])u_cg_} $name]} {
    continue
  }
  set inst [dict get $gates $name]
  set branch [registers_after [list [[$inst findITerm GCLK] getNet]] {CLK}]
  regsub {[./]u_icg$} [string map {\\ ""} $name] "" label
  dict set groups "gate $label" $branch
  foreach flop $branch {
    dict set gated $flop 1
  }
}
dict set groups "ungated" [lmap flop [dict keys $flops] {
  if {[dict exists $gated $flop]} continue
  set flop
}]

# regions: thirds of the core from west to east
set core [$block getCoreArea]
set third [expr {([$core xMax] - [$core xMin]) / 3.0}]
foreach region {west center east} {
  dict set groups "region $region" {}
}
dict for {name inst} $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
  set region [lindex {west center east} [expr {min(2, int($x / $third))}]]
  dict lappend groups "region $region" $name
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set lines {}
set failures 0

proc emit {text} {
  global lines
  lappend lines $text
  puts $text
}

proc statistics {names corner} {
  global late early
  set values [lmap name $names {
    if {![dict exists [set $corner] $name]} continue
    dict get [set $corner] $name
  }]
  if {[llength $values] == 0} {
    return {}
  }
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
               [tcl::mathfunc::max {*}$values]]
}

proc verdict {misses} {
  global failures
  if {[llength $misses] == 0} {
    return PASS
  }
  incr failures
  return "FAIL ([join $misses {, }])"
}

emit "Clock report of $stage, arrival at the clock pin in ps, SS late and FF early"
emit [format "Targets at SS: insertion at most %.0f, skew at most %.0f, port registers within %.0f of their mean, SRAM clock %.0f to %.0f early" \
  $insertion_limit $skew_limit $port_spread $offset_low $offset_high]
emit ""
emit [format "%-46s %6s  %7s %7s %7s %7s  %7s %7s  %s" \
  group flops "SS min" "SS mean" "SS max" "SS skew" "FF max" "FF skew" result]

dict for {group names} $groups {
  set slow [statistics $names late]
  set fast [statistics $names early]
  if {$slow eq {}} {
    emit [format "%-46s %6d  %s" $group [llength $names] [verdict {"no clocked flops"}]]
    continue
  }
  lassign $slow minimum mean maximum
  lassign $fast fast_min fast_mean fast_max
  set skew [expr {$maximum - $minimum}]
  set misses {}
  if {$maximum > $insertion_limit} {
    lappend misses insertion
  }
  if {$skew > $skew_limit} {
    lappend misses skew
  }
  set note ""
  if {$group eq "port registers"} {
    set spread [expr {max($maximum - $mean, $mean - $minimum)}]
    if {$spread > $port_spread} {
      lappend misses "spread from the mean"
    }
    set note [format ", within %.1f of the mean" $spread]
  }
  emit [format "%-46s %6d  %7.1f %7.1f %7.1f %7.1f  %7.1f %7.1f  %s%s" \
    $group [llength $names] $minimum $mean $maximum $skew \
    $fast_max [expr {$fast_max - $fast_min}] [verdict $misses] $note]
}

# SRAM clock pins against the flops that exchange data with them
emit ""
emit [format "%-46s %6s  %7s %8s %7s  %7s %7s  %s" \
  macro flops "SS pin" "SS flops" "early" "FF pin" "early" result]
foreach name [lsort [dict keys $macros]] {
  set inst [dict get $macros $name]
  set in_nets {}
  set out_nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq [dict get $macro_clock $name]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend in_nets $net
    } elseif {[$iterm isOutputSignal]} {
      lappend out_nets $net
    }
  }
  set partners [lsort -unique [concat [registers_before $in_nets] [registers_after $out_nets {D SI}]]]
  set slow [statistics $partners late]
  set fast [statistics $partners early]
  if {![dict exists $late $name] || $slow eq {}} {
    emit [format "%-46s %6d  %s" $name [llength $partners] [verdict {"no clock arrival or no flops"}]]
    continue
  }
  set pin_slow [dict get $late $name]
  set pin_fast [dict get $early $name]
  set offset [expr {[lindex $slow 1] - $pin_slow}]
  set misses {}
  if {$pin_slow > $insertion_limit} {
    lappend misses insertion
  }
  if {$offset < $offset_low || $offset > $offset_high} {
    lappend misses offset
  }
  emit [format "%-46s %6d  %7.1f %8.1f %7.1f  %7.1f %7.1f  %s" \
    $name [llength $partners] $pin_slow [lindex $slow 1] $offset \
    $pin_fast [expr {[lindex $fast 1] - $pin_fast}] [verdict $misses]]
}

# Trunk taps against the plan's 130 ps from the pin to a tap. This budget is
# the plan's split of the insertion limit, so it is reported and not judged.
set trunk_budget 130.0
set taps [lsort [lmap inst [$block getInsts] {
  if {![string match clk_tap_* [$inst getName]]} continue
  $inst getName
}]]
if {[llength $taps] > 0} {
  emit ""
  emit [format "%-46s %7s %7s  %7s  %s" "trunk tap" "SS in" "SS out" "plan" "to the input"]
  foreach tap $taps {
    set tap_in  [get_property [get_pins $tap/A] arrival_max_rise]
    set tap_out [get_property [get_pins $tap/Y] arrival_max_rise]
    emit [format "%-46s %7.1f %7.1f  %7.1f  %s" $tap $tap_in $tap_out $trunk_budget \
      [expr {$tap_in <= $trunk_budget ? "within" : "over"}]]
  }
}

emit ""
if {[llength $unclocked] > 0} {
  emit "[llength $unclocked] registers have no clock arrival, such as [lindex $unclocked 0]  [verdict unclocked]"
}
if {$failures > 0} {
  emit "clock report: $failures items FAIL"
} else {
  emit "clock report: PASS"
}

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle

if {$failures > 0} {
  exit 1
}
