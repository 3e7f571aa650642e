# =============================================================================
# layout_picture.tcl: picture of a placed or routed DEF
# =============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set build   $::env(FLOW_BUILD)
set stage   3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set output $build/$stage.png
if {[info exists ::env(PICTURE_OUTPUT)]} {
  set output $::env(PICTURE_OUTPUT)
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $build/$stage.def

# The power grid would hide the cells, and taps, endcaps and fill add
# nothing. On a routed layout the signal wires would hide everything else, so
# only the clock network's wires are drawn.
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Instances/Physical/* false}
  {{Misc/Detailed view} true}
}
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
  lappend options {Nets/Signal false} {Nets/Clock true}
}
save_image -width $width {*}[concat {*}[lmap option $options {list -display_option $option}]] \
  $output
