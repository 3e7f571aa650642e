# =============================================================================
# amo_proxy_1100.toml: sign-off configuration of the 1.1 GHz grade
# =============================================================================

include = "signoff/amo_proxy_1100.limits.toml"
design  = "grade/design.json"
patience = 5

[vars]
build = "build"
stage = "7_fix"                         # -D stage=6_final times the layout before its fix stage

# The design is the grade's copy of the sources at 909 ps, synthesized and
# laid out afresh in the grade's own folder.
[files]
synth = "$build/grade/synth/amo_proxy.v"
def   = "$build/grade/pnr/$stage.def"
gds   = "$build/grade/pnr/$stage.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/amo_proxy_1100_func.sdc"]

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

# Each SRAM draws 0.6 mW idle plus 2.64 mW times its accesses per cycle on
# the workload at 1.1 GHz. The check adds one figure per cell to each
# instance's own view power, so each figure below is the least that lifts
# every instance of the cell to its basis. Written by `make grade-sram-power`
# from the measured rates and the views' power of the grade's power run
# on the layout of run R23.
[power]
mode     = "func"
workload = "test=workload"

[power.macro_mw]
fakeram7_64x256 = 0.095
fakeram_256x64  = 0.142
fakeram7_256x32 = 0.141

# -----------------------------------------------------------------------------
# Frozen against the 1.1 final database
# -----------------------------------------------------------------------------

# The grade drops into the slot of release 1.1: the same ports, pins, pin
# order and outline. Everything inside the outline is laid out afresh.
[frozen]
start  = "$build/eco/pnr/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade is a drop-in implementation of release 1.1"

# -----------------------------------------------------------------------------
# Faults: precedence of the 1.1 status order
# -----------------------------------------------------------------------------

[[fault]]
patch = "$build/grade/faults/row3_given_ur.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/row4_given_ca.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/overlap_deny_wins.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/disabled_window_covers.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/row3_before_row1.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Faults: hazards of the 1.0 design review, in the patched copy
# -----------------------------------------------------------------------------

# make grade-sources writes these and the five above from the 1.1 copy's
# faults, naming the grade's files, which its design and bench read. The
# patches of findings 16 and 17 are made again from grade/faults/, since the
# grade's completion builder differs from 1.1's there.

[[fault]]
patch = "$build/grade/faults/conflict_back_to_back.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/link_forward_missing.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/release_pair_lost.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/save_dropped_on_read.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/saved_overtaken.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/count_unreserved.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/error_keeps_slot.patch"
fails = "bench"

[[fault]]
patch = "$build/grade/faults/credit_in_reset.patch"
fails = "bench"
