==============================================
R09: Clock Root in the Reset Pocket
==============================================

R08 showed the clock root 44 um east of the clock pin, because the legalizer
keeps every cell that is not in a fence's group out of that fence, and the
southwest pocket beside the pin is the reset synchronizer's fence. The trunk
thus ran from the pin east to the root and back west to its first repeater,
and the tap inputs ended 16 to 22 ps past the plan's 130 ps.

The tree script now adds the root to the pocket's group before legalization
(commit 1def96e). The root stands at (3.19, 3.24) um, beside the pin. Make
rebuilt the layout from a fresh clone of that commit, ran the own checks, and
then ran ``signoff run signoff/amo_proxy.toml -j 7 --record``.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1244 s
   PASS  power        3 of 3 items passed, 1415 s
   PASS  gatesim      24 of 24 items passed, 1473 s
   PASS  ir           2 of 2 items passed, 1732 s
   PASS  drc          3 of 3 items passed, 2230 s
   PASS  mutants      2 of 2 items passed, 2313 s
   PASS  clocks       10 of 10 items passed, 7226 s
   PASS  sdc          20 of 20 items passed, 7227 s
   SIGNOFF PASS amo_proxy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The file ``runs/signoff.csv`` comes from this run's ``--record``.

1. Before and after
===================

The table compares R08 (commit 894a138) with this run. Sign-off figures come
from the sign-off command, the others from the clock report and the shares
script on the same databases.

========================================  ====================  ====================
Figure                                    R08                   R09
========================================  ====================  ====================
trunk tap inputs, SS                      145.6 to 151.6 ps     122.9 to 128.4 ps
trunk tap outputs, SS                     181.6 to 200.1 ps     159.1 to 176.3 ps
insertion to flops, SS                    286.9 to 320.8 ps     263.8 to 297.2 ps
skew across flops, SS                     33.9 ps               33.4 ps
SRAM clock offset                         42.7 to 55.4 ps       48.7 to 56.7 ps
func setup WNS, SS (sign-off)             +35.8 ps              +51.4 ps
func hold WNS, FF (sign-off)              +9.7 ps               +9.8 ps
SS setup in the layout's own report       +21.8 ps              +39.5 ps
hold buffers, share of cell area          5.99%                 6.02%
SLVT, share of cells                      2.27%                 2.62%
utilization after routing                 58.80%                58.72%
power at TT on the workload               123.7 mW              123.5 mW
========================================  ====================  ====================

Every register lost about 23 ps of insertion, and the skew and the SRAM
offsets stayed where they were. The worst setup path moved from
``u_ingress.head_address[0]`` to ``u_ingress.window_ok`` (R08) to the path in
section 2, and the setup gain of 15.6 ps at SS was not traced path by path.

2. Timing
=========

The table gives the worst slack of sign-off's slack check in each mode and
corner. No endpoint has negative slack, so TNS is 0 everywhere.

======  ======  ================  ===============
Mode    Corner  Setup WNS (ps)    Hold WNS (ps)
======  ======  ================  ===============
func    SS      +51.4             +21.7
func    TT      +217.8            +15.6
func    FF      +301.7            +9.8
shift   SS      +471.2            +21.7
shift   TT      +483.7            +15.6
shift   FF      +487.4            +9.8
======  ======  ================  ===============

The worst setup path runs from ``u_issue.alu_operand[2]`` to
``u_alu.stage1_merged[317]``, and the worst hold path from
``u_conflict.slot_owner[239]`` into a scan input of the next register of its
chain.

3. Other figures
================

Sign-off's clocks check puts the port registers within 11.6 ps of their mean
(FF, 1,841 registers) and the clock-pin slew at 42.6 ps at TT. Its skew across
flops is 30.9 ps. Static IR drop is 1.19% on VDD and 1.07% on VSS, and the
worst slew is 0.266 of 0.32 ns. The drc deck ran on 114 of 570 windows, and
its 102,618 markers lie in the 14 rules that stock blocks break too. The scan
flush (16 chains, 888 cycles) and the reset check on RTL and netlist passed.
The SRAM-related figures rest on typical-only fake RAM views and are
estimates.

The hand-off views were built from the same clone by ``make views``, and their
check passed.
