# =============================================================================
# shares.tcl: hold-buffer, SLVT and utilization shares
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(FLOW_BUILD)/6_final.odb
if {[info exists ::env(SHARES_INPUT)]} {
  set database $::env(SHARES_INPUT)
}

# A DEF needs the views first, an odb carries them.
if {[string match *.def $database]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_lef $platform/lef/$macro.lef
  }
  read_def $database
} else {
  read_db $database
}

set block [ord::get_db_block]
set per_micron [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

set hold_limit         10
set slvt_limit         25

# The outline was set at 54 % from the synthesized cells. Scan flops, repair,
# the tree and hold buffers add to them, and past 60 % they have grown by more
# than these account for.
set utilization_limit  60

# -----------------------------------------------------------------------------
# Count
# -----------------------------------------------------------------------------

# Hold repair names its buffers hold1, hold2 and so on.
set hold_pattern {^hold[0-9]+$}

set cells        0
set cell_area    0.0
set slvt_cells   0
set hold_cells   0
set hold_area    0.0
set tap_area     0.0
set macro_area   0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($per_micron * $per_micron)}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER" || ![string match CORE* $type]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($per_micron * $per_micron)}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set failures 0

proc verdict {passed} {
  global failures
  if {$passed} {
    return PASS
  }
  incr failures
  return FAIL
}

if {$cells == 0 || $core_area <= 0} {
  puts "shares: no standard cells or no core in $database  FAIL"
  exit 1
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts "Shares of [file tail $database]"
puts ""
puts [format "%-14s %8s  %-8s  %-6s  %s" item share limit result detail]
puts [format "%-14s %6.2f %%  %-8s  %-6s  %s" "hold buffers" $hold_share "< $hold_limit %" \
  [verdict [expr {$hold_share < $hold_limit}]] \
  [format "%d cells, %.1f of %.1f um2 of cells" $hold_cells $hold_area $cell_area]]
puts [format "%-14s %6.2f %%  %-8s  %-6s  %s" "SLVT cells" $slvt_share "<= $slvt_limit %" \
  [verdict [expr {$slvt_share <= $slvt_limit}]] \
  [format "%d of %d cells" $slvt_cells $cells]]
puts [format "%-14s %6.2f %%  %-8s  %-6s  %s" "utilization" $utilization "<= $utilization_limit %" \
  [verdict [expr {$utilization <= $utilization_limit}]] \
  [format "%.1f um2 of cells and taps, %.1f um2 of macros, core %.1f um2" \
     [expr {$cell_area + $tap_area}] $macro_area $core_area]]
puts ""
if {$failures > 0} {
  puts "shares: $failures items FAIL"
  exit 1
}
puts "shares: PASS"
