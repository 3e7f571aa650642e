======================================================
R22: Sign-off of Releases 1.0 and 1.1 Beside the Grade
======================================================

This run is the two other configurations of ``make signoff`` on the working
tree of commit 3456218, beside the release run R21 on the same machine:
``make signoff-1.0 THREADS=4 SIGNOFF_JOBS=3`` from 03:04 and ``make
eco-signoff THREADS=4 SIGNOFF_JOBS=2`` from 05:31 (UTC). They were started
as separate targets, and not as ``make signoff``, because three sign-off
runs at once need more memory than the machine has. Neither configuration's
inputs (``signoff/amo_proxy.toml``, ``signoff/amo_proxy_eco.toml``, the
limits, ``rtl/``, ``eco/``, ``tb/`` and the 1.0 constraints) changed after
commit 047b635 of run R17, and the 1.0 and 1.1 layouts are the release
databases byte for byte.

1. Release 1.0
==============

The target exited 0 after 5 hours 16 minutes, of which the sign-off
command's port audit took 296 minutes (17,788 s) beside R21.

.. code-block:: text

   scan flush: 16 chains, 888 cycles, PASS
   reset check: 360 cycles from all-X, PASS
   clock report: PASS
   shares: PASS
   check_floorplan_bad_case: PASS, the check rejected tests/cases/floorplan_wrong_sides.tcl
   PASS  slack        42 of 42 items passed, 2315 s
   PASS  drc          3 of 3 items passed, 6819 s
   PASS  sdc          20 of 20 items passed, 17788 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 1099 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_proxy: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   sram power: PASS

The record check compared the figures with the 1.0 rows of
``runs/signoff.csv`` (R12) and passed 18 of 18. The slacks equal those of
R12 and R15: func setup at SS, TT and FF +51.4, +217.8 and +301.7 ps, hold
+21.7, +15.6 and +9.8 ps; shift setup +471.2, +483.7 and +487.4 ps; TNS 0.
Every bad case of the own checks failed as it must, and so did the SRAM
power check's.

2. Release 1.1
==============

The sign-off of 1.1 had not ended when the session had to land, so its
verdict is open. Before the sign-off command, ``make eco-base-check``
matched the 1.0 hashes, the own checks on the ECO database passed (scan
flush, reset check on RTL and netlist, clock report, shares, floorplan
check) and both bad copies of ``make eco-checks-bad`` failed as they must.
By 08:33 these checks of the command had passed, with SIGNOFF_JOBS at 2:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  design       14 of 14 items passed, 222 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    3 of 3 items passed, 420 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  frozen       7 of 7 items passed, 631 s
   PASS  grid         7 of 7 items passed, 864 s
   PASS  lvs          7 of 7 items passed, 895 s
   PASS  placement    4 of 4 items passed, 4236 s
   PASS  rtl          6 of 6 items passed, 4254 s
   PASS  power        3 of 3 items passed, 4699 s
   PASS  electrical   13 of 13 items passed, 4778 s
   PASS  parasitics   3 of 3 items passed, 4780 s
   PASS  slack        42 of 42 items passed, 4786 s
   PASS  corners      11 of 11 items passed, 4788 s
   PASS  bench        15 of 15 items passed, 4899 s
   PASS  ir           2 of 2 items passed, 5571 s
   PASS  macros       15 of 15 items passed, 5712 s
   PASS  coverage     3 of 3 items passed, 7568 s
   PASS  routing      6 of 6 items passed, 7816 s
   PASS  gatesim      24 of 24 items passed, 9221 s

Still running then: drc, mutants, the port audit (sdc, constrained,
exceptions, clocks; the functional mode's audit had run 100 minutes and the
shift mode's had not started), faults, goals and record. The last whole
sign-off of 1.1 is run R17 (SIGNOFF PASS under ``--release``, 31 passed) on
the same database and the same configuration.
