==============================================
R08: Make Signoff from a Clean Checkout
==============================================

R07 ran the sign-off command by hand on a layout built in the working tree.
This run is the first ``make signoff`` from a fresh clone of commit 894a138,
with an empty environment and an empty build folder, at 8 threads. Make
rebuilt the layout from the RTL to GDS, ran the project's own checks and then
the whole sign-off run. The testbench of this commit holds the counter_fill
and credit_trickle runs that were added after R07.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 210 s
   PASS  gatesim      24 of 24 items passed, 1113 s
   PASS  power        3 of 3 items passed, 1311 s
   PASS  mutants      2 of 2 items passed, 2145 s
   PASS  exceptions   3 of 3 items passed, 10661 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_proxy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1. Result
=========

The rebuilt DEF and netlist are byte for byte those of R07, and every
sign-off figure equals R07's, so the record check passed against
``runs/signoff.csv``. The power on the workload is 123.7 mW at TT, as in R07,
since the two new bench runs leave the workload run unchanged. The scan
flush, reset check, clock report and shares passed before the command
started. The whole target took 181 minutes, and the port audit, which the
sdc, constrained, exceptions and clocks checks read, ended 178 minutes into
the command's run.

2. Notes
========

A timing session on this database read the SS arrival at the trunk taps'
inputs at 145.6 to 151.6 ps, against 130 ps in the plan. The clock root
stood at x = 47.5 um, 44 um east of the clock pin, though the tree script
places it beside the pin. The southwest pocket around the pin is the reset
synchronizer's fence, and the legalizer places no cell in a fence that does
not belong to its group, so the root was moved to the first free site east
of the pocket and the trunk ran back west to its first repeater. R09 takes
this up.
