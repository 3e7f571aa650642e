# =============================================================================
# layout_picture.tcl: picture of a placed or routed DEF
# =============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set build   $::env(FLOW_BUILD)
set stage   3_place
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $build/$stage.def

# The power grid would hide the cells, and taps and endcaps add nothing.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Misc/Detailed view} true} \
  $build/$stage.png
