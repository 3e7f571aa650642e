==============================================
R19: Sign-off of the 1.1 GHz Grade
==============================================

This run is ``make grade-signoff THREADS=4 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record`` on the working tree of commit 1224b2b, on the
layout of run R18 (``build/grade/pnr/7_fix``). A fresh clone of commit
fb524bd rebuilt that layout in run R20 with the same DEF and netlist, byte
for byte. Make checked the pin table against the 1.1 final DEF, ran the own
checks on the grade's database and their bad cases, then the whole sign-off
command on ``signoff/amo_proxy_1100.toml`` with ``--record``, and the SRAM
power check with its bad case. The target ended after 187 minutes, 164 of
them in the command's port audit (sdc, constrained, exceptions and clocks).

.. code-block:: text

   pin-table-check: grade/pins.csv equals the pins of build/eco/pnr/7_eco.def
   scan flush: 16 chains, 888 cycles, PASS
   reset check: 360 cycles from all-X, PASS
   clock report: PASS
   shares: PASS
   check_floorplan_bad_case: PASS, the check rejected tests/cases/floorplan_wrong_sides.tcl
   PASS  frozen       4 of 4 items passed, 474 s
   PASS  slack        42 of 42 items passed, 2159 s
   PASS  faults       13 of 13 items passed, 1278 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amo_proxy_1100: 30 passed; not applicable: antenna, rebuilt, levels, record
   sram power: PASS

The record check does not apply to a run that writes ``runs/signoff.csv``,
and antenna has nothing to judge, because the kit's LEF has no antenna rules.
Every bad case of the own checks failed as it must: the cut chain, the RTL
without the credit reset, the placed database without a tree, the all-SLVT
copy, the turned macro and misplaced scan pin, and the configuration without
the SRAM figures.

1. Figures
==========

The table sets the grade's sign-off beside that of release 1.1 (R15).

==========================================  ======================  ======================
Figure                                      1.1 at 1000 ps (R15)    Grade at 909 ps (R19)
==========================================  ======================  ======================
Setup, func at SS, TT, FF (ps)              +29.0, +217.7, +301.3   +36.1, +162.4, +230.0
Hold, func at SS, TT, FF (ps)               +21.7, +15.6, +10.0     +22.5, +15.6, +7.8
Setup, shift at SS, TT, FF (ps)             +471.2, +483.7, +487.4  +468.1, +482.1, +486.5
TNS, every mode and corner                  0                       0
Skew at the flops, sign-off (ps)            30.9                    34.5
Port registers from their mean, func (ps)   11.6                    15.3 (1,841 registers)
Clock-pin slew at TT (ps)                   42.6                    43.6
Worst slew, func SS (ns)                    0.306                   0.228 of 0.32
Cells at synthesis                          57,771                  57,951
Cell area (um2)                             10,593.6                10,518.4
Wire length (um)                            909,455                 905,419
Power at TT, workload (mW, estimate)        77.7                    84.1 (52.6 of it SRAMs)
IR drop, VDD and VSS (estimate)             1.16%, 0.92%            0.92%, 0.85%
==========================================  ======================  ======================

The worst setup path at SS is a host input, ``host_wr_ready`` into
``u_conflict.in_use``, and the worst hold at FF a scan path. The frozen check
kept the ports, pins, pin order and outline of the 1.1 final DEF. The
equivalence check proved the layout's netlist equal to the grade's synthesized
netlist, and rtl compared it with the 1.1 copy of the RTL. All thirteen faults
of 1.1 (five of the status order and eight hazards of 1.0), planted in the
copy that the grade's bench reads, made the bench fail. Coverage and mutants
passed (survivor 105, as in 1.1).

The SRAM power follows the basis of 0.6 mW idle plus 2.64 mW times the access
rate (34.68 mW over the 16 macros), with the figures per cell of the grade's
configuration, and the SRAM power check confirmed every macro at or above its
basis.

2. Not checked
==============

The drc check ran on 114 of the die's 570 windows. The SRAM views are
typical-only, so every figure through them and the power and IR drop are
estimates. This run was not under the release bars; R20 is the release.
