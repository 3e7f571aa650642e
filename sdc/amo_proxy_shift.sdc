# ==============================================================================
# amo_proxy_shift.sdc: scan shift mode constraints at 100 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# scan_en is held high for the whole shift, so every scan flop takes SI and
# every clock gate is open through its test enable
set_case_analysis 1 [get_ports scan_en]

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
set scan_inputs  [get_ports -filter "direction == input"  scan_*]
set scan_outputs [get_ports -filter "direction == output" scan_*]
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min    0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min    0 $scan_outputs

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and only clears the two-stage reset
# synchronizer, which sits beside the pin. Its wire is bounded at 500 ps, as
# in the functional mode, in place of an input delay.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves the release itself, so removal checks at its
# clear pins have no meaning for the pin.
set_false_path -hold -from [get_ports rst_n]
