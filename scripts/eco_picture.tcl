# =============================================================================
# eco_picture.tcl: pictures of the ECO's new cells
# =============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set build   $::env(FLOW_BUILD)
set stage   $::env(PICTURE_STAGE)
set width   1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $build/$stage.def

# New cells in the highlight colour, over the cells without wires. The
# highlight needs the GUI, which runs off screen.
set block [ord::get_db_block]
set xs {}
set ys {}
foreach pattern {eco_* *window_cover* *decode_fits*} {
  gui::select Inst $pattern "" "" 1 0
}
foreach inst [$block getInsts] {
  if {[string match eco_* [$inst getName]] && ![string match eco_tie* [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}

set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Nets/Signal false}
  {Nets/Clock false}
  {Instances/Physical/* false}
}
set flags [concat {*}[lmap option $options {list -display_option $option}]]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
save_image -width $width -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  {expr {double($value) / $units}}] {*}$flags $build/${stage}.png

# the part of the die that holds the new cells, with a margin of 5 um
set margin [expr {5 * $units}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
                            [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                            [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
                            [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {expr {double($value) / $units}}]
save_image -width $width -area $area {*}$flags $build/${stage}_cells.png
