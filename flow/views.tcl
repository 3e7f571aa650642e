# =============================================================================
# views.tcl: hand-off views of the final layout at one corner
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set build    $::env(FLOW_BUILD)
set views    $::env(VIEWS_DIR)
set corner   $::env(VIEWS_CORNER)
set top      amo_proxy
set macros   {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

if {$corner ni {SS TT FF}} {
  error "views: VIEWS_CORNER is SS, TT or FF, not '$corner'"
}
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Liberty: this corner alone
# -----------------------------------------------------------------------------

# With a second corner loaded, the timing model takes the slow clock-to-output
# into the fast view as well, which would hide hold misses at the top.
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
              SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}

# the SRAMs have a typical view only, derated by the SDC
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_db $build/$::env(VIEWS_STAGE).odb

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Sign-off extracts every corner in OpenROAD from the final DEF, with model 0
# of the kit's single rule set, unscaled. The views take the same extraction,
# so each corner's SPEF is the one that sign-off times. A max or min RC
# scaling would make them disagree. The layout tool's own extraction read 8%
# more capacitance than OpenROAD's on this layout, which cost 13 ps of SS
# setup slack, so it is not used here.
set spef $views/${top}_$corner.spef
exec env EXTRACT_DEF=$build/$::env(VIEWS_STAGE).def EXTRACT_SPEF=$spef \
  openroad -no_init -no_splash -threads $::env(FLOW_THREADS) -exit scripts/extract_spef.tcl \
  >@ stdout 2>@ stderr
read_spef $spef

# -----------------------------------------------------------------------------
# Constraints: functional mode without driving cells
# -----------------------------------------------------------------------------

# A driving cell on clk would be counted into every arc of the model.
# FLOW_SDC names the functional constraints of another speed grade.
set func_sdc sdc/amo_proxy_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set func_sdc $::env(FLOW_SDC)
}
set ::env(SDC_DRIVERS) 0
set ::clock_tree_built 1
read_sdc $func_sdc

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

# One model serves both modes. The chain inputs need their hold arcs in shift,
# which the functional SDC's hold exception would leave out, so it is lifted
# while the model is written. With VIEWS_PORT_BOUNDS=1 the same is done for
# rst_n, whose hold arc becomes its removal arc.
set port_bounds [expr {[info exists ::env(VIEWS_PORT_BOUNDS)] && $::env(VIEWS_PORT_BOUNDS)}]
set chain_in [get_ports scan_in*]
set lifted $chain_in
if {$port_bounds} {
  lappend lifted {*}[get_ports rst_n]
}
unset_path_exceptions -hold -from $lifted
write_timing_model -library_name ${top}_[string tolower $corner] -cell_name $top \
  $views/${top}_$corner.raw.lib
set_false_path -hold -from $lifted

# -----------------------------------------------------------------------------
# Port nets, for the corrections of the model
# -----------------------------------------------------------------------------

# The top times its driver into the pin's capacitance as a lumped load, which
# is slower than into the block's resistive port net, so the model's hold
# arcs would be optimistic. They leave out the delay of the port net instead,
# nominal and the largest over its loads for each edge, as the model reads it
# with an ideal edge at the pin.
set handle [open $views/${top}_$corner.port_nets.csv w]
puts $handle "port,arc,rise,fall"
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] eq "clk"} {
    continue
  }
  set delays {0 0}
  foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] \
                  -filter "direction == input"] {
    foreach wire [get_timing_edges -from $port -to $load] {
      set delays [lmap delay $delays edge {rise fall} {
        expr {max($delay, [get_property $wire delay_max_$edge])}
      }]
    }
  }
  puts $handle [join [list [get_full_name $port] hold {*}[lmap delay $delays {format %.3f $delay}]] ,]
}

# The bound on rst_n ignores clock latency, while the model's arc counts from
# the clk pin and credits the early insertion of the synchronizer's clock. The
# largest such insertion goes back into its setup arc.
proc early_insertion {port} {
  set insertion ""
  foreach end [find_timing_paths -from $port -path_delay max \
                 -group_path_count 100 -endpoint_path_count 1] {
    set arrival [get_property [get_property $end endpoint_clock_pin] arrival_min_rise]
    if {$insertion eq "" || $arrival > $insertion} {
      set insertion $arrival
    }
  }
  if {$insertion eq ""} {
    error "views: no timed path from [get_full_name $port]"
  }
  return [format %.3f $insertion]
}

set insertion [early_insertion [get_ports rst_n]]
puts $handle [join [list rst_n bound $insertion $insertion] ,]

# The chain ports are bounded in the functional SDC like rst_n. Their bounded
# copies leave out the early insertion at the first flop of each chain and the
# late insertion at its last flop, the latter at nominal delay, as the
# clock-to-output arcs are written. rst_n keeps its clocked arcs as well.
if {$port_bounds} {
  puts $handle "rst_n,clocked,0.000,0.000"
  foreach port $chain_in {
    set insertion [early_insertion $port]
    puts $handle [join [list [get_full_name $port] chain_bound $insertion $insertion] ,]
  }
  set late [lindex $::env(VIEWS_MODEL_DERATE) 1]
  foreach port [get_ports scan_out*] {
    set end [lindex [find_timing_paths -to $port -path_delay max] 0]
    if {$end eq ""} {
      error "views: no timed path to [get_full_name $port]"
    }
    set flop [get_full_name [get_cells -of_objects [get_property $end startpoint]]]
    set arrival [get_property [get_pins $flop/CLK] arrival_max_rise]
    set insertion [format %.3f [expr {-$arrival / $late}]]
    puts $handle [join [list [get_full_name $port] chain_bound $insertion $insertion] ,]
  }
}
close $handle

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set report $views/${top}_$corner.timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 1 -format summary >> $report

if {!$::env(VIEWS_EXTRAS)} {
  exit
}

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

# The make include gives the options. M1 to M7 must be closed to the top's
# router, while M8 and M9 keep the block's straps, which the chip grid joins.
write_abstract_lef {*}$::env(VIEWS_ABSTRACT) $views/$top.lef

write_verilog -remove_cells {TAPCELL_* FILLER*} $views/$top.v
write_verilog -include_pwr_gnd $views/$top.pg.v

# -----------------------------------------------------------------------------
# Pin list
# -----------------------------------------------------------------------------

# The constraint of each port is read back from the timer, which writes one
# line for each port of a bus.
set constraints $views/${top}_func.written.sdc
write_sdc -digits 1 $constraints
set handle [open $constraints]
set text [string map [list "\\\n" " "] [read $handle]]
set constrained {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay (\S+) .* -max } $line -> side value]} {
    set kind ${side}_delay
  } elseif {[regexp {^set_max_delay .* (\S+)$} $line -> value]} {
    set kind max_delay
  } elseif {[regexp {^create_clock .*-period (\S+) } $line -> value]} {
    set kind clock_period
  } elseif {[regexp {^set_case_analysis (\S+) } $line -> value]} {
    set kind case_analysis
  } else {
    continue
  }
  foreach {match port} [regexp -all -inline {get_ports \{([^\}]*)\}} $line] {
    dict set constrained $port [list $kind $value]
  }
}
close $handle
file delete $constraints

set block [ord::get_db_block]
set die [$block getDieArea]
set microns [$block getDefUnits]

set widths {}
foreach bterm [$block getBTerms] {
  regexp {^([^\[]+)} [$bterm getName] -> base
  dict incr widths $base
}

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit ""
  set base $name
  regexp {^([^\[]+)\[(\d+)\]$} $name -> base bit

  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "views: port $name has no pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]

  set gaps [list \
    west  [expr {$x - [$die xMin]}] \
    east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] \
    north [expr {[$die yMax] - $y}]]
  set side west
  foreach {edge gap} $gaps {
    if {$gap < [dict get $gaps $side]} {
      set side $edge
    }
  }

  set kind ""
  set value ""
  if {[dict exists $constrained $name]} {
    lassign [dict get $constrained $name] kind value
  }
  lappend rows [list $name $base $bit [dict get $widths $base] \
    [string tolower [$bterm getIoType]] $layer $side \
    [format %.3f [expr {$x / $microns}]] [format %.3f [expr {$y / $microns}]] \
    $kind $value]
}

set handle [open $views/${top}_pins.csv w]
puts $handle "port,bus,bit,width,direction,layer,side,x_um,y_um,constraint,value"
foreach row [lsort -dictionary -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
puts "views: [llength $rows] ports in ${top}_pins.csv"
