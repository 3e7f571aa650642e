# =============================================================================
# place.tcl: placement, scan chains, enable tree and repair
# =============================================================================

set input_db 2_floorplan
source flow/setup.tcl
source flow/lib/common.tcl
source flow/scan.tcl
run_hook place

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The conflict decision crosses from the east half to the ingress registers
# in the west band. Heavier weights on the late nets keep it short.
global_placement -timing_driven -routability_driven -density 0.60 \
  -timing_driven_net_weight_max 10 \
  -timing_driven_nets_percentage 20

# -----------------------------------------------------------------------------
# Clock gates beside their registers
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![regexp {(^|[./])u_cg_} [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach sink [$gated getITerms] {
    if {[$sink isInputSignal]} {
      lassign [inst_center [$sink getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Scan chains and enable tree
# -----------------------------------------------------------------------------

set lengths [stitch_chains 16 scan_in scan_out BUFx2_ASAP7_75t_R]
puts "place: scan chain lengths $lengths"

# Repair may leave scan_en alone, since the functional mode holds it by case
# analysis. Whatever load the placer left on the port net gets a tree here.
set tree [buffer_tree scan_en BUFx4_ASAP7_75t_R 24]
puts "place: $tree buffers added to the scan_en tree"

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Slew repair puts slow buffers on the wide enable nets of the ingress
# registers. Upsizing wins the time back. Threshold swaps wait for the clock
# tree, and pins keep their logic for the equivalence checker.
repair_timing -setup -skip_vt_swap -skip_size_down -skip_pin_swap

detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db      $build/3_place.odb
write_def     $build/3_place.def
write_verilog $build/3_place.v

estimate_parasitics -placement
set report $build/3_place.timing.rpt
report_tns -digits 1 > $report
report_wns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -corner ss -format full_clock_expanded >> $report
