==============================================
R18: First Layout of the 1.1 GHz Grade
==============================================

This run is ``make grade-synth``, ``grade-place``, ``grade-final`` and
``grade-fix`` at 8 threads on the working tree of commit 326d9c9, whose
layout inputs later commits leave unchanged. Make synthesized the 1.1 copy of
the sources at 909 ps, took the die and every pin from the pin table of the
1.1 layout, placed the macros as in 1.0 and ran the 1.0 flow to GDS. The
whole flow took under six minutes. The 1.0 layout, rebuilt with the same
flow scripts in the same session, still matched the release hashes of 1.0.

1. Synthesis
============

Synthesis at 909 ps gave 57,951 cells and 13,431 registers, against 57,468
cells and 13,429 registers of 1.0 at 1000 ps (the ECO's two registers make
the difference in registers). Its own estimate of the layout met 909 ps with
21 ps to spare, and the latest path in that estimate ran from the lock
slots' ``pending`` bits into ``in_use``. The table gives the count by unit.

==============  =======  ==========  ===============
Unit            Cells    Registers   Cell area (um2)
==============  =======  ==========  ===============
u_ingress       15,866   3,400       2,293.2
u_conflict      11,483   2,274       1,554.5
u_issue         10,001   2,937       1,491.6
u_alu           5,362    680         711.9
u_completion    12,118   3,331       1,801.3
u_config        3,031    806         437.0
top             90       3           7.3
total           57,951   13,431      8,296.9
==============  =======  ==========  ===============

The cells and macros take 54.07% of the released core, against 54.0% for the
1.0 netlist, so the frozen outline holds the grade with the same room.

2. Placement and global route
=============================

At placement, with ideal clocks and before threshold swaps, the worst path
missed by 27.0 ps (TNS −150.1 ps). It runs from ``u_conflict.pending[9]``
through the same-line compare, the OR of the matches and the stall decision
into the allocation turn of the ingress (``u_ingress.turn[1]``), the path of
the conflict check that the architecture fixes at one cycle with allocation.
The next paths were the counter of free tracker IDs into the LNK address
(−14.5 ps) and the window compares into ``window_ok`` (−10.6 ps) and
``window_cover`` (−0.5 ps).

.. code-block:: text

   3_place   wns max -27.0   tns max -150.1   (ideal clocks)
   route: at global route, before repair: wns max -22.5, tns max -111.6, hold -1.6
   [INFO GRT-9010] 647 gcell edges exceed the adjusted capacity by 666 tracks; all have free tracks.
   route: at global route, setup WNS 17.8 ps, hold WNS 10.0 ps

The tree and the repair after it (LVT and SLVT sizes and swaps) closed the
placed misses. At global route before repair the propagated clock left
−22.5 ps, and the repair on global routes ended at +17.8 ps setup and
+10.0 ps hold, inside the guard that lets detailed routing start. The global
route ran short of no real track.

3. Routed result
================

Detailed routing ended with no violation. The layout's own extraction timed
the routed design at +34.8 ps setup at SS (``host_wr_ready`` into
``u_conflict.in_use``) and +8.8 ps hold at FF, with TNS 0 and no pin over a
slew, capacitance or fanout limit. The fix stage found nothing to change (0
cells new or resized), so ``7_fix`` is ``6_final`` refilled.

The own checks on ``7_fix`` passed, as the table below gives them.

=====================================  ===================  ============
Check                                  Measured             Limit
=====================================  ===================  ============
Clock insertion, flops and SRAM pins   220.1 to 303.8 ps    350 ps
Skew across flops, SS                  38.5 ps              80 ps
Port registers                         17.2 ps of the mean  30 ps
SRAM clock pins early, SS              45.3 to 53.5 ps      35 to 65 ps
Trunk tap inputs, SS                   119.9 to 125.7 ps    130 ps
Hold buffers                           5.98%                under 10%
SLVT cells                             6.81%                at most 25%
Utilization after routing              58.59%               60% (own)
Scan chains                            16, 839 to 840       all shift
=====================================  ===================  ============

The sign-off command's slack on ``6_final`` (parasitics, slack and
electrical only, with its own extraction) gave func setup +36.1 ps at SS and
hold +7.8 ps at FF. That run is not recorded, since ``7_fix`` followed it.

4. Paths named in the plan
==========================

A timing session on ``6_final`` with the sign-off command's SS parasitics and
the grade's functional constraints gave the worst setup slack of each path
group that the plan names. The conflict check and the window compares keep
about 60 ps, and the worst path of the design is a host input.

==========================================================  ==========
Path group                                                  SS slack
==========================================================  ==========
``u_issue.alu_operand`` into ``u_alu.stage1_merged``        +66.9 ps
Window compares into ``window_ok``                          +65.3 ps
Window compares into ``window_cover``                       +68.4 ps
Conflict check into the ingress (``u_ingress.turn``)        +61.1 ps
Conflict unit to conflict unit                              +79.0 ps
Into the SRAMs (free ID count into the LNK address)         +54.7 ps
From the SRAMs                                              +110.3 ps
Link outputs (``req_credit``)                               +149.2 ps
Link inputs                                                 +108.4 ps
Host outputs                                                +116.7 ps
Host inputs (``host_wr_ready`` into ``u_conflict.in_use``)  +36.1 ps
==========================================================  ==========

No RTL change was needed, and no path was changed by hand. The first layout
met every target, so this run was not followed by a closure step.

5. Not checked here
===================

Hold in the shift mode and the other corners were judged only by the later
sign-off run. The SRAM views are typical-only, so every figure through them
is an estimate.
