==============================================
R15: Sign-off of 1.0 and of the 1.1 ECO
==============================================

This run is ``make -j2 signoff SIGNOFF_FLAGS=--record THREADS=8
SIGNOFF_JOBS=4`` from a fresh clone of commit c905520, with an empty
environment and an empty build folder. Make rebuilt the 1.0 layout from the
RTL, and its DEF, netlist and database matched the hashes of R13. It then
signed off 1.0 and, side by side, made the ECO on the 1.0 database and
signed it off. Both sign-off runs recorded their figures, and
``runs/signoff.csv`` holds them from commit 476d0b1. The target ended with
exit 0 after 120 minutes.

.. code-block:: text

   PASS  faults       14 of 14 items passed, 384 s
   SIGNOFF PASS amo_proxy: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  frozen       7 of 7 items passed, 274 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       13 of 13 items passed, 718 s
   SIGNOFF PASS amo_proxy_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check does not apply to a run that writes ``runs/signoff.csv``.
The 1.0 figures that the run recorded equal those of R12 in every digit
written. Antenna has nothing to judge, because the kit's LEF has no antenna
rules.

1. The ECO against 1.0
======================

The table sets the two sign-off reports of the run side by side.

==========================================  ====================  ====================
Figure                                      1.0                   1.1 (ECO)
==========================================  ====================  ====================
Setup, func at SS, TT, FF (ps)              +51.4, +217.8, +301.7  +29.0, +217.7, +301.3
Hold, func at SS, TT, FF (ps)               +21.7, +15.6, +9.8    +21.7, +15.6, +10.0
Setup, shift at SS, TT, FF (ps)             +471.2, +483.7, +487.4  the same
Hold, shift at SS, TT, FF (ps)              +21.7, +15.6, +9.8    +21.7, +15.6, +10.0
TNS, every mode and corner                  0                     0
Setup at ``window_ok``, func SS (ps)        +53.6                 +34.3
Setup at ``window_cover``, func SS (ps)     new                   +29.0
Worst slew, func SS                         0.266 ns              0.306 ns (``eco_cell_38/A2``)
Clock skew, port registers in func (ps)     30.9, 11.6            30.9, 11.6
Registers                                   13,429                13,431
Cell area                                   10,585.6 um2          10,593.6 um2
Wire length                                 907,473 um            909,455 um
Power at TT, workload (estimate)            77.71 mW              77.74 mW
IR drop, VDD and VSS (estimate)             1.16%, 0.93%          1.16%, 0.92%
DRC                                         0 judged              0 judged
Cells added, removed, resized, moved        new                   87, 3, 0, 0
Nets rerouted                               new                   201 (goal at most 230)
==========================================  ====================  ====================

The new compare terms load the compare nets of ``head_address``, so the
path into ``window_ok`` lost 19.3 ps and the new path into
``window_cover``, which shares its compare prefix, sets the ECO's worst
setup slack. No 1.0 cell was resized or moved. The worst slew of the
functional mode is now at an input of a new gate, 14 ps under its limit.

The equiv check proved the ECO's netlist equal to the resynthesized one, and
the rtl check compared it with the patched RTL. The frozen check found no
change beyond its ``except`` list: the three removed gates and the two new
sinks of the clock tree. Faults passed 13 of 13, the five of the 1.1 status
order and the eight hazards of 1.0 in the patched copy.

The own checks passed on the ECO's database: the scan flush with 13,429
flops on the chains, the reset check on the patched RTL and on the ECO's
netlist, the clock report, the shares, the floorplan check and the SRAM power
check on the ECO's power run. The ECO stage found every routed net that took
a new load above zero setup slack in its own extraction.

2. Not checked
==============

The bad copies of ``make eco-checks-bad`` came after c905520 and did not run
here. The drc check ran on 114 of the die's 570 windows. The SRAM views are
typical-only, so every figure through them and the power and IR drop are
estimates.
