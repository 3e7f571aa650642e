# =============================================================================
# clock_slew.tcl: worst clock-pin slew of the final layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set views    $::env(VIEWS_DIR)
set corner   TT
if {[info exists ::env(CLOCK_SLEW_CORNER)]} {
  set corner $::env(CLOCK_SLEW_CORNER)
}
set limit 60.0
set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# One corner, with its parasitics from the views
# -----------------------------------------------------------------------------

set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
              SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  foreach {group release} $releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

read_db $::env(FLOW_BUILD)/6_final.odb
read_spef $views/amo_proxy_$corner.spef
set ::clock_tree_built 1
read_sdc sdc/amo_proxy_func.sdc

# -----------------------------------------------------------------------------
# Slew at every register and SRAM clock pin
# -----------------------------------------------------------------------------

set worst 0.0
set worst_pin ""
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "clock_slew: no slew at [get_full_name $pin]"
  }
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  error "clock_slew: no clock pins found"
}

set result PASS
if {$worst > $limit} {
  set result FAIL
}
puts [format "clock slew at %s: worst of %d clock pins %.1f ps at %s, limit %.0f ps" \
  $corner $count $worst $worst_pin $limit]
puts "clock slew: $result"
if {$result ne "PASS"} {
  exit 1
}
