==============================================
R21: Release of the 1.1 GHz Grade
==============================================

This run is ``make release THREADS=8 SIGNOFF_JOBS=4`` from a fresh clone of
commit 3456218, with an empty environment (``env -i PATH=... HOME=<empty
folder>``) and an empty build folder. It is the release run of 1.2: the
grade's whole sign-off under the release bars, with its hand-off views, the
own checks and their bad cases, and the check that the 1.0 layout rebuilt
to its release hashes. The sign-off runs of 1.0 and 1.1 in run R22 went side
by side with it on the same machine.

The target exited 0 after 4 hours 17 minutes: 41 minutes to rebuild every
layout and run the own checks and views, and 3 hours 35 minutes in the
sign-off command, of which its port audit (sdc, constrained, exceptions and
clocks) took 189 minutes.

.. code-block:: text

   pin-table-check: grade/pins.csv equals the pins of build/eco/pnr/7_eco.def
   scan flush: 16 chains, 888 cycles, PASS
   reset check: 360 cycles from all-X, PASS
   clock report: PASS
   shares: PASS
   check_floorplan: all items passed
   scan-flush-bad: the cut chain failed, as it must
   reset-check-bad: the missing reset was found, as it must be
   clock-report-bad: the database without a tree failed, as it must
   shares-bad: the all-SLVT copy failed, as it must
   check_floorplan_bad_case: PASS, the check rejected tests/cases/floorplan_wrong_sides.tcl
   build/pnr/6_final.def: OK
   build/pnr/6_final.v: OK
   build/pnr/6_final.odb: OK
   view arcs: PASS
   views-check-bad: the five bad copies failed, as they must
   signoff 1.6d: amo_proxy_1100 (block, asap7); logs in build/signoff/amo_proxy_1100
   PASS  frozen       4 of 4 items passed, 529 s
   PASS  slack        42 of 42 items passed, 2604 s
   PASS  drc          3 of 3 items passed, 5836 s
   PASS  sdc          20 of 20 items passed, 11357 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1546 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_proxy_1100: 31 passed; not applicable: antenna, rebuilt, levels
   sram power: PASS

The three ``OK`` lines are ``make eco-base-check``: the DEF, netlist and
database of the 1.0 layout, rebuilt from the sources, match the hashes of
release 1.0. The SRAM power check's bad case (the configuration without the
SRAM figures) failed, as it must, after the last line above. Antenna has
nothing to judge, because the kit's LEF has no antenna rules; no macro is a
hardened block (levels), and no rebuilt view is listed.

1. Figures
==========

Under the release bars, the record check compared the run's figures with
the rows of ``runs/signoff.csv`` that R19 wrote, and passed 18 of 18. Every
figure of the sign-off report equals R19's in every digit that
``runs/r19_grade_signoff.rst`` gives:

==========================================  ======================================
Figure                                      R21
==========================================  ======================================
Setup, func at SS, TT, FF                   +36.1, +162.4, +230.0 ps
Hold, func at SS, TT, FF                    +22.5, +15.6, +7.8 ps
Setup, shift at SS, TT, FF                  +468.1, +482.1, +486.5 ps
TNS, every mode and corner                  0
Mean clock arrival at SS, skew at flops     255.8 ps, 34.5 ps
Port registers from their mean, SS          15.3 ps func (1,841), 15.6 ps
                                            shift (1,859)
Clock-pin slew at TT                        43.6 ps
Cells at synthesis, cell area               57,951, 10,518.4 um2
Utilization                                 58.59%
Wire length, router violations              905,419 um, 0
Power at TT, workload (estimate)            84.1 mW, 52.6 mW of it SRAMs
IR drop, VDD (estimate)                     0.92% (6.44 mV)
Throughput on the workload                  2.0 cycles per atomic
Coverage, mutants                           100% lines and branches; 100%
                                            and 95%
==========================================  ======================================

The clone's grade layout has the same ``7_fix`` DEF and netlist as the
working tree's and as R18's, byte for byte (SHA-256 ``6fd4e261...`` and
``c4c0be68...``), and its 1.1 ECO DEF the same as the working tree's
(``e721183f...``). The clock report of the views (R21's
``build/grade/views/clock_report.txt``) gives insertion from 220.1 to 303.8
ps at SS, 38.5 ps of skew across the flops and the port registers within
17.2 ps of their mean, as in R19.

The views' check passed at SS, TT and FF: no model arc is optimistic against
flat timing by more than +0.7 ps, against the bar of 2 ps, as in R20. Each of
the five bad copies failed, as it must: the SS functional SDC with a source of
the sign-off helper, the same SDC with its first minimum input delay at 0 in
place of the resolved arrival, flat timing without the host ports, the
layout tool's own SS model without the port corrections, and the delivered
SS model with one host output's late clock-to-output, the bound of one chain
output and the recovery and removal of ``rst_n`` each made 3 ps optimistic.

2. Not checked
==============

The drc check ran on 114 of the die's 570 windows. The SRAM views are
typical-only, so every figure through them, the power and the IR drop are
estimates. The 1.0 and 1.1 configurations are not part of ``make release``;
run R22 is their sign-off.
