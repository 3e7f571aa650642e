==============================================
R07: Whole Sign-Off of the Final Layout
==============================================

The build folder was empty at the start of this run, so make rebuilt the
layout from the files of commit eaca4ee: synthesis, floorplan, placement,
scan, clock tree, routing, fill and GDS, in about four minutes at 8 threads.
The routed database equals the one that the same commit gave before (SS setup
+21.8 ps and FF hold +10.1 ps in the layout's own report). The whole sign-off
run, ``signoff run signoff/amo_proxy.toml -j 10 --record``, then ended in
SIGNOFF PASS, and ``make checks`` passed on the same database.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  bench        13 of 13 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 170 s
   PASS  crossings    3 of 3 items passed, 186 s
   PASS  rtl          6 of 6 items passed, 619 s
   PASS  placement    4 of 4 items passed, 704 s
   PASS  lvs          7 of 7 items passed, 734 s
   PASS  grid         7 of 7 items passed, 738 s
   PASS  gatesim      20 of 20 items passed, 837 s
   PASS  power        3 of 3 items passed, 1068 s
   PASS  electrical   13 of 13 items passed, 1163 s
   PASS  parasitics   3 of 3 items passed, 1165 s
   PASS  slack        42 of 42 items passed, 1169 s
   PASS  corners      11 of 11 items passed, 1169 s
   PASS  macros       15 of 15 items passed, 1288 s
   PASS  ir           2 of 2 items passed, 1406 s
   PASS  drc          3 of 3 items passed, 1544 s
   PASS  routing      6 of 6 items passed, 1594 s
   PASS  mutants      2 of 2 items passed, 1666 s
   PASS  exceptions   3 of 3 items passed, 10836 s
   PASS  clocks       10 of 10 items passed, 10837 s
   PASS  constrained  19 of 19 items passed, 10837 s
   PASS  sdc          20 of 20 items passed, 10838 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS amo_proxy: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1. Timing
=========

The table gives the worst slack of sign-off's slack check in each mode and
corner, on parasitics extracted from the final DEF. No endpoint has negative
slack, so TNS is 0 everywhere.

======  ======  ================  ===============
Mode    Corner  Setup WNS (ps)    Hold WNS (ps)
======  ======  ================  ===============
func    SS      +35.8             +22.3
func    TT      +201.7            +15.5
func    FF      +289.8            +9.7
shift   SS      +471.2            +22.3
shift   TT      +483.7            +15.5
shift   FF      +487.4            +9.7
======  ======  ================  ===============

The worst setup path runs from ``u_ingress.head_address[0]`` to
``u_ingress.window_ok``, and the worst hold path from ``u_completion.skid_data[63]``
into a scan input of the ingress buffer. The layout's own extraction reads
about 8% more capacitance than sign-off's, so the flow's report is the more
pessimistic (SS setup +21.8 ps).

2. Clock, power and layout
==========================

The table collects the other figures of this run, from sign-off's checks and
from the project's own scripts (clock report, shares, scan flush and reset
check) on the same database.

==========================================  ===================================  ==============
Figure                                      R07                                  From
==========================================  ===================================  ==============
clock insertion at SS, flops                286.9 to 320.8 ps (limit 350)        clock report
skew across flops at SS                     33.9 ps (limit 80)                   clock report
port registers from their mean              18.4 ps at SS (limit 30)             clock report
port registers from their mean              10.8 ps SS, 10.1 TT, 10.8 FF         sign-off clocks
SRAM clock offset                           42.7 to 55.4 ps early (35 to 65)     clock report
clock-pin slew at TT                        43.1 ps (limit 60)                   sign-off clocks
hold buffers, share of cell area            5.99% (limit 10%)                    shares
SLVT, share of cells                        2.27% (limit 25%)                    shares
utilization after routing                   58.80%                               shares
static IR drop, VDD and VSS                 1.20% and 1.16% (limit 3%)           sign-off ir
power at TT on the workload                 123.7 mW, 94.4 mW of it SRAMs        sign-off power
scan flush                                  16 chains, 888 cycles, pass          scan flush
reset from all-X, RTL and netlist           360 cycles, no unknown output        reset check
router and deck DRC                         0 markers judged                     sign-off drc
==========================================  ===================================  ==============

The SRAM power (3 mW each at full rate) and every path that touches an SRAM
rest on the typical-only fake RAM views, so they are estimates. The fake RAMs
have no layout, so drc and lvs take them as their LEF pins. The drc deck ran
on 114 of the die's 570 windows, as the command draws them, and its 103,616
markers lie in 14 rules that stock blocks break too, which it does not judge.

3. Notes
========

The port audit that the sdc, constrained, exceptions and clocks checks read
searches paths from each of the 1,742 port bits alone, on one thread. It took
161 minutes of its 180-minute limit at patience 3, so the configuration now
sets patience to 5.

The plan gives 130 ps from the clock pin to a tap and 170 ps below it. A
timing session on the final database with the SS hand-off SPEF read the tap
buffers' outputs at 180.5 to 198.1 ps, and the tree below them adds 90 to
140 ps, so the insertion still ends at 320.8 ps, within the 350 ps cap.

After this run the testbench gained the counter_fill and credit_trickle runs,
and its random draws were taken out of conditional operators. A sign-off run
of design, bench, coverage, mutants and gatesim on that testbench passed (30
of 30 and 19 of 20 mutants, 24 of 24 netlist runs). The power figure above
comes from the workload of the earlier testbench and was not taken again.
