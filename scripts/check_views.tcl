# =============================================================================
# check_views.tcl: hand-off views read back in a fresh session
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM
set views    [file normalize $::env(VIEWS_DIR)]
set top      amo_proxy
set corners  {SS TT FF}
set modes    {func shift}
set macros   {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
              SIMPLE 211120.lib.gz SEQ 220123.lib}

set_thread_count $::env(FLOW_THREADS)
set failures 0

proc verdict {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-34s %-52s %s" $item $detail [expr {$passed ? "PASS" : "FAIL"}]]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check views: $failures items FAIL"
    exit 1
  }
  puts "check views: PASS"
  exit
}

# sorted names of ports or library pins
proc names {objects} {
  lsort [lmap object $objects {get_name $object}]
}

# -----------------------------------------------------------------------------
# Timing with one SDC at one corner
# -----------------------------------------------------------------------------

# Slews, required times and arrivals at every port but clk, with the clock
# uncertainty at 0, so that the required times are those of the arcs alone.
proc write_port_timing {path} {
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]

  set clk [get_ports clk]
  set handle [open $path w]
  puts $handle "# period,[get_property [get_clocks clk] period]"
  set columns {}
  foreach quantity {slew required arrival} {
    foreach edge {rise fall} {
      foreach side {min max} {
        lappend columns ${quantity}_${side}_$edge
      }
    }
  }
  puts $handle [join [list port direction load_ff {*}$columns] ,]
  foreach port [get_ports *] {
    if {$port eq $clk} {
      continue
    }
    set direction [get_property $port direction]
    set load ""
    if {$direction eq "output"} {
      set load [format %.3f [expr {[sta::port_ext_pin_cap $port max] * 1e15}]]
    }
    set values {}
    foreach column $columns {
      dict set values $column [get_property $port $column]
    }

    # A bound that ignores clock latency acts on the path, while the arrival
    # at the port still holds the launching clock's latency. The late arrival
    # at an output is therefore its worst path's required time less slack.
    if {$direction eq "output"} {
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_to $port -path_delay max] 0]
        if {$end ne ""} {
          dict set values arrival_max_$edge \
            [expr {[get_property $end required] - [get_property $end slack]}]
        }
      }
    }
    puts $handle [join [list [get_full_name $port] $direction $load {*}[dict values $values]] ,]
  }
  close $handle
  puts "port timing: $path"
}

# A netlist around one instance of the model, with the block's ports, from
# the pin list
proc write_wrapper {path} {
  global views top
  set handle [open $views/${top}_pins.csv]
  gets $handle
  set directions [dict create]
  set bits [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] port bus bit width direction
    dict set directions $bus $direction
    if {$bit ne ""} {
      dict lappend bits $bus $bit
    }
  }
  close $handle

  set handle [open $path w]
  puts $handle "module ${top}_top ([join [dict keys $directions] {, }]);"
  dict for {bus direction} $directions {
    set range ""
    if {[dict exists $bits $bus]} {
      set indices [lsort -integer [dict get $bits $bus]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $handle "  $direction $range$bus;"
  }
  set connections [lmap bus [dict keys $directions] {string cat . $bus ( $bus )}]
  puts $handle "  $top block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
}

# The reading "reset" times rst_n as a clocked input, for its recovery and
# removal arcs, on the functional SDC. The bound and the hold exception of the
# port make way for an input delay of 0 at the clk pin.
proc clocked_reset {} {
  set port [get_ports rst_n]
  unset_path_exceptions -from $port
  set_input_delay -clock clk 0 $port
}

# The model as the integration notes tell the top to read it: the delivered
# SDC of the mode and corner, and the model's cell delays derated early and
# late by VIEWS_MODEL_DERATE, while its checks, which carry the derate
# already, are not.
proc model_session {model corner mode sdc results} {
  global views top
  file mkdir $results
  set library $views/$model
  if {$mode eq "reset"} {
    set library [without_bound $library $results/[file rootname $model]_clocked.lib]
  }
  read_liberty $library
  set wrapper $results/${top}_wrapper.v
  write_wrapper $wrapper
  read_verilog $wrapper
  link_design ${top}_top
  read_sdc $sdc

  set block [get_cells block]
  foreach side {early late} derate $::env(VIEWS_MODEL_DERATE) {
    set_timing_derate -$side $derate -cell_delay $block
    set_timing_derate -$side 1.0 -cell_check $block
  }

  if {$mode eq "reset"} {
    clocked_reset
  }
  write_port_timing $results/model_${mode}_$corner.csv
}

# The bound of rst_n is a setup arc beside its recovery arc, and governs the
# recovery side of a clocked rst_n too. The timer cuts every arc between two
# pins together, so the recovery arc is read in a copy of the model without
# the bound. A model without a recovery arc is read as it stands.
proc without_bound {source target} {
  set handle [open $source]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*recovery_rising} $text]} {
    return $source
  }
  set kept {}
  set group {}
  set pin ""
  set depth 0
  set dropped 0
  foreach line [split $text \n] {
    regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin
    set before $depth
    incr depth [expr {[regexp -all "\\\{" $line] - [regexp -all "\\\}" $line]}]
    if {$pin eq "rst_n" && ([llength $group] || [regexp {^\s*timing\(\)\s*\{} $line])} {
      if {![llength $group]} {
        set start $before
      }
      lappend group $line
      if {$depth <= $start} {
        if {[lsearch -regexp $group {timing_type\s*:\s*setup_rising}] >= 0} {
          incr dropped
        } else {
          lappend kept {*}$group
        }
        set group {}
      }
      continue
    }
    lappend kept $line
  }
  if {$dropped != 1} {
    error "check views: $dropped bounds of rst_n in [file tail $source], not 1"
  }
  set handle [open $target w]
  puts -nonewline $handle [join $kept \n]
  close $handle
  puts "check views: rst_n read without its bound from $target"
  return $target
}

# With VIEWS_SDC set, the session times the netlist and parasitics of the
# views at VIEWS_CORNER with that SDC alone, and writes its slacks into
# VIEWS_RESULTS. VIEWS_FLOW=1 marks the flow's own SDC, which is read as
# sign-off reads it. A delivered SDC is compared with the flow's results,
# which must be there already. With VIEWS_MODEL set as well, the session
# times that timing model instead of the netlist, as the top reads it.
if {[info exists ::env(VIEWS_SDC)]} {
  set corner  $::env(VIEWS_CORNER)
  set mode    $::env(VIEWS_MODE)
  set sdc     $::env(VIEWS_SDC)
  set results $::env(VIEWS_RESULTS)
  set flow    [expr {[info exists ::env(VIEWS_FLOW)] && $::env(VIEWS_FLOW)}]
  set model   [expr {[info exists ::env(VIEWS_MODEL)] ? $::env(VIEWS_MODEL) : ""}]
  set kind    [expr {$flow ? "flow" : "delivered"}]

  foreach vt {RVT LVT SLVT} {
    foreach {group release} $releases {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
    }
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }

  if {$model ne ""} {
    model_session $model $corner $mode $sdc $results
    finish
  }

  read_verilog $views/$top.v
  link_design $top
  read_spef $views/${top}_$corner.spef

  if {$flow} {
    set ::clock_tree_built 1
    read_sdc $sdc
  } else {
    # Every line must be a constraint with literal values: no variables, no
    # procedures and no command inside brackets but an object query.
    set allowed {create_clock create_generated_clock set_clock_uncertainty
      set_clock_latency set_clock_transition set_propagated_clock
      set_clock_groups set_case_analysis set_timing_derate set_driving_cell
      set_input_transition set_load set_max_transition set_max_capacitance
      set_max_fanout set_input_delay set_output_delay set_max_delay
      set_min_delay set_false_path set_multicycle_path set_disable_timing}
    set queries {get_ports get_pins get_clocks get_lib_cells get_cells get_nets list}
    set handle [open $sdc]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set refused {}
    foreach line [split $text \n] {
      set line [string trim $line]
      if {$line eq "" || [string match #* $line]} {
        continue
      }
      set word [lindex [split $line] 0]
      set inner [regexp -all -inline {\[([A-Za-z_]\w*)} $line]
      set inner [lmap {match name} $inner {set name}]
      if {$word ni $allowed || [string first "\$" $line] >= 0 || [string first ";" $line] >= 0
          || [llength [lmap name $inner {if {$name in $queries} continue; set name}]]} {
        lappend refused $line
      }
    }
    verdict "literal [file tail $sdc]" [expr {[llength $refused] == 0}] \
      [expr {[llength $refused] ? "not literal: [string range [lindex $refused 0] 0 60]"
                                : "only constraints with literal values"}]

    # An SDC for the integrator must stand alone, so a source command in it
    # fails, even where the file exists on this machine.
    rename source source_file
    proc source {args} {
      error "sources [lindex $args end], which is not among the views"
    }
    set status [catch {read_sdc $sdc} message]
    rename source {}
    rename source_file source
    verdict "load [file tail $sdc]" [expr {$status == 0}] \
      [expr {$status ? $message : "read in [pwd]"}]
    if {$status} {
      finish
    }
  }

  if {$mode eq "reset"} {
    clocked_reset
    write_port_timing $results/flat_${mode}_$corner.csv
    finish
  }

  # worst slack of the paths from or to a group of ports
  proc group_slack {side from to} {
    set selection {}
    if {[llength $from]} {
      lappend selection -from $from
    }
    if {[llength $to]} {
      lappend selection -to $to
    }
    set worst ""
    foreach end [find_timing_paths {*}$selection -path_delay $side \
                   -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    return $worst
  }

  set groups [list \
    "req_* in"   [get_ports -quiet -filter "direction == input"  req_*]  {} \
    "cpl_* in"   [get_ports -quiet -filter "direction == input"  cpl_*]  {} \
    "host_* in"  [get_ports -quiet -filter "direction == input"  host_*] {} \
    "scan_in"    [get_ports -quiet scan_in*] {} \
    "rst_n"      [get_ports -quiet rst_n] {} \
    "req_* out"  {} [get_ports -quiet -filter "direction == output" req_*] \
    "cpl_* out"  {} [get_ports -quiet -filter "direction == output" cpl_*] \
    "host_* out" {} [get_ports -quiet -filter "direction == output" host_*] \
    "scan_out"   {} [get_ports -quiet scan_out*]]

  # The flow's reference pin lets the timer credit the clock reconvergence
  # pessimism that an output path shares with the reference register, which
  # the delivered file does not carry, as it must not for the top. Both files
  # are therefore timed with that credit off, so that the comparison sees
  # the constraints alone, and every group must then agree.
  sta::set_crpr_enabled 0
  set slacks [dict create \
    setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold  [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  foreach {name from to} $groups {
    foreach {label side} {setup max hold min} {
      set slack [group_slack $side $from $to]
      dict set slacks "$name $label" [expr {$slack eq "" ? "untimed" : [format %.3f $slack]}]
    }
  }
  sta::set_crpr_enabled 1
  file mkdir $results
  set handle [open $results/${kind}_${mode}_$corner.txt w]
  dict for {key value} $slacks {
    puts $handle "$key,$value"
  }
  close $handle

  if {$flow} {
    puts [format "flow %s %s: worst setup %s ps, hold %s ps" $mode $corner \
      [dict get $slacks setup] [dict get $slacks hold]]
    finish
  }

  # ---------------------------------------------------------------------------
  # Delivered SDC against the flow's
  # ---------------------------------------------------------------------------

  set handle [open $results/flow_${mode}_$corner.txt]
  set reference {}
  foreach line [split [string trim [read $handle]] \n] {
    dict set reference {*}[split $line ,]
  }
  close $handle

  foreach side {setup hold} {
    set own [dict get $slacks $side]
    set theirs [dict get $reference $side]
    verdict "$side slack $mode $corner" [expr {abs($own - $theirs) < 0.01}] \
      [format "delivered %.1f ps, flow %.1f ps, without the credit" $own $theirs]
  }

  foreach {name from to} $groups {
    foreach side {setup hold} {
      set own [dict get $slacks "$name $side"]
      set theirs [dict get $reference "$name $side"]
      if {$own eq "untimed" || $theirs eq "untimed"} {
        verdict "$name $side $mode $corner" [expr {$own eq $theirs}] "delivered $own, flow $theirs"
      } else {
        verdict "$name $side $mode $corner" [expr {abs($own - $theirs) < 0.01}] \
          [format "delivered %.1f ps, flow %.1f ps" $own $theirs]
      }
    }
  }

  # ---------------------------------------------------------------------------
  # Port timing of the netlist, for the comparison with the timing models
  # ---------------------------------------------------------------------------

  write_port_timing $results/flat_${mode}_$corner.csv
  finish
}

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

set files [list $top.lef $top.v $top.pg.v $top.gds ${top}_pins.csv clock_report.txt]
foreach corner $corners {
  lappend files ${top}_$corner.lib ${top}_$corner.spef
  foreach mode $modes {
    lappend files ${top}_${mode}_$corner.sdc
  }
}
set missing {}
foreach name $files {
  set path $views/$name
  if {![file exists $path] || [file size $path] == 0} {
    lappend missing $name
  }
}
verdict "views written, non-empty" [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[llength $files] files"}]
if {[llength $missing]} {
  puts "check views: $failures items FAIL"
  exit 1
}

# -----------------------------------------------------------------------------
# Pin list
# -----------------------------------------------------------------------------

set handle [open $views/${top}_pins.csv]
set header [gets $handle]
set listed {}
while {[gets $handle line] >= 0} {
  lappend listed [lindex [split $line ,] 0]
}
close $handle
set listed [lsort $listed]
verdict "pin list" [expr {[string match port,* $header] && [llength $listed] > 0}] \
  "[llength $listed] ports"

# -----------------------------------------------------------------------------
# Netlists and parasitics on the cells of the kit, SS
# -----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}

read_verilog $views/$top.v
link_design $top
set ports [names [get_ports *]]
verdict "netlist $top.v" [expr {$ports eq $listed}] \
  "[llength [get_cells *]] cells, [llength $ports] ports as listed"

# A driver without parasitics is allowed only where nothing loads its net,
# such as an SRAM's unused read bits.
foreach corner $corners {
  read_spef $views/${top}_$corner.spef
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set drivers [lmap line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set pin
  }]
  set loaded 0
  foreach driver $drivers {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  verdict "parasitics ${top}_$corner.spef" [expr {$loaded == 0}] \
    "[llength $drivers] drivers without, $loaded of them loaded"
}

read_verilog $views/$top.pg.v
link_design $top
set physical [names [get_ports *]]
verdict "netlist $top.pg.v" [expr {[lsort [concat $listed VDD VSS]] eq $physical}] \
  "[llength [get_cells *]] cells, [llength $physical] ports with VDD and VSS"

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
set pins {}
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
}
set pins [lsort $pins]
set size ""
if {$master ne "NULL"} {
  set size [format "%.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
verdict "abstract $top.lef" [expr {$master ne "NULL" && $pins eq $listed}] \
  "$size, [llength $pins] signal pins as listed"

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

foreach corner $corners {
  set library ${top}_[string tolower $corner]
  set status [catch {read_liberty $views/${top}_$corner.lib} message]
  set cell [get_lib_cells -quiet $library/$top]
  set model_pins {}
  if {!$status && $cell ne ""} {
    set model_pins [names [get_lib_pins -quiet $library/$top/*]]
  }
  verdict "timing model ${top}_$corner.lib" [expr {!$status && $model_pins eq $listed}] \
    [expr {$status ? $message : "cell $library/$top, [llength $model_pins] pins as listed"}]
}

finish
