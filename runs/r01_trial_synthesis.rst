==============================================
R01: Trial Synthesis at Full Size
==============================================

The full RTL was synthesized flat at ``LOCKS`` = 32 against the SS libraries
(RVT and LVT, SLVT kept for repair) with registers kept for the sign-off
checks. The count came out above the planned 50,000 cells, so ``LOCKS`` stays
at 32 and the planned size is corrected to about 56,000 cells. The plan's section on sizing allows no value below 32,
since the full rate at a 56-cycle host latency needs 32 slots.

The table gives the count by unit from the synthesis report.

===============  ======  =========  ==========  ==============
Unit             Cells   Registers  Clock gates Cell area (um2)
===============  ======  =========  ==========  ==============
u_ingress        15,428  3,341      6           2,231.9
u_conflict       11,152  2,274      4           1,534.0
u_issue          10,021  2,937      3           1,489.9
u_alu             5,191    680      1             696.1
u_completion     10,719  2,885      2           1,543.6
u_config          3,025    806      0             436.9
top                  51      3      0               5.3
total            55,587 12,926     16           7,937.8
===============  ======  =========  ==========  ==============

The synthesis estimate, by fan-out wire loads and ideal clocks before any
repair, gave a worst slack of -219 ps. The worst paths ran from the conflict
decision into wide ingress enables. The RTL registers the window compare a
cycle ahead of decode, and the placed run R02 met timing.

Not checked in this run: timing with wires, scan and clock gates in place
(see R02).
