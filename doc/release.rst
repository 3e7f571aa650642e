=====================================
amo_proxy: Release 1.0
=====================================

Release 1.0 of the remote atomics proxy is the routed flat block at commit
a218404, tagged ``v1.0``. It holds the RTL with its testbench, the
constraints, the layout scripts and the sign-off configuration, from which
``make`` rebuilds the layout and every hand-off view. The release was signed
off by run R13, ``make release`` from a fresh clone of that commit, which
ended in SIGNOFF PASS under the release bars with nothing open.

1. Contents
===========

The sources of the release are listed below.

==============================  ==============================================
Folder                          Content
==============================  ==============================================
``rtl/``                        RTL of the block, six units, the top and the
                                SRAM wrappers (``rtl/rtl.f`` lists the files)
``models/``                     models of the SRAM macros and the clock gate
                                cell, for simulation
``tb/``                         self-checking testbench, reference model and
                                its twelve runs
``sdc/``                        constraints of the functional and shift modes
``flow/``                       layout scripts, one for each stage
``scripts/``                    own checks, view writers and their checks
``tests/``                      inputs of the own checks and the planted
                                faults of sign-off
``signoff/``                    sign-off configuration, with the locked limits
``model/``                      Murphi models of the lock protocol
``tools/``                      commands of the synthesis, layout, simulation
                                and proof tools, with their versions
==============================  ==============================================

The hand-off views are built, not committed. ``make views`` writes them into
``build/views`` from the final database, as the table gives.

==================================  ==========================================
View                                File
==================================  ==========================================
Layout                              ``amo_proxy.gds``
Abstract                            ``amo_proxy.lef``
Netlists                            ``amo_proxy.v``, ``amo_proxy.pg.v``
Timing models                       ``amo_proxy_SS.lib``, ``_TT.lib``,
                                    ``_FF.lib``
Parasitics                          ``amo_proxy_SS.spef``, ``_TT.spef``,
                                    ``_FF.spef``
Constraints, resolved               ``amo_proxy_func_SS.sdc`` and five more,
                                    one for each mode and corner
Pin list                            ``amo_proxy_pins.csv``
Clock report                        ``clock_report.txt``
Models against flat timing          ``amo_proxy_arcs.txt``
Read-back check                     ``check.txt``
==================================  ==========================================

*amo_proxy: Integration Notes* describes each view, its read-back check and
the figures that the port integrator needs.

2. Rebuilding
=============

``make release THREADS=8`` in a fresh clone rebuilds the whole release. The
layout repeats exactly only at a fixed thread count, and 1.0 was built at
8 threads. ``SIGNOFF_JOBS`` sets the cores of the sign-off command apart from
the layout's. The targets below rebuild one part each.

==========================  ==================================================
Target                      Result
==========================  ==================================================
``make synth``              ``build/synth/amo_proxy.v``
``make final``              ``build/pnr/6_final.odb``, with its DEF, netlist,
                            GDS and picture, through every stage before it
``make views``              the hand-off views and their check
``make checks``             scan flush, reset check, clock report and shares
``make checks-bad``         the bad cases of the own checks
``make signoff``            the own checks, their bad cases and the whole
                            sign-off run
``make release``            the same with the views, under the release bars
==========================  ==================================================

The rebuild needs the installed sign-off command, OpenROAD, KLayout,
Verilator, Python 3 and the four implementation tools of ``tools/README.rst``.

3. Sign-off
===========

Run R13 signed off the release. It was ``make release THREADS=8
SIGNOFF_JOBS=4`` from a fresh clone of commit a218404, with an empty
environment and an empty build folder, and took 94 minutes. The layout was
rebuilt byte for byte as in R09, the own checks passed and their bad cases
failed as they must, the views passed their read-back check, and the sign-off
command ended as below.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 933 s
   PASS  faults       14 of 14 items passed, 402 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS amo_proxy: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Nothing was open, and ``signoff/pending`` is empty. Antenna has nothing to
judge, because the kit's LEF has no antenna rules. Run R12, ``make signoff``
with ``--record`` from another fresh clone of the same commit, also ended in
SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures. The table gives the
main figures of R13.

==========================================  ===========================
Figure                                      R13
==========================================  ===========================
Setup, func at SS, TT, FF                   +51.4, +217.8, +301.7 ps
Hold, func at SS, TT, FF                    +21.7, +15.6, +9.8 ps
TNS, every mode and corner                  0
Clock insertion at SS                       263.8 to 297.2 ps
Power at TT, workload (estimate)            77.7 mW
IR drop, VDD and VSS (estimate)             1.16%, 0.93%
Die                                         298.944 x 186.840 um
Cells at synthesis                          57,468
==========================================  ===========================

The records of both runs are ``runs/r13_release.rst`` and
``runs/r12_make_signoff.rst``.

4. Known weaknesses
===================

The weaknesses below are known at the release. None of them is a failed
check.

- Mutant survivor 105 holds an append for one cycle, a delay that the
  interface leaves unbounded, so no bench check can catch it.
- The fake RAMs have typical-only timing views and no layout. Every path
  through them, their power and the IR drop are estimates, the GDS holds
  them as empty cells, and drc and lvs take them as their LEF pins.
- The SRAM power is assumed (0.6 mW idle plus 2.4 mW times the accesses per
  cycle on the workload), and the views' own clock-pin power lifts the count
  to 48.6 mW against a basis of 32.4 mW.
- The drc check of the sign-off command runs on the windows that it draws,
  which sample the die.
- The timing models give clock-to-output at nominal delay, 5% off flat
  timing, and their input arcs leave out the driver's load on long port nets
  inside the block (up to 31 ps of setup at SS).
- The planted counter-queue fault is caught by the block's own assertion
  rather than a bench check, and the overtaking fault by two completions over
  the limit.
- LNK spills and refills free IDs once each per two atomics in distinct-line
  traffic, where the plan expected it idle, which costs power alone.
- A register that reloads in every cycle after reset could lose its reset
  without the reset check noticing. This was found by reasoning, not by a
  run.
- The clock trunk is routed at the least width with double spacing, since the
  kit allows no width between 0.032 and 0.16 um on M6 and M7.
