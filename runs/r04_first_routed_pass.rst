==============================================
R04: First Routed Pass and Full Sign-off
==============================================

The RTL of R03 was taken through the clock tree, routing and finishing
(commit 7e8ec40) and the whole sign-off command was run on the routed layout.
The clock tree runs an SLVT trunk from the southwest corner on M6 and M7 to
taps in the west, center and east regions, with the gated branches balanced
and the SRAM clock pins on chains of their own, hung early.

Every check that finished passed except two. The crossings check found a
static entry for the scan inputs that matched no crossing in the functional
mode, and the entry was removed. The electrical check found 29 pins over the
slew limit at SS, all on the scan-enable tree where the copies of the clock
gates had added load:

.. code-block:: text

   fail slew/func/SS: 29 pins over; worst u_ingress.g_buffer[2].u_cg_buffer.u_icg_west/SE 0.3358 ns (at most 0.32)

The global-route estimate had these nets under the limit, and extraction
read them 5 to 25% slower. Design repair after the tree and at global route
now keeps a 25% slew margin (R05).

===================================  =======================
Figure (6_final, own scripts)        Value
===================================  =======================
SS setup WNS, functional             +45.7 ps
FF hold WNS                          +10.3 ps
global-route overflow                none
router DRC markers                   0
clock insertion at SS                280.8 to 325.9 ps
skew across flops at SS              45.2 ps
port registers from their mean       17.6 ps
SRAM clock offset                    46.2 to 55.6 ps early
hold buffers, share of cell area     4.99%
SLVT, share of cells                 4.40%
===================================  =======================

The sign-off run passed lock, size, design, structure, coverage, grid, rtl,
placement, bench, equiv, lvs, power, parasitics, slack (42 of 42), corners,
gatesim, routing, macros, ir, drc and mutants.
