=====================================
amo_proxy: Integration Notes
=====================================

The remote atomics proxy is a hard block with one instance in each of the 32
edge ports of the switch. It is delivered as a routed layout in ASAP7 with
its pins on the die edges, its power pins on M9, and views for timing and
placement at the chip level. This note gives what the port integrator needs
beyond the interface and register specification (*amo_proxy: Interface and
Register Specification*).

1. Placement and pins
=====================

The block is a rectangle with the long side horizontal. Its outline is given
by the LEF view written by the flow. The pins lie on three edges, as the table
shows.

============  ======================================================
Edge          Pins
============  ======================================================
west          ``req_*``, ``cpl_*`` (fabric links), within the band
              between the macro rows
east          ``host_*`` (local-host interface)
south         ``scan_en``, ``scan_in``, ``scan_out``
southwest     ``clk``, ``rst_n``
============  ======================================================

The host port controller abuts the east edge. The fabric crossbar is across
the die, so the fabric link budgets (500 ps each way) include the chip-level
route. Signals use M1 to M7 inside the block. M8 and M9 belong to the chip's
power grid, and the block's own straps on M8 and M9 join it there.

2. Clock and reset
==================

``clk`` enters at the southwest corner, beside the SerDes. The block's tree
has an insertion delay of at most 350 ps at SS to every flop and SRAM clock
pin, so that neighbouring ports can be balanced to it. The clock report of
the final layout gives the figures per flop group and per SRAM, and the
timing model carries the block's own insertion.

``rst_n`` is the edge port's reset and must also reset the fabric link end
and the host port controller. The block drops every transfer from the first
rising edge at which ``rst_n`` is low. ``rst_n`` must stay low for at least
four rising edges of ``clk``, because the inner registers reset synchronously
from a registered copy of the synchronizer's output.

3. Timing views
===============

The Liberty views are written at SS, TT and FF, each in a session with one
corner loaded and from constraints without driving cells, so the fast view
keeps the fast clock-to-output. Port budgets count from the mean arrival of
the clock at the port registers, which the flow balances within 30 ps of one
another. Paths from the SRAMs are timed with a 10% derate on their
typical-only views, so those figures are estimates.

4. Power
========

The block's supplies are ``VDD`` and ``VSS``, on M9 pins. Static IR drop is
judged at the TT corner with each SRAM taken at 3 mW (full rate). The limit
of 3% per rail applies to the block alone. At the chip level the drops of the
chip grid and of the block add, so the chip must keep its own share within
the rest of the budget.

5. Test
=======

``scan_en`` high shifts the 16 chains at up to 100 MHz on ``clk``. Every flop
except the two reset synchronizer stages is on a chain. The chains invert
from stage to stage, so a pattern emerges at ``scan_out`` inverted when the
chain holds an odd number of flops. The chain lengths are written with the
layout. Clock gates open while ``scan_en`` is high.
