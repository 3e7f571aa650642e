==============================================
R13: Release 1.0
==============================================

This is the release run of 1.0: ``make release THREADS=8 SIGNOFF_JOBS=4``
from a fresh clone of commit a218404, with an empty environment and an empty
build folder, beside run R12 on the same machine. Make rebuilt the layout
from the RTL to GDS, ran the own checks and their bad cases, wrote the
hand-off views and passed their read-back check and its three bad cases, ran
``signoff run signoff/amo_proxy.toml --release``, and then the SRAM power
check and its bad case. Every step passed, and the target ended with exit 0
after 94 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 933 s
   PASS  power        3 of 3 items passed, 1637 s
   PASS  ir           2 of 2 items passed, 1874 s
   PASS  gatesim      24 of 24 items passed, 2088 s
   PASS  drc          3 of 3 items passed, 2792 s
   PASS  mutants      2 of 2 items passed, 2968 s
   PASS  sdc          20 of 20 items passed, 4976 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 402 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_proxy: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report marks the run as a release, and nothing was open:
``signoff/pending`` is empty. Frozen, rebuilt and levels have nothing to
judge in this configuration, and antenna is not applicable because the kit's
LEF has no antenna rules, so check_antennas has nothing to judge.

1. Figures
==========

The table gives the main figures of the report. They equal those of R12.

==========================================  ===========================
Figure                                      R13
==========================================  ===========================
Setup, func at SS, TT, FF                   +51.4, +217.8, +301.7 ps
Hold, func at SS, TT, FF                    +21.7, +15.6, +9.8 ps
Setup, shift at SS, TT, FF                  +471.2, +483.7, +487.4 ps
Hold, shift at SS, TT, FF                   +21.7, +15.6, +9.8 ps
TNS, every mode and corner                  0
Clock skew, sign-off                        30.9 ps
Port registers from their mean, func        at most 11.6 ps (FF)
Clock-pin slew at TT                        42.6 ps
Worst slew, func SS                         0.266 of 0.32 ns
Power at TT, workload                       77.7 mW, 48.6 mW SRAMs
IR drop, VDD and VSS (estimate)             1.16%, 0.93%
DRC                                         0 judged, 114 of 570 windows
Die area                                    55,854.7 um2 (goal 55,854.0
                                            to 55,855.5)
Utilization after routing                   58.72%
==========================================  ===========================

The own checks gave insertion 263.8 to 297.2 ps and skew 33.4 ps at SS, SRAM
clocks 48.7 to 56.7 ps early, trunk tap inputs 122.9 to 128.4 ps, hold
buffers 6.02% of cell area and SLVT cells 2.62%. The views' check loaded the
six resolved SDC files from a clean folder, with worst slacks equal to the
flow's SDC in every mode and corner, and the views equal those that ``make
views`` wrote earlier from the same layout, apart from folder names in the
check's log.

2. Not checked
==============

The drc check ran on 114 of the die's 570 windows. The SRAM views are
typical-only, so every figure through them and the power and IR drop are
estimates. The port audit took 83 of the 94 minutes.
