==============================================
R17: Release 1.1 repeated on a new machine
==============================================

The machine that ran R16 was replaced, with the same tool versions
(``tools/README.rst``). This run repeats R16: ``make release THREADS=8
SIGNOFF_JOBS=4`` from a fresh clone of commit 476d0b1, the 1.1 release, with
an empty environment and an empty build folder, beside CI on commit 047b635.
Every step passed and the target ended after 289 minutes (R16: 129). The
port audit of the sign-off command (checks sdc, constrained, exceptions and
clocks, one process per mode at SS) took about 3 hours 50 minutes of it.

.. code-block:: text

   build/pnr/6_final.def: OK
   build/pnr/6_final.v: OK
   build/pnr/6_final.odb: OK
   scan flush: 16 chains, 888 cycles, PASS
   reset check: 360 cycles from all-X, PASS
   views-check-bad: the five bad copies failed, as they must
   PASS  frozen       7 of 7 items passed, 457 s
   PASS  slack        42 of 42 items passed, 2314 s
   PASS  drc          3 of 3 items passed, 6289 s
   PASS  mutants      2 of 2 items passed, 6627 s
   PASS  sdc          20 of 20 items passed, 13666 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       13 of 13 items passed, 1753 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_proxy_eco: 31 passed; not applicable: antenna, rebuilt, levels
   sram power: PASS

The first three lines are ``make eco-base-check``: the 1.0 layout rebuilt on
the new machine to the hashes of release 1.0. Each ``check views`` of
``make views`` passed.

1. Figures
==========

The sign-off report's figures equal those of R15 in every digit that the
table of ``r15_make_signoff.rst`` gives: func setup at SS, TT and FF +29.0,
+217.7 and +301.3 ps, hold +21.7, +15.6 and +10.0 ps; shift setup +471.2,
+483.7 and +487.4 ps, hold the same as func; TNS 0 in every mode and corner;
cells added 87, removed 3, resized 0, moved 0; nets rerouted 201; power
77.74 mW at TT, 48.62 mW of it SRAMs; IR drop 1.16% (8.1 mV); wire length
909,455 um; cell area 10,594 um2.

2. Not checked
==============

The drc check ran on 114 of the die's 570 windows. The SRAM views are
typical-only, so every figure through them and the power and IR drop are
estimates. Why the port audit ran about three times longer than in R16 was
not looked into; the two runs shared the machine with different loads.
