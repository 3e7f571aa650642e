# =============================================================================
# extract_spef.tcl: parasitics of the final DEF in OpenROAD
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(EXTRACT_DEF)

# The rules hold no via resistance and the kit's LEF gives none, so the
# platform's values go in, with V9 taken as V8.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  V1 17.2   V2 17.2   V3 17.2
  V4 11.8   V5 11.8
  V6  8.2   V7  8.2
  V8  6.3   V9  6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
