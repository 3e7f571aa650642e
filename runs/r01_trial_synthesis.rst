==============================================
R01: Trial Synthesis at Full Size
==============================================

The full RTL was synthesized flat at ``LOCKS`` = 32 against the SS libraries
(RVT and LVT, SLVT kept for repair) with registers kept for the sign-off
checks. The count came out above the planned 50,000 cells, so ``LOCKS`` stays
at 32 and the planned size is corrected to about 57,000 cells. The plan's section on sizing allows no value below 32,
since the full rate at a 56-cycle host latency needs 32 slots.

The table gives the count by unit from the synthesis report.

===============  ======  =========  ===========  ===============
Unit             Cells   Registers  Clock gates  Cell area (um2)
===============  ======  =========  ===========  ===============
u_ingress        15,871  3,363      6            2,304.7
u_conflict       11,409  2,274      4            1,540.6
u_issue           9,896  2,937      3            1,482.9
u_alu             5,813    680      1              720.8
u_completion     11,112  3,024      2            1,626.5
u_config          3,023    806      0              436.7
top                  59      3      0                5.9
total            57,183  13,087     16           8,118.1
===============  ======  =========  ===========  ===============

An earlier synthesis of a draft of the same RTL, by fan-out wire loads and
ideal clocks before any repair, gave a worst slack of -219 ps, with the worst
paths from the conflict decision into wide ingress enables. On the committed
RTL the synthesis estimate leaves 41 ps. The RTL registers the window compare a
cycle ahead of decode, and the placed run R02 met timing.

Not checked in this run: timing with wires, scan and clock gates in place
(see R02).
