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

# -----------------------------------------------------------------------------
# Faults: bad cases of the own checks
# -----------------------------------------------------------------------------

# The copy of the build holds only the large files that a fault needs, and
# make would remake the missing stages before a layout check. Every layout
# check therefore runs with AS_BUILT=1, on the files as planted. The commands
# keep to one thread, since the faults run side by side.

[[fault]]
name    = "scan_chain_cut"
build   = "sh tests/faults/cut_scan_chain.sh"
command = "make scan-flush AS_BUILT=1 THREADS=1"
says    = "flops on chains  13280 of 13427  FAIL"
needs   = ["build/pnr/6_final.v"]

[[fault]]
name    = "sweep_count_unreset"
patch   = "tests/faults/sweep_count_unreset.patch"
command = "make reset-check THREADS=1"
says    = "sweep            no request credit within 320 cycles of release  FAIL"

[[fault]]
name    = "sweep_count_unreset_netlist"
build   = "python3 tests/faults/sweep_count_unreset_netlist.py"
command = "make reset-check-netlist AS_BUILT=1 THREADS=1"
says    = "sweep            no request credit within 320 cycles of release  FAIL"
needs   = ["build/pnr/6_final.v"]

[[fault]]
name    = "placed_as_final"
build   = "sh tests/faults/placed_as_final.sh"
command = "make clock-report AS_BUILT=1 THREADS=1"
says    = "clock report: 38 items FAIL"
needs   = ["build/pnr/3_place.odb", "build/pnr/6_final.odb"]

[[fault]]
name    = "slvt_cells"
build   = "make edit-database EDIT_SCRIPT=tests/faults/slvt_cells.tcl THREADS=1"
command = "make shares AS_BUILT=1 THREADS=1"
says    = "shares: 1 items FAIL"
needs   = ["build/pnr/6_final.odb"]

[[fault]]
name    = "turned_macro"
build   = "make edit-database EDIT_SCRIPT=tests/faults/turned_macro.tcl THREADS=1"
command = "make check-floorplan AS_BUILT=1 THREADS=1"
says    = "check_floorplan: 1 items failed"
needs   = ["build/pnr/3_place.odb", "build/synth/amo_proxy.v"]
