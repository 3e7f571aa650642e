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

The timing models of section 6 count from the ``clk`` pin, so every arc
includes the block's own clock insertion. Port budgets in the SDC count from
the mean arrival of the clock at the port registers, which the flow balances
within 30 ps of one another. Paths from the SRAMs are timed with a 10% derate
on their typical-only views, so those figures are estimates.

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

6. Hand-off views
=================

``make views`` writes the views of the final layout (``build/pnr/6_final.odb``)
into ``build/views``. The table lists them.

=================================  ============================================
File                               Content
=================================  ============================================
``amo_proxy.gds``                  routed layout merged with the cells, a copy
                                   of ``6_final.gds`` (the fake RAMs are empty
                                   cells)
``amo_proxy.lef``                  abstract with the pins, M1 to M7 closed
                                   beyond 2 um of the edge, and the block's
                                   straps on M8 and M9
``amo_proxy.v``                    netlist without taps and fillers
``amo_proxy.pg.v``                 netlist of every cell, with ``VDD`` and
                                   ``VSS``
``amo_proxy_SS.lib`` (TT, FF)      timing model of the corner
``amo_proxy_SS.spef`` (TT, FF)     parasitics of the corner
``amo_proxy_SS.timing.rpt``        slack and clock latency in the session that
(TT, FF)                           wrote the model
``amo_proxy_pins.csv``             pin list
``amo_proxy_func.sdc``,            constraints of both modes
``amo_proxy_shift.sdc``
``clock_report.txt``               insertion delay and skew for each flop group
                                   and SRAM, from the clock report of the final
                                   layout
``check.txt``                      result of the read-back check
=================================  ============================================

Each corner is written in a session of its own, with that corner's Liberty of
the RVT, LVT and SLVT cells and the typical SRAM views alone. With a second
corner loaded, the fast model would take the slow clock-to-output and hide hold
misses at the top. The functional SDC is read with ``SDC_DRIVERS=0``, because a
driving cell on ``clk`` would be counted into every arc. Parasitics are
extracted as sign-off extracts them, from the final DEF with the kit's rules,
unscaled. ASAP7 has a single set of rules, so the SPEF files of the three
corners are the same, and each is the one that sign-off times at that corner.
The timing models lack the functional mode's bound and hold exception on
``scan_out``, which the top constrains itself.

The pin list has one row for each port bit. Its columns are the port, bus, bit
and bus width, the direction, the pin layer, the nearest die edge, the pin
centre (``x_um``, ``y_um``) and the port's constraint in the functional SDC.
The value of an input or output delay, a ``max_delay`` bound and the clock
period is in ps. Input and output delays count from the mean clock arrival at
the port registers.

``make views`` fails unless every view is present and non-empty, the GDS equals
the final one, and a fresh session reads back both netlists, the SPEF files
(every loaded net annotated), both SDC files, the LEF and the three models,
each with the 1,742 signal ports of the pin list. The clock-to-output of the
models must also grow from FF to TT to SS.

The table gives the worst port arcs of the three models, from ``make views`` on
a fresh clone of commit 1def96e (run R09). Each figure is the first entry of
its tables (ideal edges, least load).

==============================  ========  ========  ========
Arc (ps)                        FF        TT        SS
==============================  ========  ========  ========
Setup, ``req_*``                -73.8     -68.5     -46.3
Hold, ``req_*``                 152.9     172.5     208.9
Clock to ``cpl_*``, late        267.1     326.8     441.9
Clock to ``cpl_*``, early       218.6     265.3     348.6
==============================  ========  ========  ========

The next table gives the worst slack in the same sessions. Note that inputs
there switch with ideal edges, since the SDC's drivers are left out. The hold
slack of ``req_data[244]`` at FF is 1.0 ps there, and the worst hold slack at
FF is 9.8 ps in a session of the same kind with the SDC's drivers
(``SDC_DRIVERS=1``).

======  ==================  =================
Corner  Setup slack (ps)    Hold slack (ps)
======  ==================  =================
SS      +51.2               +17.2
TT      +223.6              +7.2
FF      +305.0              +1.0
======  ==================  =================
