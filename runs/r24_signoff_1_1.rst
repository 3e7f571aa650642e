================================================
R24: Whole Sign-off of Release 1.1 From the Tree
================================================

This run is ``make eco-signoff THREADS=8 SIGNOFF_JOBS=4`` on a new machine
with an empty build folder, started at 20:35 (UTC) on the working tree of
commit 4c9b1df, after ``make eco-layout THREADS=8`` had rebuilt the 1.0
layout and the 1.1 ECO on it. It finishes the whole sign-off of 1.1 that
run R22 left open when its session had to land. The inputs of 1.1
(``signoff/amo_proxy_eco.toml``, the locked limits, ``rtl/``, ``eco/``,
``tb/`` and the 1.0 constraints) are those of run R17, and the 1.0 layout
matched its release hashes. The grade's run R23 went side by side with it.

The target exited 0 after 1 hour 59 minutes. The sign-off command's port
audit took 104 minutes of it.

.. code-block:: text

   build/pnr/6_final.def: OK
   build/pnr/6_final.v: OK
   build/pnr/6_final.odb: OK
   scan flush: 16 chains, 888 cycles, PASS
   reset check: 360 cycles from all-X, PASS
   clock report: PASS
   shares: PASS
   eco-checks-bad: the two bad copies failed, as they must
   PASS  frozen       7 of 7 items passed, 240 s
   PASS  slack        42 of 42 items passed, 1542 s
   PASS  drc          3 of 3 items passed, 3404 s
   PASS  mutants      2 of 2 items passed, 3566 s
   PASS  clocks       10 of 10 items passed, 6246 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       13 of 13 items passed, 925 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_proxy_eco: 31 passed; not applicable: antenna, rebuilt, levels
   sram power: PASS

Record passed 18 of 18, so the main figures lie within 2% of the rows of
1.1 in ``runs/signoff.csv`` (run R15). The table gives the main figures from
the command's report.

=======================================  ===============================
Figure                                   R24
=======================================  ===============================
Setup, func at SS, TT, FF                +29.0, +217.7, +301.3 ps
Hold, func at SS, TT, FF                 +21.7, +15.6, +10.0 ps
Setup, shift at SS, TT, FF               +471.2, +483.7, +487.4 ps
Skew, flops and port registers           30.9 ps, port registers 14.4 ps
IR drop (estimate)                       1.16%
Power at TT, workload (estimate)         77.74 mW, 48.62 mW of it SRAMs
Cells added, removed, moved, resized     87, 3, 0, 0
Nets rerouted                            201
=======================================  ===============================

At 21:11, about 36 minutes into the sign-off command, a make target of the
grade rewrote the 1.1 copy of the sources in ``build/eco/src`` with the same
files and one more, ``tb/pending``, which the tree had gained. The bench and
coverage checks had passed before that. Gatesim, drc, mutants and faults ran
after it, on the rewritten copy, and passed.
