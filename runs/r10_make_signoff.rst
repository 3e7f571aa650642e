==============================================
R10: Make Signoff on the Signed-Off Layout
==============================================

R09 rebuilt the layout with make and ran the sign-off command by hand with
``--record``. This run is ``make signoff`` from a fresh clone of commit
8ca44d6, with an empty environment and an empty build folder, at 8 threads.
Make rebuilt the layout from the RTL to GDS, ran the project's own checks and
then the whole sign-off run, whose record check compared every main figure
with ``runs/signoff.csv`` from R09.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed, 1368 s
   PASS  exceptions   3 of 3 items passed, 4804 s
   PASS  clocks       10 of 10 items passed, 4805 s
   PASS  sdc          20 of 20 items passed, 4807 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_proxy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rebuilt DEF is byte for byte R09's, and the sign-off figures equal R09's
(func SS setup +51.4 ps, FF hold +9.8 ps, power 123.5 mW, IR drop 1.19%). The
scan flush, reset check, clock report (trunk tap inputs 122.9 to 128.4 ps)
and shares passed before the command started. The whole target took 84
minutes on a machine that ran nothing else, and the port audit ended 80
minutes into the command's run.
