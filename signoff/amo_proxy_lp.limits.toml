# ==============================================================================
# amo_proxy_lp.limits.toml: sign-off limits of the low-power 1.0 GHz part
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                        # twice the planned 50,000: a ceiling, not a target

[limits]
derate_percent = 5                    # on-chip variation, early and late
ir_drop_pct    = 3                    # static drop per rail
size_ratio     = 1.0                  # synthesized cells at most the ceiling above

[routing]
top_layer        = "M7"               # M8 and M9 carry the chip's power grid
top_supply_layer = "M9"

# ------------------------------------------------------------------------------
# Corners: setup at SS 0.63 V 100 C, hold also at FF
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------------
# Clock, by mode
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]       # hold, setup

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0                 # scan shift at 100 MHz on the same pin
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets, by interface and mode
# ------------------------------------------------------------------------------

[[timing.port]]
name   = ["clk"]
modes  = ["func", "shift"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["req_*", "cpl_*"]        # fabric links; the crossbar is across the die
modes     = ["func", "shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["host_*"]                # local host; the port controller abuts the block
modes     = ["func", "shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 2.0

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_atomic"    # workload to distinct lines, 56-cycle host read latency
max    = 2.0

[[goal]]
figure = "die_area_um2"               # outline frozen at 298.944 x 186.840 um: 1.6:1 from 54% utilization
min    = 55854.0
max    = 55855.5

# ------------------------------------------------------------------------------
# Power at TT on the workload run (estimate: SRAMs at no less than 0.6 mW idle
# plus 2.4 mW times their accesses per cycle). Release 1.1 drew 77.74 mW, of
# which 48.6 mW were SRAMs and 29.1 mW clock tree, flops and logic.
# ------------------------------------------------------------------------------

[[goal]]
figure = "power_mw"
max    = 60.0

[[goal]]
figure = "logic_power_mw"             # clock tree, flops and logic: all but the SRAMs
value  = "power_mw - macro_power_mw"
max    = 25.0
