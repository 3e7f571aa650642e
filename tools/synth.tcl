# ==============================================================================
# synth.tcl: gatesyn synthesis of amo_proxy
# ==============================================================================

set top     amo_proxy
set out_dir $::env(SYN)
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# SLVT is left to the layout's repair, since it is capped at a quarter of the
# cells. The macros come last, because the first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

set tech_dir $::env(FLOW_HOME)/platforms/asap7
read_lef -tech $tech_dir/lef/asap7_tech_1x_201209.lef
flow_source $tech_dir/setRC.tcl

# Every flop must be DFFHQNx*, which the layout swaps for its SDFH scan twin.
# DFFHQx4 has no such twin. The reset synchronizer keeps DFFASRHQNx1, the only
# flop with an asynchronous clear, and stays off the chains.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set list [open rtl/rtl.f]
set sources [split [string trim [read $list]] "\n"]
close $list

set locks [expr {[info exists ::env(LOCKS)] ? $::env(LOCKS) : 32}]
read_slang -top $top -G LOCKS=$locks {*}$sources
set_reset_inputs rst_n

# Registers stay as written, so that the layout's netlist can be matched to
# the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units kept for the cell count
set units {amo_ingress amo_conflict amo_issue amo_alu amo_completion amo_config}
set_keep_hierarchy {*}$units

# SYNTH_SDC names the functional constraints of another speed grade.
set sdc_file sdc/amo_proxy_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc_file $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, not from the
# clock pin. Without a latency of zero, synthesis would charge the estimated
# tree depth to every output path and credit it to every input path.
set_clock_latency 0 [get_clocks clk]

# A clock gate whose enable turns out constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical *u_icg]

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results               > $out_dir/results.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_cell_usage            > $out_dir/cell_usage.txt

# Cells inside a kept unit are named unit/cell, the rest belong to the top.
set rows    {u_ingress u_conflict u_issue u_alu u_completion u_config top total}
set columns {cells registers gates macros cell_area macro_area}
foreach row $rows {
    foreach column $columns {
        set count($row,$column) 0
    }
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set area [get_property $cell area]
    set ref  [get_property $cell ref_name]
    set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    foreach row [list $unit total] {
        if {[get_property $cell is_macro]} {
            incr count($row,macros)
            set count($row,macro_area) [expr {$count($row,macro_area) + $area}]
            continue
        }
        incr count($row,cells)
        set count($row,cell_area) [expr {$count($row,cell_area) + $area}]
        if {[string match DFF* $ref]} { incr count($row,registers) }
        if {[string match ICG* $ref]} { incr count($row,gates) }
    }
}

set report [open $out_dir/cells_by_unit.txt w]
set layout "%-14s %8s %10s %6s %7s %14s %15s"
puts $report "# $top, LOCKS=$locks"
puts $report [format $layout unit cells registers gates macros cell_area_um2 macro_area_um2]
foreach row $rows {
    puts $report [format $layout $row $count($row,cells) $count($row,registers) $count($row,gates) \
        $count($row,macros) [format %.1f $count($row,cell_area)] [format %.1f $count($row,macro_area)]]
}
close $report
