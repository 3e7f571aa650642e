# =============================================================================
# pin_table.tcl: die and pin shapes of a released layout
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
read_def $::env(PIN_DEF)

set block [ord::get_db_block]
set die   [$block getDieArea]
set rows  0

set handle [open $::env(PIN_TABLE) w]
puts $handle "# [file tail $::env(PIN_TABLE)]: die and pins of [file tail $::env(PIN_DEF)], in database units"
puts $handle "# Written by scripts/pin_table.tcl (make pin-table); not edited by hand."
puts $handle "units,[[ord::get_db_tech] getDbUnitsPerMicron]"
puts $handle "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
# The supply pins come from the power grid, which the floorplan builds anew.
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $handle [join [list pin [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
      incr rows
    }
  }
}
close $handle
puts "pin table: $rows pin shapes of $ports signal ports"
