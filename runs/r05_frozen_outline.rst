==============================================
R05: Frozen Outline and Slew Margin
==============================================

The outline had been sized so that the core was 1.6:1, which left the die at
297.648 x 187.650 um, or 1.586:1. The specification sets the outline, which
is the die, at 1.6:1. The floorplan now solves for a core whose die, with the
2.16 um margin on every side, is 1.6:1 at 54% starting utilization, and the
floorplan check holds the die's aspect within 0.002. Design repair keeps a
25% slew margin after the tree and at global route (R04). The run is commit
6cada01.

==========================  =====================  =====================
Figure                      R04                    R05
==========================  =====================  =====================
die                         297.648 x 187.650 um   298.944 x 186.840 um
aspect of the die           1.586                  1.600
utilization at start        54.0%                  54.0%
clock insertion at SS       280.8 to 325.9 ps      278.9 to 327.6 ps
skew across flops at SS     45.2 ps                48.7 ps
port registers from mean    17.6 ps                28.1 ps
SRAM clock offset           46.2 to 55.6 ps        45.7 to 54.6 ps
hold buffers                4.99%                  6.10%
SLVT cells                  4.40%                  5.98%
utilization after routing   58.53%                 58.70%
==========================  =====================  =====================

The port registers come within 1.9 ps of their 30 ps limit in R05, which is
the smallest margin among the clock targets. The sign-off figures of this run
are in the run table.
