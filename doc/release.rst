=====================================
amo_proxy: Releases
=====================================

Release 1.2 of the remote atomics proxy added the 1.1 GHz grade
``amo_proxy_1100``, the function of release 1.1 synthesized and laid out
afresh at 909 ps in the outline, pins and pin order of the 1.0 GHz part.
Release 1.2.1 is the same grade with its own completion builder, which keeps
every host write within 7 cycles of its read response while responses
arrive in consecutive cycles (*amo_proxy: Block Implementation Plan*,
section 11.6). Releases 1.0, 1.1 and 1.2 can exceed that bound and keep
their layouts as released (section 4). The figures of 1.2 come from the runs
R18 to R21, those of 1.2.1 from run R23 on commit 1d704be (section 3).
Releases 1.1 (commit 476d0b1, section 5) and 1.0 (commit a218404, section 6)
are unchanged and stay buildable from the same tree. A clone of the
repository holds no tags, so each release is named by its commit.

1. Contents
===========

The grade adds the files below to the tree of 1.1. It reads its own copy of
the sources, which make writes into ``build/grade/src`` from the 1.1 copy in
``build/eco/src`` and the grade's two patches.

=================================  ==============================================
File or folder                     Content
=================================  ==============================================
``sdc/amo_proxy_1100_func.sdc``    functional constraints at 909 ps
``grade/design.json``              the grade's copy of the sources and bench,
                                   with the clock at 0.909 ns
``grade/rtl.patch``                the completion builder of release 1.2.1
``grade/tb.patch``                 the bench cases of release 1.2.1
``grade/faults/``                  two planted faults made again for the
                                   grade's copy
``grade/pins.csv``                 die and pin shapes of the 1.1 final DEF,
                                   written by ``scripts/pin_table.tcl``
``grade/grade.mk``                 the ``grade-*`` targets, the pin table and
                                   the grade's sign-off
``grade/views.mk``                 the grade's hand-off views and their check
``signoff/amo_proxy_1100.toml``    sign-off configuration, with the locked
                                   limits ``amo_proxy_1100.limits.toml``
``doc/layout_1100.png``            picture of the grade's layout
=================================  ==============================================

``make grade-views`` writes the grade's hand-off views into
``build/grade/views``, with the same files as the views of 1.1 (section 5.1).
The timing models also carry the chain ports' functional bounds and the
recovery and removal of ``rst_n`` (*amo_proxy: Integration Notes*, section
10).

2. Rebuilding
=============

``make release THREADS=8`` in a fresh clone checks that the 1.0 layout
rebuilt to its release hashes, builds the 1.1 ECO and the grade, runs the own
checks on the grade's database with their bad cases, writes and checks the
grade's views and signs the grade off under the release bars. The layout
repeats exactly only at a fixed thread count, and every release was built at
8 threads. The targets below rebuild one part of the grade each.

=============================  ================================================
Target                         Result
=============================  ================================================
``make grade-final``           the grade's layout to GDS,
                               ``build/grade/pnr/6_final.odb``
``make grade-fix``             the scripted fix stage on it,
                               ``build/grade/pnr/7_fix.odb``, the grade's last
                               database
``make grade-checks``          the own checks on the grade's database
``make grade-views``           the grade's hand-off views and their check
``make grade-signoff``         the grade's sign-off with its own checks
``make signoff``               the sign-offs of 1.0, 1.1 and the grade
``make release``               the grade's sign-off with its views, under the
                               release bars
=============================  ================================================

3. Sign-off
===========

Release 1.2.1 is signed off by run R23, ``make grade-signoff THREADS=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record`` on the layout of commit 1d704be.
The sign-off command ended in SIGNOFF PASS with 30 checks passed, mutants
28 of 30 and 17 of 20 and faults 13 of 13, and record not applicable, since
the run wrote the grade's rows of ``runs/signoff.csv``. The own checks passed but for the utilization
of the shares check, their bad cases failed as they must, and the grade's
views passed their check with the models' most optimistic arc at +0.7 ps.
The table gives the main figures.

==========================================  ======================================
Figure                                      R23
==========================================  ======================================
Setup, func at SS, TT, FF                   +33.1, +161.5, +231.6 ps
Hold, func at SS, TT, FF                    +24.4, +16.3, +9.5 ps
Setup, shift at SS, TT, FF                  +469.7, +482.9, +486.8 ps
TNS, every mode and corner                  0
Clock insertion at SS (clock report)        231.7 to 307.4 ps
Skew across flops at SS (clock report)      26.0 ps
Port registers from their mean              10.2 ps (clock report)
Hold buffers, SLVT cells                    4.98% of cell area, 7.00% of cells
Utilization (shares check)                  62.00%, over the project's 60%
Cells at synthesis                          69,003
IR drop, VDD and VSS (estimate)             1.03%, 1.09%
Write latency, response_stream              4 cycles, 2,400 writes
==========================================  ======================================

Release 1.2, the grade as first released, is signed off by the runs below.

Run R21, ``make release THREADS=8 SIGNOFF_JOBS=4`` from a fresh clone of
commit 3456218 with an empty environment and an empty build folder, is the
release run of 1.2. The sign-off command ended in SIGNOFF PASS under the
release bars with 31 checks passed: record passed 18 of 18, comparing the
run's figures with those that run R19 wrote to ``runs/signoff.csv``, and
antenna, rebuilt and levels had nothing to judge. In the same run the 1.0
layout rebuilt to the hashes of release 1.0, the grade's ``7_fix`` DEF and
netlist came out byte for byte as R18's, the own checks on the grade's
database passed and each of their bad cases, planted in the same database,
failed as it must; the grade's views passed their check (no model arc
optimistic by more than 0.7 ps against flat timing at SS, TT and FF) and
their five bad copies failed. The target took 4 hours 17 minutes, 189
minutes of them in the sign-off command's port audit.

Run R19 was ``make grade-signoff`` with ``--record`` on the layout of run
R18, and R21's figures equal R19's in every digit that the table gives.

==========================================  ======================================
Figure                                      R19 and R21
==========================================  ======================================
Setup, func at SS, TT, FF                   +36.1, +162.4, +230.0 ps
Hold, func at SS, TT, FF                    +22.5, +15.6, +7.8 ps
Setup, shift at SS, TT, FF                  +468.1, +482.1, +486.5 ps
TNS, every mode and corner                  0
Clock insertion at SS (clock report)        220.1 to 303.8 ps
Skew across flops at SS (clock report)      38.5 ps
Port registers from their mean              17.2 ps (clock report), 15.3 ps
                                            (sign-off)
Hold buffers, SLVT cells                    5.98% of cell area, 6.81% of cells
Cells at synthesis, cell area               57,951, 10,518.4 um2
Power at TT, workload (estimate)            84.1 mW, 52.6 mW of it SRAMs
IR drop, VDD and VSS (estimate)             0.92%, 0.85%
Planted faults                              13 of 13 caught
==========================================  ======================================

Run R20, an earlier ``make release`` from a fresh clone of fb524bd, rebuilt
and checked the same, but its sign-off command refused the release bars,
because ``runs/signoff.csv`` held no figures of the grade then. The records
are ``runs/r18_grade_first_layout.rst``, ``runs/r19_grade_signoff.rst``,
``runs/r20_grade_release_attempt.rst`` and ``runs/r21_grade_release.rst``.

4. Known weaknesses
===================

The weaknesses of 1.1 (section 5.4) stand for the grade too, except that the
ECO's loss of setup slack is gone. The grade adds these.

- Releases 1.0, 1.1 and 1.2 can send a host write long after its read
  response while read responses arrive in nearly every cycle, with
  ``host_wr_ready`` high and completion credits held (design review,
  finding CB-1). In the bench case ``response_stream`` on the 1.1 RTL one
  write left 151 cycles after its response (run R23). Their layouts are
  kept as released. Release 1.2.1 carries the mend, and its grade also
  drops into a 1.0 GHz slot.
- The grade of 1.2.1 uses 62.00% of the released core against the
  project's bound of 60%, listed in ``tb/pending``. The counter queue of 256
  entries and the owed vector of 256 bits add 2,695 registers.
- The counter queue of 1.2.1 never fills in any run, so its allocation gate
  is exercised by no test, and the ALU can still wait for a cycle with
  credits held after a stretch without credits has filled the completion
  FIFO (design review, findings CB-3 and CB-4).
- ``make signoff`` was run as its parts. Run R22 signed off 1.0 and run R24
  1.1 and run R23 the grade of 1.2.1, each with SIGNOFF PASS. The release
  run of 1.2.1 (``make release`` from a fresh clone) has not been made.
- The mutants that survived R23's draw: 18 (one bit of the owed vector
  never picked), 21 (a saved read matched against another bank's write
  buffer), 95 (the counter queue's room held high), 104 (survivor 105 of
  1.1) and 107 (the free-list spill enable inverted). The tracker capacity
  check of commit cf1b228 kills 18, planted by hand; the others have no
  test that kills them yet.
- The SRAM power basis at 1.1 GHz is the 1.0 GHz figure scaled with the
  clock, and its access rates come from the workload run of the 1.0 RTL,
  which the 1.1 change does not alter.
- The ``rst_n`` recovery arc of the grade's models is read only in a copy of
  the model without the bound, and the chain ports' functional bounds rely
  on a timer that honours ``when`` conditions.
- SLVT is unlocked only in the clock stage's repair, and the shares check
  judges the cap afterwards. No stage stops the repair at 25% by itself.

5. Release 1.1
==============

Release 1.1 of the remote atomics proxy is release 1.0 with one functional
change, made as an ECO on the routed 1.0 database, at commit 476d0b1. An atomic whose address enabled windows hold, but none of them with
its kind permitted, completes with completer abort (CA) instead of UR
(*amo_proxy: Interface and Register Specification*, section 4.1). The 1.0
sources are unchanged, and ``make`` still rebuilds the 1.0 layout byte for
byte. The release was signed off by run R16, ``make release`` from a fresh
clone of that commit, which ended in SIGNOFF PASS under the release bars with
nothing open. Release 1.0 (section 6) stays buildable from the same tree.

5.1 Contents
------------

The sources of the release are listed below. The 1.0 folders are unchanged
apart from documents, and the change is held in ``eco/``.

==============================  ==============================================
Folder                          Content
==============================  ==============================================
``rtl/``                        RTL of 1.0, six units, the top and the SRAM
                                wrappers (``rtl/rtl.f`` lists the files)
``eco/``                        the 1.1 change: RTL and bench patches, the
                                registers that it changes, planted faults,
                                the 1.1 design and the 1.0 hashes
``models/``                     models of the SRAM macros and the clock gate
                                cell, for simulation
``tb/``                         self-checking testbench of 1.0, reference
                                model and its twelve runs
``sdc/``                        constraints of the functional and shift modes
``flow/``                       layout scripts, one for each stage, and the
                                ECO stage with its edits
``scripts/``                    own checks, the ECO's netlist patch, view
                                writers and their checks
``tests/``                      inputs of the own checks and the planted
                                faults of 1.0
``signoff/``                    sign-off configurations of 1.0 and 1.1, with
                                the locked limits
``model/``                      Murphi models of the lock protocol
``tools/``                      commands of the synthesis, layout, simulation
                                and proof tools, with their versions
==============================  ==============================================

The hand-off views are built, not committed. ``make views`` writes them into
``build/views`` from the ECO's database, as the table gives.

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

*amo_proxy: Integration Notes* describes each view, how the top reads the
timing models, their read-back check and the figures that the port
integrator needs.

5.2 Rebuilding
--------------

``make release-1.1 THREADS=8`` (``make release`` at the time of the release) in a fresh clone rebuilds release 1.1: the 1.0
layout from the RTL, which must match the hashes of run R13, then the ECO on
it, the own checks, the views and the sign-off under the release bars. The
layout repeats exactly only at a fixed thread count, and both releases were
built at 8 threads. ``SIGNOFF_JOBS`` sets the cores of the sign-off command
apart from the layout's. The targets below rebuild one part each.

==========================  ==================================================
Target                      Result
==========================  ==================================================
``make final``              the 1.0 layout, ``build/pnr/6_final.odb``, with
                            its DEF, netlist, GDS and picture
``make eco-layout``         the 1.1 layout, ``build/eco/pnr/7_eco.odb``, with
                            its DEF, netlist, GDS and picture
``make views``              the hand-off views of 1.1 and their check
``make eco-checks``         the own checks on the 1.1 database
``make signoff``            both sign-offs: 1.0 from its sources and 1.1 from
                            the 1.0 database and the patches
``make release-1.1``        the 1.1 sign-off with the views, under the
                            release bars
==========================  ==================================================

``eco/README.rst`` lists the targets of the ECO's steps. The rebuild needs
the installed sign-off command, OpenROAD, KLayout, Verilator, Python 3 and
the four implementation tools of ``tools/README.rst``.

5.3 Sign-off
------------

Run R16 signed off the release. It was ``make release THREADS=8
SIGNOFF_JOBS=4`` from a fresh clone of commit 476d0b1, with an empty
environment and an empty build folder. In the same make run, the 1.0 layout
rebuilt to the hashes of release 1.0 (``make eco-base-check``), the ECO wrote
the same DEF as in R14 and R15, the own checks on both databases and their
bad cases passed, and ``make views`` wrote the views of 1.1, whose check
passed (no model arc optimistic by more than 0.9 ps against flat timing at
SS, TT and FF) while its five bad copies failed as they must. The sign-off
command ended in SIGNOFF PASS under ``--release`` with 31 checks passed:
record matched 18 of 18 figures of ``runs/signoff.csv``, faults caught 13 of
13 planted faults and goals met 8 of 8; antenna, rebuilt and levels had
nothing to judge. The run took 129 minutes at 8 threads. Run R17 repeated it on a replaced
machine, with the same verdict and figures, in 289 minutes.

Run R15, ``make -j2 signoff`` with ``--record`` from a fresh clone of commit
c905520, which holds the same design, signed off both configurations side by
side: 1.0 with 29 checks passed and 1.1 with 30. ``runs/signoff.csv`` holds
the figures of both from R15. The table gives the main figures of 1.1 beside
those of 1.0 from the same run.

==========================================  ======================  ======================
Figure                                      1.0                     1.1
==========================================  ======================  ======================
Setup, func at SS, TT, FF                   +51.4, +217.8, +301.7   +29.0, +217.7, +301.3
                                            ps                      ps
Hold, func at SS, TT, FF                    +21.7, +15.6, +9.8 ps   +21.7, +15.6, +10.0 ps
TNS, every mode and corner                  0                       0
Clock insertion at SS                       263.8 to 297.2 ps       263.8 to 297.3 ps
Power at TT, workload (estimate)            77.7 mW                 77.7 mW
IR drop, VDD and VSS (estimate)             1.16%, 0.93%            1.16%, 0.92%
Cells added, removed, resized, moved        none                    87, 3, 0, 0
Nets rerouted                               none                    201
Registers on the scan chains                13,427                  13,429
==========================================  ======================  ======================

The frozen check kept ports, pins, pin order, outline, placement and the
clock tree of 1.0, with the three removed gates and the two new registers
listed. The goals on the ECO's size, set before the sign-off run, held
(``signoff/amo_proxy_eco.toml``). The records are ``runs/r16_release.rst``,
``runs/r15_make_signoff.rst`` and ``runs/r14_eco_layout.rst``.

5.4 Known weaknesses
--------------------

The weaknesses below are known at the release. None of them is a failed
check.

- The ECO cost 22.4 ps of setup WNS at SS, because the new compare terms
  load the 1.0 compare nets and ``window_cover`` shares their prefix. The
  worst slew of the functional mode is at an input of a new gate, 0.306 of
  0.32 ns.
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
- The timing models are checked for the SDC's drivers and loads. The
  ``rst_n`` arc is right only as the SDC's bound, and the models lack the
  functional bounds of the chain ports (*amo_proxy: Integration Notes*,
  section 9).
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
- The ECO's netlist patch matches nets by random patterns. Its equivalence
  rests on the sign-off command's proof, not on the patterns.

6. Release 1.0
==============

Release 1.0 is commit a218404, signed off by run R13
(``make release``, SIGNOFF PASS under the release bars, 30 checks passed, 94
minutes) and run R12 (``make signoff`` with ``--record``). Its layout is the
one that ``make final`` builds from this tree, which ``make eco-base-check``
compares with the hashes of R13. Its sign-off configuration is
``signoff/amo_proxy.toml``, which ``make signoff`` still runs. The table
gives its main figures.

==========================================  ===========================
Figure                                      R13
==========================================  ===========================
Setup, func at SS, TT, FF                   +51.4, +217.8, +301.7 ps
Hold, func at SS, TT, FF                    +21.7, +15.6, +9.8 ps
TNS, every mode and corner                  0
Power at TT, workload (estimate)            77.7 mW
IR drop, VDD and VSS (estimate)             1.16%, 0.93%
Die                                         298.944 x 186.840 um
Cells at synthesis                          57,468
==========================================  ===========================

Its records are ``runs/r13_release.rst`` and ``runs/r12_make_signoff.rst``.
