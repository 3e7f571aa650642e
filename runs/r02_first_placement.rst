==============================================
R02: First Placement on the Designed Floorplan
==============================================

The synthesized netlist was placed on the designed floorplan: a core of
292.63 x 182.79 um (54.0% utilization at the floorplan, 2.16 um margin to
the die), the twelve large macros in a north and a south row with 11 um pin
channels facing the center band, CTX0, CTX1, LNK and CNT in the center-west,
and a 40.9 um east region free of macros. Every flop except the two reset
synchronizer stages was swapped to its scan twin after the floorplan and
stitched by location into 16 chains after global
placement.

With the placer's default timing weights, placed SS slack ranged widely over
seeds, and design repair cost about 44 ps by putting slew buffers on the wide
ingress enable nets. Heavier timing weights in global placement and a
sizing-only setup repair after design repair (no Vt swaps, SLVT locked)
brought every seed tried to positive slack.

====================================  =====================
Flow                                  WNS over seeds (ps)
====================================  =====================
default weights (seeds 1, 3, 7, 11)   -122, -61, -42, -88
heavier weights                       -26, -20, -28, -66
heavier weights and sizing pass       +0.2 to +34
====================================  =====================

On the committed RTL the flow gave a placed WNS of +20.9 ps and TNS of 0 at SS with scan
flops, clock gates, 5% OCV and uncertainty in. The worst paths are the
ingress window check into ``window_ok``, the conflict and issue decisions into
ingress registers, and the issue unit's line into ALU stage 1, each within
one cycle. A trial global route showed 24.7% average use and no edge short
of real tracks. The tightest spot is the mouth of the OPQ2 and OPQ3 pin
channel at 107% of the reduced capacity.

The placed netlist was proven equal to the RTL with scan held off. The
floorplan check passed all 34 items. Open after this run: 55 missing M4 to
M5 vias along the west edge of RQF1, CPF1 and CTX0 in the power grid, and the
clock tree.
