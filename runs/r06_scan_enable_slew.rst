==============================================
R06: Slew on the Scan-Enable Tree
==============================================

The full sign-off of R05 failed the electrical check on 59 scan-enable pins:

.. code-block:: text

   fail slew/func/SS: 59 pins over; worst u_ingress.decode_payload[93]$_DFF_P_/SE 0.392 ns (at most 0.32)

The layout's own check had read 67 ps on the same pins. The functional mode
holds ``scan_en`` at 0 by case analysis, and under that case the timer leaves
the slews of the enable tree at a default, so design repair never saw them.
The 25% slew margin of R05 was no cure. Design repair now runs with the case
on ``scan_en`` lifted, after the tree and at global route with a 10% margin
and in the ECO stage with 5%. The same run balanced the port registers
closer. The run is commit 37f775d.

==========================================  ==================  ==================
Figure                                      R05                 R06
==========================================  ==================  ==================
scan-enable pins over the slew limit        59 (0.392 ns)       0
SS setup WNS (layout report)                +39.5 ps            +36.7 ps
FF hold WNS (layout report)                 +7.4 ps             +9.8 ps
clock insertion at SS                       278.9 to 327.6 ps   291.8 to 324.0 ps
skew across flops at SS                     48.7 ps             32.2 ps
port registers from their mean              28.1 ps             15.9 ps
SRAM clock offset                           45.7 to 54.6 ps     45.6 to 53.7 ps
hold buffers, share of cell area            6.10%               6.58%
SLVT, share of cells                        5.98%               2.53%
router DRC markers                          0                   0
==========================================  ==================  ==================

A sign-off run of R06 limited to electrical, parasitics, slack and clocks
passed electrical (13 of 13), parasitics and slack (42 of 42, both modes at
SS, TT and FF). Its clocks check had not ended when this record was written.

The R06 clock and share figures were measured by the project's clock report
and share scripts on the final database during the flow work. The scan flush
and the four-state reset check were last run on R05's netlist.
