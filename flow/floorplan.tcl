# =============================================================================
# floorplan.tcl: outline, macros, pins, taps, power grid and scan
# =============================================================================

set input_db ""
source flow/setup.tcl
source flow/lib/common.tcl
source flow/scan.tcl
run_hook floorplan

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Outline: 54 % of the core for cells and macros, 1.6:1
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.54
set aspect      1.6
set site_width  0.054
set row_height  0.270

# 8 rows and 40 sites, so that rows and the kit's tracks stay in step
set margin 2.16

# The die, not the core, is 1.6:1, so the core height solves
# aspect * h^2 + 2 * margin * (aspect - 1) * h = core area.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set linear      [expr {2 * $margin * ($aspect - 1)}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set core_height [snap $core_height $row_height]
set core_width  [snap [expr {$aspect * ($core_height + 2 * $margin) - 2 * $margin}] $site_width]
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# A speed grade drops into the slot of the released part, so FLOORPLAN_PINS
# names the released pin table, whose die replaces the one sized here.
set pin_table {}
if {[info exists ::env(FLOORPLAN_PINS)]} {
  set pin_table [read_pin_table $::env(FLOORPLAN_PINS)]
  lassign [dict get $pin_table die] die_width die_height
  set core_width  [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um (%.3f:1), core %.2f x %.2f um, utilization %.1f %%" \
  $cell_area $macro_area $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# Every fake RAM has its pins on its west edge, read data at the bottom and
# address and clock at the top. Each pair faces a pin channel: the west macro
# is mirrored (MY, or R180 in the south row) and the east one is not (R0, or
# MX in the south row). The north row keeps its data pins low and the south
# row, flipped, keeps them high, so all of them face the center band.

proc place_ram {name x y orientation} {
  global margin site_width row_height halo
  set inst [find_macro $name]
  set x [snap [expr {$margin + $x}] $site_width $margin]
  set y [snap [expr {$margin + $y}] $row_height $margin]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set keepout [dbu $halo]
  odb::dbBox_create $inst $keepout $keepout $keepout $keepout
}

set halo          2.0
set channel       11.0
set pair_gap      [expr {2 * $halo}]
set pocket        10.0
set small_channel 7.0

set ram_master [[find_macro u_rqf0] getMaster]
set ram_width  [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set pair_width [expr {2 * $ram_width + $channel}]
set pair_pitch [expr {$pair_width + $pair_gap}]

# The east region, free of macros over the full height, takes what is left.
set macro_rows_end [expr {$pocket + 3 * $pair_width + 2 * $pair_gap}]
set east_region    [expr {$core_width - $macro_rows_end}]
if {$east_region < 25.0} {
  error "floorplan: the east region is $east_region um wide; the macro rows need a wider core"
}

# the rows lie flush with the core's top and bottom edges
set north_y [expr {floor(($core_height - $ram_height) / $row_height) * $row_height}]
set south_y 0.0

set column 0
foreach {north_west north_east south_west south_east} {
  u_rqf0 u_rqf1 u_cpf0 u_cpf1
  u_opq0 u_opq1 u_opq2 u_opq3
  u_rdl0 u_rdl1 u_wrl0 u_wrl1
} {
  set west_x [expr {$pocket + $column * $pair_pitch}]
  set east_x [expr {$west_x + $ram_width + $channel}]
  place_ram $north_west $west_x $north_y MY
  place_ram $north_east $east_x $north_y R0
  place_ram $south_west $west_x $south_y R180
  place_ram $south_east $east_x $south_y MX
  incr column
}

# Context memories hang below the north row, right of the first pin channel.
# LNK and CNT stand on the south row, left of the operand channel. The two
# pairs must not overlap in x, since the band is lower than both together.
set context_master [[find_macro u_ctx0] getMaster]
set context_width  [microns [$context_master getWidth]]
set context_height [microns [$context_master getHeight]]
set context_x      [expr {$pocket + $ram_width + $channel}]
set context_y      [expr {floor(($north_y - 2 * $halo - $context_height) / $row_height) * $row_height}]
place_ram u_ctx0 $context_x $context_y MY
place_ram u_ctx1 [expr {$context_x + $context_width + $small_channel}] $context_y R0

set link_master [[find_macro u_lnk] getMaster]
set link_width  [microns [$link_master getWidth]]
set link_y      [expr {ceil(($ram_height + 2 * $halo) / $row_height) * $row_height}]
set count_x     [expr {$pocket + $pair_pitch + $ram_width - $link_width}]
set link_x      [expr {$count_x - $small_channel - $link_width}]
place_ram u_lnk $link_x  $link_y R180
place_ram u_cnt $count_x $link_y MX

set context_end [expr {$context_x + 2 * $context_width + $small_channel}]
if {$context_end + 2 * $halo > $link_x} {
  error "floorplan: the context and link memories overlap in x"
}

# -----------------------------------------------------------------------------
# Reset synchronizer in the southwest pocket
# -----------------------------------------------------------------------------

# The pocket also keeps room for the clock root buffer, which joins the
# group when the trunk is built. The legalizer places no other cell in it.
set pocket_region [odb::dbRegion_create $block reset_pocket]
$pocket_region setRegionType INCLUSIVE
odb::dbBox_create $pocket_region [dbu $margin] [dbu $margin] \
  [dbu [expr {$margin + $pocket - $halo}]] [dbu [expr {$margin + $ram_height}]]
set pocket_group [odb::dbGroup_create $pocket_region reset_sync]
set synchronizer 0
foreach inst [$block getInsts] {
  if {[regexp $sync_pattern [$inst getName]]} {
    $pocket_group addInst $inst
    incr synchronizer
  }
}
if {$synchronizer == 0} {
  error "floorplan: no reset synchronizer found"
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# -----------------------------------------------------------------------------
# Power grid: rails on M1 and M2, straps up to M9, pins on M9
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# A strap that only clips the end of a macro's M4 supply pins gets no via
# there (PDN-0110), so the M5 pair is shifted, one track at a time, to the
# offset that keeps both straps farthest from every pin end.
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set strap_step    0.048
set pin_ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] eq "M4"} {
        lappend pin_ends [microns [$box xMin]] [microns [$box xMax]]
      }
    }
  }
}
set strap_offset 0.3
set best_clearance -1.0
for {set step 0} {$step * $strap_step < $strap_pitch} {incr step} {
  set offset [expr {0.3 + $step * $strap_step}]
  set clearance 1.0
  foreach end $pin_ends {
    set phase [expr {fmod($end - $margin - $offset + $strap_pitch, $strap_pitch)}]
    foreach center [list 0.0 [expr {$strap_width + $strap_spacing}] $strap_pitch] {
      set distance [expr {abs($phase - $center) - $strap_width / 2}]
      set clearance [expr {min($clearance, $distance)}]
    }
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set strap_offset $offset
  }
}
puts [format "floorplan: M5 straps at offset %.3f um, %.3f um clear of the macros' pin ends" \
  $strap_offset $best_clearance]

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the cut spacing of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core's M5 straps cross the macros, and their M4 supply pins join them.
define_pdn_grid -name sram -macro -cells $macros -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

if {$pin_table ne ""} {
  place_pin_table $pin_table
} else {
  set die_left   0.0
  set die_bottom 0.0

  # clock and reset enter at the southwest corner, beside the pocket
  place_pin -pin_name clk   -layer M4 -location [list $die_left [expr {$margin + 1.0}]] -force_to_die_boundary
  place_pin -pin_name rst_n -layer M4 -location [list $die_left [expr {$margin + 2.0}]] -force_to_die_boundary

  # Scan ports: the enable and chains 0 to 7 under the pocket, chains 8 to 15
  # under the east region. In and out of a chain sit side by side.
  set pocket_start [expr {$margin + 1.0}]
  set pocket_step  [expr {($pocket - $halo - 2.0) / 17}]
  place_pin -pin_name scan_en -layer M5 -location [list $pocket_start $die_bottom] -force_to_die_boundary
  for {set chain 0} {$chain < 8} {incr chain} {
    set x [expr {$pocket_start + (2 * $chain + 1) * $pocket_step}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x + $pocket_step}]
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  }
  set east_start [expr {$margin + $macro_rows_end + $halo + 1.0}]
  set east_step  [expr {($die_width - $east_start - 2.0) / 16}]
  for {set chain 8} {$chain < 16} {incr chain} {
    set x [expr {$east_start + 2 * ($chain - 8) * $east_step}]
    place_pin -pin_name "scan_in\[$chain\]"  -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
    set x [expr {$x + $east_step}]
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x $die_bottom] -force_to_die_boundary
  }

  # fabric links on the west edge, within the center band
  set band_bottom [expr {$margin + $ram_height + $halo}]
  set band_top    [expr {$margin + $north_y - $halo}]
  set_io_pin_constraint -pin_names [get_ports {req_* cpl_*}] -region left:$band_bottom-$band_top
  set_io_pin_constraint -pin_names [get_ports {host_*}] -region right:*
  place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 2.0
}

# -----------------------------------------------------------------------------
# Scan replacement
# -----------------------------------------------------------------------------

set replaced [scan_replace scan_en]
puts "floorplan: $replaced flops replaced by scan flops"

write_db $build/2_floorplan.odb
