# =============================================================================
# amo_proxy.toml: sign-off configuration of the flat block
# =============================================================================

include = "signoff/amo_proxy.limits.toml"
design  = "design.json"
# The port audit behind sdc, constrained, exceptions and clocks searches from
# every port bit alone, and took 161 of its 180 minutes at 3 in run R07.
patience = 5

[vars]
build = "build"

[files]
synth = "$build/synth/amo_proxy.v"
def   = "$build/pnr/6_final.def"
gds   = "$build/pnr/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/amo_proxy_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/amo_proxy_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Scan, added by the layout
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "edge port reset, asserted asynchronously and released through reset_sync"

# -----------------------------------------------------------------------------
# Power: SRAMs at their basis figure (estimate)
# -----------------------------------------------------------------------------

# Each SRAM draws 0.6 mW idle plus 2.4 mW times its accesses per cycle on the
# workload (plan section 8). The check adds one figure per cell to each
# instance's own view power, so each figure below is the least that lifts
# every instance of the cell to its basis. Written by `make sram-power` from
# the measured rates and the views' power of run R10.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeram7_64x256 = 0.125
fakeram_256x64  = 0.169
fakeram7_256x32 = 0.168
