# ==============================================================================
# amo_proxy_1100_func.sdc: functional mode of the 1.1 GHz grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# scan_en is low in functional operation, so the scan flops take D and the
# clock gates open only on their functional enables
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fake RAMs have a typical view only, so they carry twice the derate of the
# standard cells at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Views for the port integrator are written with SDC_DRIVERS=0, because the
# timing model would otherwise count the clock driver into every arc.
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
    set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

set_load 4 [all_outputs]
set_load 2 [get_ports -filter "direction == output" host_*]

# ------------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fabric links
set fabric_in  [get_ports -filter "direction == input"  {req_* cpl_*}]
set fabric_out [get_ports -filter "direction == output" {req_* cpl_*}]
set_input_delay  {*}$outside -max 500 $fabric_in
set_input_delay  {*}$outside -min   0 $fabric_in
set_output_delay {*}$outside -max 500 $fabric_out
set_output_delay {*}$outside -min   0 $fabric_out

# local host
set host_in  [get_ports -filter "direction == input"  host_*]
set host_out [get_ports -filter "direction == output" host_*]
set_input_delay  {*}$outside -max 400 $host_in
set_input_delay  {*}$outside -min   0 $host_in
set_output_delay {*}$outside -max 400 $host_out
set_output_delay {*}$outside -min   0 $host_out

# scan chains
set scan_in  [get_ports -filter "direction == input"  scan_in*]
set scan_out [get_ports -filter "direction == output" scan_out*]

# The layout stitches the chains after its first global placement. Until then
# the chain ports drive and read nothing, and the exceptions below would match
# no path.
set chain_nets [get_nets -quiet scan_in*]
set stitched [expr {[llength $chain_nets] > 0 &&
    [llength [get_pins -quiet -of_objects $chain_nets -filter "direction == input"]] > 0}]

if {$stitched} {
    # The chain ports have a budget in shift alone. While scan_en is low,
    # scan_in reaches only SI pins, which the flops ignore, and scan_out
    # carries no function, so both are bounded at half a cycle instead.
    set_max_delay 450 -ignore_clock_latency -from $scan_in
    set_max_delay 450 -ignore_clock_latency -to   $scan_out

    # With a bound in place of a clocked budget, these ports have no hold
    # requirement in this mode either.
    set_false_path -hold -from $scan_in
    set_false_path -hold -to   $scan_out
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and only clears the two-stage reset
# synchronizer, which sits beside the pin. Its wire is bounded at half a cycle
# in place of an input delay.
set_max_delay 450 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves the release itself, so removal checks at its
# clear pins have no meaning for the pin.
set_false_path -hold -from [get_ports rst_n]
