===========================
amo_proxy: Run Table
===========================

Each row is a run of the flow that decided something. Setup figures are at
SS in the functional mode with 5% OCV and 30 ps uncertainty, hold figures at
FF. Runs before the clock tree time ideal clocks. A record of each run, with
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
     - -219 (estimate, before repair)
     - -92,986
     - not timed
     - none
     - none
     - 7,938
     - r01_trial_synthesis.rst
   * - R02
     - 9285be6
     - placement
     - +32.2
     - 0
     - not timed
     - 0 edges short of tracks (trial global route)
     - none
     - 8,640 (estimate from 57.4% row use)
     - r02_first_placement.rst
