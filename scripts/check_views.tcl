# =============================================================================
# check_views.tcl: hand-off views read back in a fresh session
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lef_dir  $platform/lef
set lib_dir  $platform/lib/NLDM
set views    $::env(VIEWS_DIR)
set top      amo_proxy
set corners  {SS TT FF}
set macros   {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}

set_thread_count $::env(FLOW_THREADS)
set failures 0

proc verdict {item passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-34s %-52s %s" $item $detail [expr {$passed ? "PASS" : "FAIL"}]]
}

# sorted names of ports or library pins
proc names {objects} {
  lsort [lmap object $objects {get_name $object}]
}

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

set files [list $top.lef $top.v $top.pg.v $top.gds ${top}_pins.csv \
  ${top}_func.sdc ${top}_shift.sdc clock_report.txt]
foreach corner $corners {
  lappend files ${top}_$corner.lib ${top}_$corner.spef
}
set missing {}
foreach name $files {
  set path $views/$name
  if {![file exists $path] || [file size $path] == 0} {
    lappend missing $name
  }
}
verdict "views written, non-empty" [expr {[llength $missing] == 0}] \
  [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[llength $files] files"}]
if {[llength $missing]} {
  puts "check views: $failures items FAIL"
  exit 1
}

# -----------------------------------------------------------------------------
# Pin list
# -----------------------------------------------------------------------------

set handle [open $views/${top}_pins.csv]
set header [gets $handle]
set listed {}
while {[gets $handle line] >= 0} {
  lappend listed [lindex [split $line ,] 0]
}
close $handle
set listed [lsort $listed]
verdict "pin list" [expr {[string match port,* $header] && [llength $listed] > 0}] \
  "[llength $listed] ports"

# -----------------------------------------------------------------------------
# Netlists and parasitics on the cells of the kit, SS
# -----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}

read_verilog $views/$top.v
link_design $top
set ports [names [get_ports *]]
verdict "netlist $top.v" [expr {$ports eq $listed}] \
  "[llength [get_cells *]] cells, [llength $ports] ports as listed"

# A driver without parasitics is allowed only where nothing loads its net,
# such as an SRAM's unused read bits.
foreach corner $corners {
  read_spef $views/${top}_$corner.spef
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set drivers [lmap line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    set pin
  }]
  set loaded 0
  foreach driver $drivers {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  verdict "parasitics ${top}_$corner.spef" [expr {$loaded == 0}] \
    "[llength $drivers] drivers without, $loaded of them loaded"
}

foreach mode {func shift} {
  set status [catch {read_sdc $views/${top}_$mode.sdc} message]
  verdict "constraints ${top}_$mode.sdc" [expr {$status == 0}] \
    [expr {$status ? $message : "[llength [all_clocks]] clock"}]
}

read_verilog $views/$top.pg.v
link_design $top
set physical [names [get_ports *]]
verdict "netlist $top.pg.v" [expr {[lsort [concat $listed VDD VSS]] eq $physical}] \
  "[llength [get_cells *]] cells, [llength $physical] ports with VDD and VSS"

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

read_lef $views/$top.lef
set master [[ord::get_db] findMaster $top]
set pins {}
if {$master ne "NULL"} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
}
set pins [lsort $pins]
set size ""
if {$master ne "NULL"} {
  set size [format "%.3f x %.3f um" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}
verdict "abstract $top.lef" [expr {$master ne "NULL" && $pins eq $listed}] \
  "$size, [llength $pins] signal pins as listed"

# -----------------------------------------------------------------------------
# Timing models
# -----------------------------------------------------------------------------

foreach corner $corners {
  set library ${top}_[string tolower $corner]
  set status [catch {read_liberty $views/${top}_$corner.lib} message]
  set cell [get_lib_cells -quiet $library/$top]
  set model_pins {}
  if {!$status && $cell ne ""} {
    set model_pins [names [get_lib_pins -quiet $library/$top/*]]
  }
  verdict "timing model ${top}_$corner.lib" [expr {!$status && $model_pins eq $listed}] \
    [expr {$status ? $message : "cell $library/$top, [llength $model_pins] pins as listed"}]
}

if {$failures > 0} {
  puts "check views: $failures items FAIL"
  exit 1
}
puts "check views: PASS"
