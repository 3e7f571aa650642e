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
# Power: each SRAM counted at its full-rate figure (estimate)
# -----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64  = 3.0
fakeram7_256x32 = 3.0

# -----------------------------------------------------------------------------
# Faults: hazards of the design review
# -----------------------------------------------------------------------------

[[fault]]
patch = "tests/faults/conflict_back_to_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/link_forward_missing.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/release_pair_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/save_dropped_on_read.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/saved_overtaken.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/count_unreserved.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/error_keeps_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/credit_in_reset.patch"
fails = "bench"
