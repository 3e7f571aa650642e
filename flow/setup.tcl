# =============================================================================
# setup.tcl: libraries, design and settings for every stage
# =============================================================================

set platform  $::env(FLOW_HOME)/platforms/asap7
set lef_dir   $platform/lef
set lib_dir   $platform/lib/NLDM
set build     $::env(FLOW_BUILD)
set top       amo_proxy
set macros    {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Liberty: setup at SS, hold at FF
# -----------------------------------------------------------------------------

define_corners ss ff

set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
              SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach {corner tag} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    foreach {group release} $releases {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  # the SRAM views have one corner, so both corners read the same file
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# -----------------------------------------------------------------------------
# Design: the netlist at the floorplan, the previous database after it
# -----------------------------------------------------------------------------

# FLOW_NETLIST names another netlist, such as a stand-in or an older run.
set netlist_file [file dirname $build]/synth/$top.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist_file $::env(FLOW_NETLIST)
}

if {$input_db eq ""} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $lef_dir/$macro.lef
  }
  read_verilog $netlist_file
  link_design $top
} else {
  read_db $build/$input_db.odb
}

# -----------------------------------------------------------------------------
# Constraints: the functional mode
# -----------------------------------------------------------------------------

# FLOW_SDC names the functional constraints of another speed grade.
set func_sdc sdc/amo_proxy_func.sdc
if {[info exists ::env(FLOW_SDC)]} {
  set func_sdc $::env(FLOW_SDC)
}
read_sdc $func_sdc

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $platform/setRC.tcl

# M8 and M9 carry only the power grid, and the kit gives them no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# -----------------------------------------------------------------------------
# Cell choice
# -----------------------------------------------------------------------------

# Fractional drives crowd the pin tracks and DFFHQx4 has no scan twin. The
# design has no falling-edge flops or latches, and its clock gates stay as
# instantiated.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFL*_ASAP7*
  DHL*_ASAP7*
  DLL*_ASAP7*
  ICG*_ASAP7*
  SDFL*_ASAP7*
}
set_dont_use $dont_use_cells

# SLVT is locked here, and the stages whose timing repair may use it unlock it.
set slvt_cells *_ASAP7_75t_SL
set_dont_use $slvt_cells

# -----------------------------------------------------------------------------
# Routing layers: signals up to M7, M8 and M9 for power
# -----------------------------------------------------------------------------

# A new floorplan has no tracks yet, so it sets these once it has made them.
set signal_layers M2-M7
set clock_layers  M4-M7
if {$input_db ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
