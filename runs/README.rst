===========================
amo_proxy: Run Table
===========================

Each row is a run of the flow that decided something. Setup figures are at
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
