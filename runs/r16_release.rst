==============================================
R16: Release 1.1
==============================================

This is the release run of 1.1: ``make release THREADS=8 SIGNOFF_JOBS=4``
from a fresh clone of commit 476d0b1, with an empty environment and an empty
build folder. Commit 476d0b1 holds the same design and scripts as c905520 of
run R15, with ``runs/signoff.csv`` from R15 added. The target ended with
exit 0 after 129 minutes.

Make ran these steps, and each passed:

- the 1.0 layout from the RTL to GDS, and ``make eco-base-check``: its DEF,
  netlist and database matched the hashes of release 1.0;
- the ECO sources, bench, synthesis and netlist patch, and the ECO stage on
  the routed 1.0 database, whose DEF equalled that of R14 and R15 byte for
  byte;
- the own checks on the ECO's database (scan flush with 13,429 flops on the
  chains, reset check on the patched RTL and on the ECO's netlist, clock
  report, shares, floorplan check) and their bad cases, ``make
  eco-checks-bad`` among them;
- ``make views`` from the ECO's database and the views' check: every model
  arc at SS, TT and FF within +0.9 ps of flat timing, read with the derate
  of the integration notes, and the resolved SDC files giving the flow's
  worst slacks (func SS setup +28.6 ps in both); the five bad copies of
  ``make views-check-bad`` failed as they must;
- ``signoff run signoff/amo_proxy_eco.toml --release``, and the SRAM power
  check on its power run with its bad case.

The sign-off command ended in SIGNOFF PASS with 31 checks passed. Record
matched 18 of 18 figures of ``runs/signoff.csv`` (the 1.1 rows of R15),
faults caught 13 of 13 planted faults, goals met 8 of 8 and frozen passed 7
of 7. Antenna, rebuilt and levels had nothing to judge; antenna because the
kit's LEF has no antenna rules. ``signoff/pending`` is empty, so nothing was
open.

1. Figures
==========

The sign-off figures of R16 are those that the record check held against
R15's, so the table of ``r15_make_signoff.rst`` gives them: func setup at SS,
TT and FF +29.0, +217.7 and +301.3 ps, hold +21.7, +15.6 and +10.0 ps,
shift setup +471.2, +483.7 and +487.4 ps, TNS 0 everywhere, 87 cells added,
3 removed, none resized or moved, 201 nets rerouted.

2. What is not here
===================

The machine that ran R16 was replaced before the run's log and reports were
copied into the repository, so this record has no excerpt of them. Its
figures above are those read off the run's report and log at its end. Run
R17 repeated the same target on the same commit on the new machine; its
record holds the excerpts.

The drc check ran on 114 of the die's 570 windows. The SRAM views are
typical-only, so every figure through them and the power and IR drop are
estimates.
