==============================================
R20: First Release Run of the 1.1 GHz Grade
==============================================

This run is ``make release THREADS=8 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record``
from a fresh clone of commit fb524bd, with an empty environment and an empty
build folder, beside run R19. It was meant to sign off the grade under the
release bars and record its figures in the same run. The sign-off command
refuses that, so the release verdict is still open.

Make rebuilt every layout from the sources in 34 minutes, and each step
before the sign-off command passed:

- the 1.0 layout, whose DEF, netlist and database matched the hashes of
  release 1.0 (``make eco-base-check``);
- the 1.1 ECO on it, with the same DEF as the working tree's, byte for byte;
- the grade's synthesis and layout, with the same ``7_fix`` DEF and netlist
  as R18, byte for byte (the GDS differs only in its header's date);
- ``make pin-table-check``, the own checks on the grade's database and their
  bad cases, each failing as it must;
- ``make grade-views`` and its check (every model arc within 2 ps of flat
  timing at SS, TT and FF, the resolved SDC files giving the flow's slacks),
  and the five bad copies of ``make grade-views-check-bad``.

.. code-block:: text

   build/pnr/6_final.def: OK
   build/pnr/6_final.v: OK
   build/pnr/6_final.odb: OK
   pin-table-check: grade/pins.csv equals the pins of build/eco/pnr/7_eco.def
   scan flush: 16 chains, 888 cycles, PASS
   reset check: 360 cycles from all-X, PASS
   views-check-bad: the five bad copies failed, as they must
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The release bars compare the run's figures with ``runs/signoff.csv``, which
held no row of the grade at fb524bd. Run R19 wrote those rows, and commit
e7e6b63 holds them. A release run from a fresh clone of a later commit takes
about three and a half hours (34 minutes to build, and R19's sign-off took
187 minutes, 164 of them in the port audit), which did not fit in the time
left after R19, so ``make release`` under the release bars has not been run
on the grade yet.
