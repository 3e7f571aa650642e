===========================
amo_proxy: Run Table
===========================

Each row is a run of the flow that decided something. Rows R14 to R17 are
release 1.1, the ECO on the routed 1.0 database, and rows from R18 on are
the 1.1 GHz grade at 909 ps, of release 1.2 up to R22 and of release 1.2.1
from R23 (R24 signs off 1.1 again). Setup figures are at
SS in the functional mode with 5% OCV and 30 ps uncertainty, hold figures at
FF. Runs before the clock tree time ideal clocks. Routed figures come from
the flow's own extracted timing report of the final database, and the
sign-off command's figures of the same run are in its record. A record of each run, with
its cause and fix, is in the file named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R01
     - 1245212
     - synthesis
     - +41 (estimate, before repair)
     - 0
     - not timed
     - none
     - none
     - 8,118
     - r01_trial_synthesis.rst
   * - R02
     - 5d1fb0f
     - placement
     - +20.9
     - 0
     - not timed
     - 0 edges short of tracks (trial global route)
     - none
     - 8,118 before repair
     - r02_first_placement.rst
   * - R03
     - 3940896
     - bench
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 8,256 (synthesis)
     - r03_bank_burst.rst
   * - R04
     - 7e8ec40
     - sign-off
     - +45.7
     - 0
     - +10.3
     - none
     - 0
     - 10,483 (routed)
     - r04_first_routed_pass.rst
   * - R05
     - 6cada01
     - sign-off
     - +39.5
     - 0
     - +7.4
     - none
     - 0
     - 10,576 (routed)
     - r05_frozen_outline.rst
   * - R06
     - 37f775d
     - routed, partial sign-off
     - +36.7
     - 0
     - +9.8
     - none
     - 0
     - routed, see record
     - r06_scan_enable_slew.rst
   * - R07
     - eaca4ee
     - sign-off, SIGNOFF PASS
     - +35.8 (sign-off), +21.8 (layout report)
     - 0
     - +9.7 (sign-off), +10.1 (layout report)
     - none
     - 0
     - 10,631 (routed)
     - r07_whole_signoff.rst
   * - R08
     - 894a138
     - make signoff from a clean checkout, SIGNOFF PASS
     - +35.8 (sign-off), +21.8 (layout report)
     - 0
     - +9.7 (sign-off), +10.1 (layout report)
     - none
     - 0
     - 10,631 (routed)
     - r08_clean_checkout_signoff.rst
   * - R09
     - 1def96e
     - sign-off, SIGNOFF PASS
     - +51.4 (sign-off), +39.5 (layout report)
     - 0
     - +9.8 (sign-off), +10.2 (layout report)
     - none
     - 0
     - 10,586 (routed)
     - r09_clock_root.rst
   * - R10
     - 8ca44d6
     - make signoff from a clean checkout, SIGNOFF PASS
     - +51.4 (sign-off), +39.5 (layout report)
     - 0
     - +9.8 (sign-off), +10.2 (layout report)
     - none
     - 0
     - 10,586 (routed)
     - r10_make_signoff.rst
   * - R11
     - e428577
     - power and ir on the R09 layout, new SRAM power basis
     - not timed
     - not timed
     - not timed
     - none
     - not checked
     - 10,586 (routed)
     - r11_sram_power_basis.rst
   * - R12
     - a218404
     - make signoff from a clean checkout, SIGNOFF PASS, faults 14 of 14
     - +51.4 (sign-off), +39.5 (layout report)
     - 0
     - +9.8 (sign-off), +10.2 (layout report)
     - none
     - 0
     - 10,586 (routed)
     - r12_make_signoff.rst
   * - R13
     - a218404
     - make release from a clean checkout, SIGNOFF PASS under the release bars
     - +51.4 (sign-off), +39.5 (layout report)
     - 0
     - +9.8 (sign-off), +10.2 (layout report)
     - none
     - 0
     - 10,586 (routed)
     - r13_release.rst
   * - R14
     - a307b26
     - 1.1 ECO on the routed 1.0 database, own checks
     - +19.4 (layout report)
     - 0
     - +10.2 (layout report)
     - none
     - 0
     - 10,594 (routed)
     - r14_eco_layout.rst
   * - R15
     - c905520
     - make -j2 signoff from a clean checkout, 1.0 and 1.1 SIGNOFF PASS
     - 1.1: +29.0 (sign-off); 1.0: +51.4
     - 0
     - 1.1: +10.0 (sign-off); 1.0: +9.8
     - none
     - 0
     - 10,594 (1.1, routed)
     - r15_make_signoff.rst
   * - R16
     - 476d0b1
     - make release from a clean checkout, 1.1 SIGNOFF PASS under --release
     - +29.0 (sign-off)
     - 0
     - +10.0 (sign-off)
     - none
     - 0
     - 10,594 (routed)
     - r16_release.rst
   * - R17
     - 476d0b1
     - make release repeated on a new machine, 1.1 SIGNOFF PASS under --release
     - +29.0 (sign-off)
     - 0
     - +10.0 (sign-off)
     - none
     - 0
     - 10,594 (routed)
     - r17_release_repeat.rst
   * - R18
     - 326d9c9
     - 1.1 GHz grade, first layout to GDS, own checks
     - +34.8 (layout report); placement −27.0 (ideal clocks)
     - 0
     - +8.8 (layout report)
     - none
     - 0
     - 10,518 (routed)
     - r18_grade_first_layout.rst
   * - R19
     - 1224b2b
     - make grade-signoff with --record, grade SIGNOFF PASS, faults 13 of 13
     - +36.1 (sign-off), +34.8 (layout report)
     - 0
     - +7.8 (sign-off), +8.8 (layout report)
     - none
     - 0
     - 10,518 (routed)
     - r19_grade_signoff.rst
   * - R20
     - fb524bd
     - make release from a clean checkout: every layout rebuilt, views checked, sign-off refused without a record
     - as R19 (same DEF)
     - 0
     - as R19
     - none
     - not run
     - 10,518 (routed)
     - r20_grade_release_attempt.rst
   * - R21
     - 3456218
     - make release from a clean checkout, grade SIGNOFF PASS under --release, record 18 of 18
     - +36.1 (sign-off)
     - 0
     - +7.8 (sign-off)
     - none
     - 0
     - 10,518 (routed)
     - r21_grade_release.rst
   * - R22
     - 3456218
     - make signoff-1.0 and eco-signoff beside R21: 1.0 SIGNOFF PASS, record 18 of 18; 1.1 passed 22 checks before the session landed, verdict open
     - 1.0: +51.4 (sign-off)
     - 0
     - 1.0: +9.8 (sign-off)
     - none
     - 0
     - 10,586 (1.0, routed)
     - r22_signoff_1_0_1_1.rst
   * - R23
     - 1d704be
     - grade with its own completion builder, layout and sign-off with --record: SIGNOFF PASS, 30 passed, faults 13 of 13; own shares check fails on utilization 62.00%
     - +33.1 (sign-off)
     - 0
     - +9.5 (sign-off)
     - none
     - 0
     - 12,347.8 (routed)
     - r23_grade_write_bound.rst
   * - R24
     - 4c9b1df
     - make eco-signoff from the tree: 1.1 SIGNOFF PASS, 31 passed, record 18 of 18
     - +29.0 (sign-off)
     - 0
     - +10.0 (sign-off)
     - none
     - 0
     - 10,593.6 (routed)
     - r24_signoff_1_1.rst

The file ``signoff.csv`` is generated by ``signoff run --record``. It holds
the main figures of 1.0 from R12, which R13 and R15 repeated, those of
1.1 (``amo_proxy_eco``) from R15, and those of the 1.1 GHz grade
(``amo_proxy_1100``) from R23, which replaced R19's rows. The sign-off command's record check holds
later runs within 2% of it.
