# =============================================================================
# amo_proxy_eco.toml: sign-off configuration of release 1.1, the ECO
# =============================================================================

include = "signoff/amo_proxy.limits.toml"
design  = "eco/design.json"
patience = 5

[vars]
build = "build"

# The design is the patched copy of the sources, its reference netlist the
# patched copy synthesized, and its layout the ECO on the routed 1.0 database.
[files]
synth = "$build/eco/synth/amo_proxy.v"
def   = "$build/eco/pnr/7_eco.def"
gds   = "$build/eco/pnr/7_eco.gds"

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


# -----------------------------------------------------------------------------
# Frozen against the 1.0 final database
# -----------------------------------------------------------------------------

# The ECO keeps every 1.0 cell where it stood. The patch removes three gates
# that drove only the old next state of decode_op and stage_status, and adds
# two registers to the clock tree's sinks, on the clock nets of window_ok and
# decode_atomic.
[frozen]
start  = "$build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_ingress._15787_",                  # removed: old next state of decode_op
  "u_completion._16767_",               # removed: old next state of stage_status
  "u_completion._16912_",               # removed: old next state of stage_status
  "u_ingress.window_cover$_DFF_P_",     # added sink: the new register beside window_ok
  "u_ingress.decode_fits$_DFF_P_",      # added sink: the new decode-stage register
]
reason = "the RTL patch replaces the next state of decode_op and stage_status and adds window_cover and decode_fits"

# -----------------------------------------------------------------------------
# Faults: precedence of the 1.1 status order
# -----------------------------------------------------------------------------

[[fault]]
patch = "eco/faults/row3_given_ur.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/row4_given_ca.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/overlap_deny_wins.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/disabled_window_covers.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/row3_before_row1.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Faults: hazards of the 1.0 design review, in the patched copy
# -----------------------------------------------------------------------------

# make eco-sources writes these from tests/faults/, naming the copy's files.

[[fault]]
patch = "$build/eco/faults/conflict_back_to_back.patch"
fails = "bench"

[[fault]]
patch = "$build/eco/faults/link_forward_missing.patch"
fails = "bench"

[[fault]]
patch = "$build/eco/faults/release_pair_lost.patch"
fails = "bench"

[[fault]]
patch = "$build/eco/faults/save_dropped_on_read.patch"
fails = "bench"

[[fault]]
patch = "$build/eco/faults/saved_overtaken.patch"
fails = "bench"

[[fault]]
patch = "$build/eco/faults/count_unreserved.patch"
fails = "bench"

[[fault]]
patch = "$build/eco/faults/error_keeps_slot.patch"
fails = "bench"

[[fault]]
patch = "$build/eco/faults/credit_in_reset.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Goals of the ECO
# -----------------------------------------------------------------------------

# Upper bounds, set from the ECO's own count before its sign-off run. The
# patch adds 68 cells (48 gates, 18 tie cells and 2 registers) and the
# repair 19 buffers. The 1.0 cells are locked and held from resizing, and the
# stage routes 174 nets again. A trial of the frozen check on the same
# layout counted 201 nets rerouted, since the router also reshapes
# neighbours. Each bound keeps about 15% over its count.
[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 230
