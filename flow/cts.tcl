# =============================================================================
# cts.tcl: clock trunk, tree, SRAM clocks and timing repair
# =============================================================================

set input_db 3_place
source flow/setup.tcl
source flow/lib/common.tcl
source flow/lib/clock.tcl
run_hook cts

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# -----------------------------------------------------------------------------
# Floorplan figures
# -----------------------------------------------------------------------------

lassign [core_box] core_left core_bottom core_right core_top
set third [expr {($core_right - $core_left) / 3.0}]

# the band between the macro rows, from the west pair of each row
set north_box [[find_macro u_rqf0] getBBox]
set south_box [[find_macro u_cpf0] getBBox]
set band_middle [expr {([microns [$south_box yMax]] + [microns [$north_box yMin]]) / 2.0}]

set pin_box [[$block findBTerm clk] getBBox]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]

# -----------------------------------------------------------------------------
# Sinks by region
# -----------------------------------------------------------------------------

set region_names {west center east}

proc region_of {inst} {
  global core_left third region_names
  set x [lindex [inst_point $inst] 0]
  return [lindex $region_names [expr {min(2, max(0, int(($x - $core_left) / $third)))}]]
}

# SRAM clock pins leave the net now and join the register tree once it is
# built, so that the tree builder does not give them a macro tree of their
# own.
set sram_pins {}
set gates {}
set regions {west {} center {} east {}}
foreach iterm [clock_sinks $clock_net] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    $iterm disconnect
    lappend sram_pins $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    dict lappend regions [region_of $inst] $iterm
  }
}

# -----------------------------------------------------------------------------
# Clock gates by region
# -----------------------------------------------------------------------------

# A gate whose registers lie in more than one region gets a copy in each
# region that holds at least this many of them, so no gated tree crosses the
# die. Registers in smaller groups stay with the gate of their nearest region.
set least_branch 32
foreach gate [lsort $gates] {
  set gated [[$gate findITerm GCLK] getNet]
  set by_region {}
  foreach iterm [clock_sinks $gated] {
    dict lappend by_region [region_of [$iterm getInst]] $iterm
  }
  set kept {}
  dict for {region sinks} $by_region {
    if {[llength $sinks] >= $least_branch} {
      lappend kept $region
    }
  }
  if {[llength $kept] < 2} {
    continue
  }

  set branches {}
  dict for {region sinks} $by_region {
    set nearest [lindex $kept 0]
    foreach other $kept {
      set distance [expr {abs([lsearch $region_names $other] - [lsearch $region_names $region])}]
      if {$distance < abs([lsearch $region_names $nearest] - [lsearch $region_names $region])} {
        set nearest $other
      }
    }
    dict lappend branches $nearest {*}$sinks
  }

  # the largest branch keeps the gate, the others get copies
  set largest [lindex $kept 0]
  foreach region $kept {
    if {[llength [dict get $branches $region]] > [llength [dict get $branches $largest]]} {
      set largest $region
    }
  }
  foreach region $kept {
    if {$region eq $largest} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block [$gate getName]_${region}_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm [dict get $branches $region] {
      move_pin $iterm $copy_net
    }
    lappend gates $copy
    puts "cts: [$copy getName] takes [llength [dict get $branches $region]] registers"
  }
}

# A branch of more than this many registers needs a third level of buffers
# below its gate, which the taps' trees then have to match. Such a branch is
# halved across its longer side until it fits, and each half gets a copy of
# the gate, numbered after the gate of the RTL.
set most_branch 160
set copies {}
for {set index 0} {$index < [llength $gates]} {incr index} {
  set gate [lindex $gates $index]
  set gated [[$gate findITerm GCLK] getNet]
  set sinks [clock_sinks $gated]
  if {[llength $sinks] <= $most_branch} {
    continue
  }
  set points [lmap iterm $sinks {concat [list $iterm] [inst_point [$iterm getInst]]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [lrange $sorted [expr {[llength $sorted] / 2}] end]

  regsub {(_(west|center|east))?(_[0-9]+)?$} [$gate getName] {} origin
  dict incr copies $origin
  set name ${origin}_[expr {[dict get $copies $origin] + 1}]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block ${name}_gclk]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach point $half {
    move_pin [lindex $point 0] $copy_net
  }
  lappend gates $copy
  incr index -1
  puts "cts: $name takes [llength $half] registers"
}

# every gate stands at the middle of its registers
foreach gate $gates {
  set points [lmap iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {inst_point [$iterm getInst]}]
  $gate setLocation [dbu [mean [lmap point $points {lindex $point 0}]]] \
                    [dbu [mean [lmap point $points {lindex $point 1}]]]
  $gate setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Trunk: root, two repeaters and three taps
# -----------------------------------------------------------------------------

# Each tap stands on the band's middle line at the mean x of its sinks.
set tap_x {}
dict for {region sinks} $regions {
  dict set tap_x $region [mean [lmap iterm $sinks {lindex [inst_point [$iterm getInst]] 0}]]
}
puts [format "cts: taps at x %.1f, %.1f and %.1f um, y %.1f um; sinks %d, %d and %d" \
  {*}[dict values $tap_x] $band_middle {*}[lmap sinks [dict values $regions] {llength $sinks}]]

# The root stands in the southwest pocket beside the pin. The first repeater
# turns the trunk east at the band's west end, and the second stands midway
# between the outer taps, so the west and east taps are driven over equal
# lengths. These few cells are SLVT, because the trunk takes most of the
# insertion budget.
set trunk_master BUFx16f_ASAP7_75t_SL
set root   [add_clock_buffer clk_root $trunk_master [expr {$core_left + 1.0}] $pin_y $clock_net]

# The legalizer keeps cells outside the pocket's fence unless they belong to
# its group, and would move the root some 44 um east, away from the pin.
[$block findGroup reset_sync] addInst $root
set turn   [add_clock_buffer clk_turn $trunk_master [expr {$core_left + 1.0}] $band_middle [output_net $root]]
set spread_x [expr {([dict get $tap_x west] + [dict get $tap_x east]) / 2.0}]
set spread [add_clock_buffer clk_spread $trunk_master $spread_x $band_middle [output_net $turn]]

set taps {}
set tap_nets {}
dict for {region sinks} $regions {
  set tap [add_clock_buffer clk_tap_$region $trunk_master [dict get $tap_x $region] $band_middle [output_net $spread]]
  foreach iterm $sinks {
    move_pin $iterm [output_net $tap]
  }
  lappend taps $tap
  lappend tap_nets [output_net $tap]
}
set trunk [list $root $turn $spread {*}$taps]

# Each gate starts as a sink of its region's tap. The tree builder then
# finds it a place in the tap's tree that allows for the gated tree below it.
foreach gate $gates {
  set tap [lindex $taps [lsearch $region_names [region_of $gate]]]
  move_pin [$gate findITerm CLK] [output_net $tap]
}

# -----------------------------------------------------------------------------
# SRAM clock chains
# -----------------------------------------------------------------------------

# The SRAM clock pins get a trunk of their own from the root: a turn beside
# the registers' one and two spread buffers, for the macros west and east of
# the registers' spread buffer. Their long feeds thus load neither the taps
# nor the registers' trunk. Each pin then gets a chain from its spread
# buffer: a feeder on the run of that net along the band, level with the
# macro's pins, and a buffer at the end of the macro's pin edge nearer the
# band, which drives the channel's length to the pin at its closed end. The
# chains are in place before the tree is built, and the pins join them after
# it.
set sram_turn [add_clock_buffer clk_sram_turn $trunk_master [expr {$core_left + 1.0}] $band_middle [output_net $root]]
set sram_sides {}
foreach pin $sram_pins {
  set x [lindex [iterm_point $pin] 0]
  dict lappend sram_sides [expr {$x < $spread_x ? "west" : "east"}] $x
}
set sram_spreads {}
dict for {side xs} $sram_sides {
  set buffer [add_clock_buffer clk_sram_spread_$side $trunk_master [mean $xs] $band_middle [output_net $sram_turn]]
  dict set sram_spreads $side $buffer
  lappend trunk $buffer
}
lappend trunk $sram_turn

foreach pin $sram_pins {
  set macro [$pin getInst]
  lassign [iterm_point $pin] pin_x pin_y
  set box [$macro getBBox]
  set side [expr {abs($pin_x - [microns [$box xMin]]) < abs($pin_x - [microns [$box xMax]]) ? -3.0 : 3.0}]
  set low  [expr {[microns [$box yMin]] + 1.0}]
  set high [expr {[microns [$box yMax]] - 1.0}]
  set mouth_y [expr {abs($low - $band_middle) < abs($high - $band_middle) ? $low : $high}]
  regexp {u_([a-z0-9]+)} [$macro getName] -> short
  set sram_spread [dict get $sram_spreads [expr {$pin_x < $spread_x ? "west" : "east"}]]
  set feeder [add_clock_buffer clk_sram_${short}_feed BUFx4_ASAP7_75t_L [expr {$pin_x + $side}] $band_middle \
    [output_net $sram_spread]]
  set mouth  [add_clock_buffer clk_sram_$short [lindex $mouth_sizes 0] [expr {$pin_x + $side}] $mouth_y \
    [output_net $feeder]]
  dict set srams $pin [list $feeder $mouth [macro_partners $macro [[$pin getMTerm] getName]]]
  lappend trunk $feeder $mouth
}

# -----------------------------------------------------------------------------
# Trunk cells held, wires ruled
# -----------------------------------------------------------------------------

# The trunk is legalized and then fixed, so that neither the tree builder nor
# repair moves or resizes it.
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk {get_cells [$inst getName]}]

# Double spacing on the trunk's layers, at the least width. The kit allows
# no width between 0.032 and 0.16 um on M6 and M7. The router takes a double
# width back to the least one and drops the spacing with it, and 0.16 um
# wires left a RECTONLY marker where they narrow into a pin.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach buffer [concat [list $root $turn $spread $sram_turn] [dict values $sram_spreads]] {
  assign_ndr -ndr clock_trunk -net [[output_net $buffer] getName]
}
run_hook cts_trunk

# -----------------------------------------------------------------------------
# Tree: gated branches first, then the taps
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer M5

# The tree buffers are SLVT like the trunk. In LVT the ungated tap trees and
# the gated branches both ended some 20 ps later, past the insertion limit.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                   BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
unset_dont_use $clock_buffers

# The gated trees are built first, so that the taps' trees see how long each
# gated branch is and place its gate early enough to balance it.
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers \
  -max_skew 30 -max_slew 60 -apply_ndr none
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $clock_buffers \
  -max_skew 30 -max_slew 60 -apply_ndr none
set_dont_use $clock_buffers

# The tree builder starts each tap's tree with a buffer of its own right
# beside the tap. The tap drives that buffer's loads itself, which saves a
# stage on every register.
foreach net $tap_nets {
  set sinks [clock_sinks $net]
  set first [[lindex $sinks 0] getInst]
  if {[llength $sinks] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    remove_buffers [get_cells [$first getName]]
  }
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock pins on their chains
# -----------------------------------------------------------------------------

# Each pin joins its chain, and the chain takes the sizes that bring the
# clock nearest the offset before the registers that the macro exchanges data
# with. A second round corrects for the other chains' changes. The trunk
# runs on M6 and M7, far faster than the estimate for clock wires says, so
# the chains are timed on global routes.

set chain_cells [concat {*}[lmap entry [dict values $srams] {lrange $entry 0 1}]]
unset_dont_touch [get_cells [lmap inst $chain_cells {$inst getName}]]
dict for {pin entry} $srams {
  $pin connect [output_net [lindex $entry 1]]
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route
estimate_parasitics -global_routing

# The tree builder balances each tap's tree on its own, so the trees can end
# 20 to 30 ps apart, and the port registers sit at both ends of the band. A
# tap whose registers come early takes the slower size that brings them
# nearest the latest tap's.
set tap_sizes {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R
               BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set tap_registers {}
foreach tap $taps {
  dict set tap_registers $tap [register_pins_below [output_net $tap]]
}
set tap_means [lmap tap $taps {mean [lmap iterm [dict get $tap_registers $tap] {late_arrival $iterm}]}]
set latest [tcl::mathfunc::max {*}$tap_means]
unset_dont_touch [get_cells [lmap tap $taps {$tap getName}]]
foreach tap $taps {
  set best ""
  set best_error 1e9
  foreach size $tap_sizes {
    replace_cell [$tap getName] $size
    estimate_parasitics -global_routing
    set error [expr {abs($latest - [mean [lmap iterm [dict get $tap_registers $tap] {late_arrival $iterm}]])}]
    if {$error < $best_error} {
      set best_error $error
      set best $size
    }
  }
  replace_cell [$tap getName] $best
  estimate_parasitics -global_routing
  puts [format "cts: %s as %s, registers %.1f ps from the latest tap's" [$tap getName] $best $best_error]
}
set_dont_touch [get_cells [lmap tap $taps {$tap getName}]]

foreach round {1 2} {
  dict for {pin entry} $srams {
    set early [size_sram_chain $pin [lindex $entry 2] {estimate_parasitics -global_routing}]
    if {$round == 2} {
      lassign $entry feeder mouth partners
      puts [format "cts: %s with %s and %s, %.1f ps ahead of %d registers" [[$pin getInst] getName] \
        [[$mouth getMaster] getName] [[$feeder getMaster] getName] $early [llength $partners]]
    }
  }
}

# The taps and chains changed size, so they are legalized again.
foreach inst [concat $taps $chain_cells] {
  $inst setPlacementStatus PLACED
}
detailed_placement

# The tree is balanced by design, with the SRAM offsets and the port group, so
# repair leaves its cells alone.
set clock_cells [lmap inst [clock_network_cells $clock_net] {$inst getName}]
set_dont_touch [get_cells $clock_cells]
puts "cts: [llength $clock_cells] clock cells"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival once the tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

unset_dont_use $slvt_cells
repair_limits 10
repair_timing -setup -skip_pin_swap

# Hold is repaired at both corners, FF binding, with a margin for the
# difference between estimated and extracted wires.
set hold_margin 10
repair_timing -hold -skip_pin_swap -hold_margin $hold_margin

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

# In shift mode the scan inputs have a clocked budget with a minimum of 0 ps,
# which the functional constraints read here replace with a bound, so hold
# repair never sees them. Each one gets the delay that repair gives the
# other inputs at FF (3 + 8 + 30 + 8 = 49 ps), five BUFx2 of about 11 ps.
set port_cells {}
set scan_delay 5
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set point [list [microns [$box xMin]] [microns [$box yMin]]]
  for {set index 0} {$index < $scan_delay} {incr index} {
    lappend port_cells [get_full_name [insert_buffer -net [[$bterm getNet] getName] \
      -buffer_cell BUFx2_ASAP7_75t_R -location $point -buffer_name scan_delay]]
  }
}

# Sign-off asks for a buffer between every port that switches and the logic
# behind it. The handshake ports still meet their reset gates directly.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] eq "clk"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    lappend port_cells [get_full_name [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name port_buffer]]
  }
}
set_dont_touch [get_cells $port_cells]
puts "cts: [llength $port_cells] port buffers and scan input delays"

detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db $build/4_cts.odb

estimate_parasitics -placement
set report $build/4_cts.timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 10 -corner ss -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -corner ff -format full_clock_expanded >> $report
