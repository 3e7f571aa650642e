# =============================================================================
# clock.tcl: clock buffers, sink moves and arrival queries
# =============================================================================

# A buffer on a new output net, placed at a point in microns and legalized
# later. The input net is connected when given.
proc add_clock_buffer {name master x y {input ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Loads of a net as iterms: on a clock net, the clock pins and the inputs of
# its buffers.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest arrival of the rising clock edge at a pin, in ps. With both corners
# loaded this is the slow one.
proc late_arrival {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    error "late_arrival: no timing pin for [pin_name $iterm]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc mean {values} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match ICG* [$master getName]] || [is_register $inst]}]
}

# Clock pins of the registers that exchange data with a macro: those its
# outputs reach through logic, and those whose outputs reach its inputs.
proc macro_partners {macro clock_pin} {
  set found {}
  set forward {}
  set backward {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] eq $clock_pin} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend forward $net
    } elseif {[$iterm isInputSignal]} {
      lappend backward $net
    }
  }

  set seen {}
  for {set index 0} {$index < [llength $forward]} {incr index} {
    set net [lindex $forward $index]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst findITerm CLK] 1
      } elseif {![is_boundary $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend forward [$other getNet]
          }
        }
      }
    }
  }

  set seen {}
  for {set index 0} {$index < [llength $backward]} {incr index} {
    set net [lindex $backward $index]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst findITerm CLK] 1
      } elseif {![is_boundary $inst]} {
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend backward [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Nets of a tree from a root net down through buffers, not through gates.
proc buffer_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [clock_sinks [lindex $nets $index]] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Buffers and gates of the clock network below a net.
proc clock_network_cells {root} {
  set cells {}
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [clock_sinks [lindex $nets $index]] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend cells $inst
        lappend nets [output_net $inst]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend cells $inst
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $cells
}

# The two cells of an SRAM's clock chain, buffer at the channel and feeder,
# from the macro's clock pin back.
proc sram_chain {pin} {
  set mouth [[driver_of [$pin getNet]] getInst]
  set feeder [[driver_of [[$mouth findITerm A] getNet]] getInst]
  return [list $feeder $mouth]
}

# The SRAM clock pins arrive this much ahead of the registers that exchange
# data with them, within a few ps. Their slew stays under a limit at SS that
# keeps them under sign-off's 60 ps at TT, which reads about 0.8 times SS.
set sram_offset     50.0
set sram_tolerance  4.0
set sram_slew_limit 65.0

# The feeder sets the delay. The hold buffers (HB) are the slow end, for the
# macros in the band, whose feeders sit right beside the channel buffer, so
# that no wire between them adds delay.
set feeder_sizes {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
                  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
                  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
                  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# The channel buffer drives the channel's length and the 25 fF clock pin,
# and only strong sizes keep that edge within the slew limit. They are tried
# in this order until one, with the best feeder, comes within the tolerance.
set mouth_sizes {BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_L}

# Sizes the chain so that the pin's clock comes nearest the offset before
# the mean of its partners, with its slew within the limit, and returns how
# far ahead it comes. The refresh command brings the parasitics up to date
# after each change.
proc size_sram_chain {pin partners refresh} {
  global sram_offset sram_tolerance sram_slew_limit feeder_sizes mouth_sizes
  lassign [sram_chain $pin] feeder mouth
  set target [expr {[mean [lmap iterm $partners {late_arrival $iterm}]] - $sram_offset}]
  set timing_pin [get_pins [pin_name $pin]]
  set best [list [lindex $mouth_sizes 0] [lindex $feeder_sizes end]]
  set best_error 1e9
  foreach mouth_size $mouth_sizes {
    replace_cell [$mouth getName] $mouth_size
    foreach size $feeder_sizes {
      replace_cell [$feeder getName] $size
      eval $refresh
      set error [expr {abs([late_arrival $pin] - $target)}]
      if {[get_property $timing_pin slew_max] > $sram_slew_limit} {
        continue
      }
      if {$error < $best_error} {
        set best_error $error
        set best [list $mouth_size $size]
      }
    }
    if {$best_error <= $sram_tolerance} {
      break
    }
  }
  replace_cell [$mouth getName] [lindex $best 0]
  replace_cell [$feeder getName] [lindex $best 1]
  eval $refresh
  return [expr {$target + $sram_offset - [late_arrival $pin]}]
}

# Sizes the chains of the macros whose clock has drifted more than the given
# ps from the offset, on the parasitics at hand, which a size change leaves
# as they are. Returns how many were sized.
proc retune_sram_clocks {drift} {
  global sram_offset
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm clk]
    set partners [macro_partners $inst clk]
    set early [expr {[mean [lmap iterm $partners {late_arrival $iterm}]] - [late_arrival $pin]}]
    if {abs($early - $sram_offset) <= $drift} {
      continue
    }
    set chain [lmap cell [sram_chain $pin] {$cell getName}]
    unset_dont_touch [get_cells $chain]
    set after [size_sram_chain $pin $partners {}]
    set_dont_touch [get_cells $chain]
    puts [format "%s clock %.1f -> %.1f ps ahead, with %s" [$inst getName] $early $after \
      [join [lmap name $chain {[[[ord::get_db_block] findInst $name] getMaster] getName}] " and "]]
    incr count
  }
  return $count
}

# Clock pins of the registers below a net, through buffers and gates.
proc register_pins_below {root} {
  set pins {}
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [clock_sinks [lindex $nets $index]] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [output_net $inst]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[is_register $inst]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}
