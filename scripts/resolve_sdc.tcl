# =============================================================================
# resolve_sdc.tcl: flow SDC written out with literal values
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set build    $::env(FLOW_BUILD)
set views    $::env(VIEWS_DIR)
set mode     $::env(VIEWS_MODE)
set corner   $::env(VIEWS_CORNER)
set top      amo_proxy
set macros   {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

if {$corner ni {SS TT FF}} {
  error "resolve sdc: VIEWS_CORNER is SS, TT or FF, not '$corner'"
}
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Design at this corner, as the views were written
# -----------------------------------------------------------------------------

set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
              SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_db $build/$::env(VIEWS_STAGE).odb
read_spef $views/${top}_$corner.spef

# -----------------------------------------------------------------------------
# Constraints, read as the flow reads them after the clock tree, and recorded
# -----------------------------------------------------------------------------

# Each wrapper keeps the command's text in the file and its arguments as the
# timer received them, with object lists turned into names. Calls from inside
# a procedure come from a helper that the SDC sources (the sign-off helper
# propagates the clock once more), so they are not recorded. The read-back
# check times the written file against the flow's, which would show a lost
# constraint.
set commands {create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
  set_case_analysis set_timing_derate set_driving_cell set_input_transition
  set_load set_max_transition set_max_capacitance set_max_fanout
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing}
set recorded {}

namespace eval ::recorded {}
set commands [lmap command $commands {
  if {[info commands $command] eq ""} continue
  set command
}]
foreach command $commands {
  rename $command ::recorded::$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    if {![dict exists $frame proc]} {
      set arguments {}
      foreach argument $args {
        lappend arguments [::object_names $argument]
      }
      lappend ::recorded [list COMMAND [dict get $frame cmd] $arguments]
    }
    uplevel 1 [list ::recorded::COMMAND {*}$args]
  }]
}

# {kind names} for a list of timer objects, {text value} for anything else
proc object_names {argument} {
  if {$argument eq "" || [catch {llength $argument}]} {
    return [list text $argument]
  }
  set kinds {}
  set names {}
  foreach item $argument {
    if {![sta::is_object $item]} {
      return [list text $argument]
    }
    set kind [sta::object_type $item]
    lappend names [expr {$kind eq "Clock" ? [get_name $item] : [get_full_name $item]}]
    lappend kinds $kind
  }
  return [list objects [lmap kind $kinds name $names {list $kind $name}]]
}

# FLOW_SDC names the functional constraints of another speed grade.
set source_sdc sdc/${top}_$mode.sdc
if {$mode eq "func" && [info exists ::env(FLOW_SDC)]} {
  set source_sdc $::env(FLOW_SDC)
}
set ::clock_tree_built 1
read_sdc $source_sdc

foreach command $commands {
  rename $command {}
  rename ::recorded::$command $command
}

set mean ""
if {[info commands mean_clock_arrival] ne ""} {
  set mean [mean_clock_arrival clk]
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Every kind of command that the timer writes back must have been recorded.
set written [file tempfile written_path .sdc]
close $written
write_sdc -digits 4 $written_path
set handle [open $written_path]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
file delete $written_path
set kinds [lsort -unique [lmap entry $recorded {lindex $entry 0}]]
foreach line [split $text \n] {
  set word [lindex [split [string trim $line]] 0]
  if {$word eq "" || [string match #* $word] || $word eq "current_design"} {
    continue
  }
  if {$word ni $kinds} {
    error "resolve sdc: the timer holds $word constraints that no recorded command set"
  }
}

# -----------------------------------------------------------------------------
# Source text: section titles and the comment above each command
# -----------------------------------------------------------------------------

set handle [open $source_sdc]
set lines [split [read $handle] \n]
close $handle

proc rule {line} {
  regexp {^\s*#\s*-{10,}\s*$} $line
}

# the ruled title that stands above line number index
proc section_title {index} {
  global lines
  for {set number $index} {$number >= 2} {incr number -1} {
    if {[rule [lindex $lines $number]] && [rule [lindex $lines $number-2]]} {
      return [string trim [string range [string trim [lindex $lines $number-1]] 1 end]]
    }
  }
  return ""
}

# Comment lines directly above a command or above its run of commands and
# variables; a blank line or the head of a block ends the search.
proc comment_above {index} {
  global lines
  set number [expr {$index - 1}]
  while {$number >= 0} {
    set line [string trim [lindex $lines $number]]
    if {$line eq "" || [string match "#*" $line] || [string match "*\{" $line]
        || [string match "\}*" $line]} {
      break
    }
    incr number -1
  }
  set block {}
  while {$number >= 0 && [string match "#*" [string trim [lindex $lines $number]]]} {
    set block [linsert $block 0 [string trim [lindex $lines $number]]]
    incr number -1
  }
  if {[llength $block] == 0 || [rule [lindex $block 0]] || [rule [lindex $block end]]} {
    return {}
  }
  return $block
}

# line number of a command's text, searched from the last one found
set position 0
proc find_line {text} {
  global lines position source_sdc
  set first [lindex [split $text \n] 0]
  foreach start [list $position 0] {
    for {set number $start} {$number < [llength $lines]} {incr number} {
      if {[string trim [lindex $lines $number]] eq [string trim $first]} {
        set position $number
        return $number
      }
    }
  }
  error "resolve sdc: '$first' not found in $source_sdc"
}

# -----------------------------------------------------------------------------
# Object lists and delays in literal form
# -----------------------------------------------------------------------------

# whole buses become name[*]
proc port_pattern {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      dict set bits $name {}
    }
  }
  set patterns {}
  dict for {base members} $bits {
    if {[llength $members] == 0} {
      lappend patterns $base
    } elseif {[llength $members] == [llength [get_ports "$base\[*\]"]]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$members
    }
  }
  return [lsort -dictionary $patterns]
}

proc object_text {objects} {
  set getters {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells
               Instance get_cells Net get_nets}
  set groups {}
  foreach object $objects {
    lassign $object kind name
    if {![dict exists $getters $kind]} {
      error "resolve sdc: no literal form for a $kind ($name)"
    }
    dict lappend groups $kind $name
  }
  set parts {}
  dict for {kind names} $groups {
    if {$kind eq "Port"} {
      set names [port_pattern $names]
    }
    lappend parts "\[[dict get $getters $kind] {[join $names { }]}\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts { }]\]"
}

proc argument_text {argument} {
  lassign $argument form value
  if {$form eq "objects"} {
    return [object_text $value]
  }
  if {[string is double -strict $value] || [regexp {^[-\w.]+$} $value]} {
    return $value
  }
  return "{$value}"
}

# clock arrival at a reference pin, early and late
proc reference_arrival {pin edge} {
  set pin [get_pins $pin]
  list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge]
}

# A port delay with a reference pin becomes one with the pin's clock arrival
# in its value, -max and -min apart: inputs add the late arrival to -max and
# the early one to -min, outputs subtract the early one from -max and the
# late one from -min, as the timer applies the reference pin.
proc port_delay_lines {command arguments} {
  global references
  set flags {}
  set reference ""
  set edge rise
  set sides {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    set word [lindex $argument 1]
    switch -- $word {
      -reference_pin {
        incr index
        set reference [lindex [lindex [lindex $arguments $index] 1] 0 1]
      }
      -clock {
        incr index
        lappend flags -clock [argument_text [lindex $arguments $index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall {
        set edge fall
        lappend flags $word
      }
      default {
        if {[string match -* $word] && [lindex $argument 0] eq "text"} {
          lappend flags $word
        } else {
          lappend positional $argument
        }
      }
    }
  }
  lassign $positional delay ports
  set delay [lindex $delay 1]
  if {[llength $sides] == 0} {
    set sides {max min}
  }

  set lines {}
  foreach side $sides {
    set value $delay
    if {$reference ne ""} {
      lassign [reference_arrival $reference $edge] early late
      dict set references $reference [list $early $late]
      if {$command eq "set_input_delay"} {
        set arrival [expr {$side eq "max" ? $late : $early}]
        set value [expr {$delay + $arrival}]
      } else {
        set arrival [expr {$side eq "max" ? $early : $late}]
        set value [expr {$delay - $arrival}]
      }
      set value [format %.3f $value]
    }
    lappend lines "$command [join $flags { }] -$side $value [argument_text $ports]"
  }
  return $lines
}

# -----------------------------------------------------------------------------
# Resolved file
# -----------------------------------------------------------------------------

set references {}
set body {}
set title ""
set last_comment {}
set delay_note 0
set driver_note 0
foreach entry $recorded {
  lassign $entry command text arguments
  set index [find_line $text]

  set here [section_title $index]
  if {$here ne $title} {
    set title $here
    lappend body "" "# [string repeat - 77]" "# $title" "# [string repeat - 77]" ""
    set last_comment {}
  }

  set comment [comment_above $index]
  if {$command in {set_input_delay set_output_delay} && !$delay_note} {
    set delay_note 1
    lappend body "@DELAY_NOTE@" ""
  }
  if {$command eq "set_driving_cell" && !$driver_note} {
    set driver_note 1
    lappend body \
      "# Drivers stand in for the cells at the top that drive these ports. The" \
      "# timing models of the views were written without them." ""
  }
  if {[llength $comment] && $comment ne $last_comment} {
    if {[lindex $body end] ne ""} {
      lappend body ""
    }
    lappend body {*}$comment
  }
  set last_comment $comment

  if {$command in {set_input_delay set_output_delay}} {
    lappend body {*}[port_delay_lines $command $arguments]
  } elseif {$command eq "set_driving_cell"} {
    set words {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set argument [lindex $arguments $index]
      lappend words [argument_text $argument]
      if {[lindex $argument 1] eq "-lib_cell"} {
        incr index
        set cell [lindex $arguments $index 1]
        set library [file dirname [get_full_name [lindex [get_lib_cells */$cell] 0]]]
        lset words end -library
        lappend words $library -lib_cell $cell
      }
    }
    lappend body "$command [join $words { }]"
  } else {
    lappend body "$command [join [lmap argument $arguments {argument_text $argument}] { }]"
  }
}

# comment lines of at most 79 characters
proc comment_lines {text} {
  set lines {}
  set line "#"
  foreach word [split $text] {
    if {[string length "$line $word"] > 79} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
}

# the reference behind the port delays, with its arrival at this corner
set note {}
dict for {pin times} $references {
  lassign $times early late
  set where ""
  if {$mean ne ""} {
    set where [format " (%.1f ps at %s, midway between early and late)" $mean $corner]
  }
  lappend note {*}[comment_lines [join [list \
    "Port delays count from the ideal edge at the clk pin. The flow counts them" \
    "from the clock arrival at $pin, the register nearest the mean arrival at" \
    "the registers$where. That arrival is added here, [format %.3f $late] ps late" \
    "to each -max input delay and [format %.3f $early] ps early to each -min one," \
    "and subtracted from the output delays the other way round. Output paths" \
    "therefore lose the clock reconvergence credit that the flow's reference pin" \
    "gives them on the shared clock trunk."]]]
}
set at [lsearch -exact $body "@DELAY_NOTE@"]
if {$at >= 0} {
  set body [lreplace $body $at $at {*}$note]
}

# Long commands continue over lines of at most 79 characters, with a flag
# kept beside its value. A backslash and newline read as a space inside
# braces too.
proc command_lines {text} {
  set words {}
  foreach word [split $text " "] {
    set previous [lindex $words end]
    if {[regexp {^-[a-z_]+$} $previous] && ![string match {[-\[]*} $word]} {
      lset words end "$previous $word"
    } elseif {[regexp {^-[a-z_]+$} $previous] && [string is double -strict $word]} {
      lset words end "$previous $word"
    } else {
      lappend words $word
    }
  }
  set lines {}
  set line ""
  foreach word $words {
    if {$line ne "" && [string length "$line $word"] > 77} {
      lappend lines "$line \\"
      set line "   "
    }
    append line [expr {$line eq "" ? "" : " "}] $word
  }
  lappend lines $line
}

set wrapped {}
foreach line $body {
  if {[string match "#*" $line]} {
    lappend wrapped $line
  } else {
    lappend wrapped {*}[command_lines $line]
  }
}
set body $wrapped

set name ${top}_${mode}_$corner.sdc
set handle [open $views/$name w]
puts $handle "# [string repeat = 77]"
puts $handle "# $name: $mode mode at $corner, written by scripts/resolve_sdc.tcl"
puts $handle "# [string repeat = 77]"
puts $handle ""
puts $handle [join [comment_lines [join [list \
  "Resolved from $source_sdc on the final database with the $corner libraries" \
  "and the $corner parasitics of these views, read as the flow reads it after" \
  "the clock tree, with the drivers in. Times are in ps and loads in fF, so a" \
  "standard-cell library of the kit must be read before the SRAM views, which" \
  "are in ns and pF."]]] \n]
puts $handle [join $body \n]
close $handle

dict for {pin times} $references {
  puts [format "resolve sdc: %s %s reference %s early %.3f late %.3f mean %s" \
    $mode $corner $pin {*}$times $mean]
}
puts "resolve sdc: wrote $name, [llength $recorded] commands"
