==============================================
R12: Make Signoff with Faults and Power Basis
==============================================

This run closes the issue of the frozen outline, the SRAM power basis and the
planted faults. Since R10 the locked limits hold the outline as a goal, the
configuration counts each SRAM on the basis of the plan (R11), and sign-off's
faults check plants eight hazards of the design reviews in the RTL and a bad
input for each own check. The testbench also draws the same random stimulus
in both simulator builds now. The run is ``make signoff THREADS=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` from a fresh clone of commit a218404,
with an empty environment, beside the release run R13 on the same machine.
Make rebuilt the layout, ran the own checks and their bad cases, the whole
``signoff run`` with ``--record``, and then the SRAM power check and its bad
case.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 772 s
   PASS  power        3 of 3 items passed, 908 s
   PASS  ir           2 of 2 items passed, 1331 s
   PASS  gatesim      24 of 24 items passed, 2182 s
   PASS  drc          3 of 3 items passed, 2799 s
   PASS  mutants      2 of 2 items passed, 2966 s
   PASS  sdc          20 of 20 items passed, 4836 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       14 of 14 items passed, 307 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS amo_proxy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The rebuilt DEF is byte for byte that of R09 and R10, and the layout picture
is the same as ``doc/layout.png``. The scan flush, both reset checks, the
clock report, the shares and the floorplan check passed, each of their bad
cases failed as it must, and ``make sram-power-check`` found every SRAM at or
above its basis. The target took 88 minutes, of which the port audit behind
sdc, constrained, exceptions and clocks took 81.

Antenna is not applicable because the kit's LEF has no antenna rules, so
check_antennas has nothing to judge. Record is not applicable in a run that
writes ``runs/signoff.csv``. The file committed after this run is the one it
wrote, which differs from the one of commit a218404 only in the power figure
(77.7143 against 77.7132 mW).

1. Before and after
===================

The table compares the sign-off figures with R09, whose layout is the same.

================================  ============  ============
Figure                            R09           R12
================================  ============  ============
Setup, func SS                    +51.4 ps      +51.4 ps
Hold, func FF                     +9.8 ps       +9.8 ps
Power at TT, workload             123.5 mW      77.7 mW
SRAMs (estimate)                  94.4 mW       48.6 mW
IR drop, VDD                      1.19%         1.16%
IR drop, VSS                      1.07%         0.93%
Mutants, all and control          30/30, 19/20  30/30, 19/20
Faults                            none listed   14 of 14
Goals                             2 items       3 items
================================  ============  ============

2. Not checked
==============

The faults check copies a project of over 3 GB, so its copies lack 45 built
files of over 1 MB. Each own-check fault lists the files it reads. The drc
check ran on 114 of the die's 570 windows.
