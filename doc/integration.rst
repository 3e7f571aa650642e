=====================================
amo_proxy: Integration Notes
=====================================

The remote atomics proxy is a hard block with one instance in each of the 32
edge ports of the switch. It is delivered as a routed layout in ASAP7 with
its signal pins on three die edges, its supply pins on M9, and views for
timing and placement at the chip level. This note gives what the port
integrator needs beyond the interface and register specification
(*amo_proxy: Interface and Register Specification*). Figures measured on the
views come from ``make views`` in run R16, the release run of 1.1, on the
ECO's database. Release 1.1 changed no port, pin or budget of 1.0. It added
row 3 of the decode order (CA, *amo_proxy: Interface and Register
Specification*, section 4.1), one flop each on scan chains 2 and 9
(section 6), and timing models that are read with a stated derate and are
within 2 ps of flat timing on every arc (section 8).

Sections 1 to 9 describe release 1.1. Release 1.2 adds the 1.1 GHz grade
``amo_proxy_1100``, which drops into the same slot with the same pins and has
views of its own. Section 10 describes the grade and its views, and where it
differs from sections 1 to 9 it takes precedence for the grade.

1. Hand-off views
=================

``make views`` writes the views of release 1.1, the ECO's database
(``build/eco/pnr/7_eco.odb``), into ``build/views``. The table lists them.

==================================  ===========================================
File                                Content
==================================  ===========================================
``amo_proxy.gds``                   routed layout merged with the cells, a copy
                                    of ``7_eco.gds`` (the fake RAMs are empty
                                    cells)
``amo_proxy.lef``                   abstract with the pins, M1 to M7 closed
                                    beyond 2 um of the edge, and the block's
                                    straps on M8 and M9
``amo_proxy.v``                     netlist without taps and fillers
``amo_proxy.pg.v``                  netlist of every cell, with ``VDD`` and
                                    ``VSS``
``amo_proxy_SS.lib`` (TT, FF)       timing model of the corner, for both
                                    modes (section 8)
``amo_proxy_SS.spef`` (TT, FF)      parasitics of the corner
``amo_proxy_func_SS.sdc``,          constraints of the mode at the corner,
``amo_proxy_shift_SS.sdc``          every value resolved (section 7)
(TT, FF)
``amo_proxy_pins.csv``              pin list
``clock_report.txt``                insertion delay and skew for each flop
                                    group and SRAM, from the clock report of
                                    the final layout
``amo_proxy_SS.timing.rpt``         slack and clock latency in the session that
(TT, FF)                            wrote the model
``amo_proxy_SS.raw.lib``,           the layout tool's model and the port
``amo_proxy_SS.port_nets.csv``      corrections from which the delivered
(TT, FF)                            model is written (not delivered)
``amo_proxy_arcs.txt``              port arcs of the three models, and each
                                    model as the top reads it against flat
                                    timing (section 8)
``check.txt``                       result of the read-back check
``views_*.log``, ``sdc_*.log``      logs of the sessions
==================================  ===========================================

Each corner is written in a session of its own, with that corner's Liberty of
the RVT, LVT and SLVT cells and the typical SRAM views alone. With a second
corner loaded, the fast model would take the slow clock-to-output and hide hold
misses at the top. The models are written from the functional SDC without its
driving cells, because a driving cell on ``clk`` would be counted into every
arc. The SDC's hold exception on ``scan_in`` is lifted while the model is
written, so that one model serves both modes. The session also writes the
delay of every input's port net and the clock insertion of the reset
synchronizer, and ``scripts/model_ports.py`` writes the delivered model from
the layout tool's with its port arcs corrected (section 8). Parasitics are
extracted as sign-off extracts them, from the final DEF
with the kit's rules, unscaled. ASAP7 has a single set of rules, so the SPEF
files of the three corners are the same, and each is the one that sign-off
times at that corner. The six SDC files are written after the models, one
session for each mode and corner, by ``scripts/resolve_sdc.tcl``
(section 7).

The pin list has one row for each port bit. Its columns are the port, bus, bit
and bus width, the direction, the pin layer, the nearest die edge, the pin
centre (``x_um``, ``y_um``) and the port's constraint in the flow's functional
SDC. The value of an input or output delay, a ``max_delay`` bound and the clock
period is in ps, and input and output delays there are the budgets outside
the block, counted from the mean clock arrival at the registers.

``make views`` then copies the delivered files (all of the table but the
reports, ``check.txt`` and the logs) into ``build/views_check/views``, a folder
that holds nothing else, and reads them back from there with the kit's
libraries alone. The check fails unless every view is present and non-empty,
the GDS equals the final one, and fresh sessions read both netlists, the SPEF
files (every loaded net annotated), the LEF and the three models, each with the
1,742 signal ports of the pin list. Each SDC is then loaded in a session of
its own at its corner, on the netlist and SPEF of the copy. It must hold only
constraints with literal values, no ``source`` of any file may succeed, and
its worst setup and hold slack, and those of every port group, must equal
those of the flow's SDC in a session of the same kind. Both are timed
without the clock reconvergence credit, which the flow's reference pin earns
on output paths and the delivered file must not carry (section 7). The clock-to-output of the models must grow from FF
to TT to SS. Each model is then timed at its corner as section 8 tells the
top to read it, and no arc may be optimistic against flat timing by more than
2 ps.

``make views-check-bad`` shows five bad copies failing. The SS functional SDC
with ``source /opt/signoff/sdc.tcl`` put back fails to load, although that file
exists on the build machine. The same SDC with its first ``-min`` input delay
at 0 in place of the resolved arrival fails the slack comparison (hold
-191.8 ps against the flow's +21.7 ps). The model comparison fails on flat
timing without the host ports. The layout tool's own SS model, without the
corrections of section 8, fails on the hold of the host inputs (+9.9 ps on
``host_rsp_tag[5]``), the hold of the link inputs (+4.3 ps), the hold of
``scan_in`` (+2.2 ps) and ``rst_n`` (+239.0 ps). The delivered SS model with
the late clock-to-output of ``host_wr_data[126]``, the most optimistic host
output, 3 ps shorter at the top fails on that arc (+3.9 ps).

2. Placement and pins
=====================

The block is a rectangle of 298.944 by 186.840 um with the long side
horizontal, as the LEF view gives it. Signals use M1 to M7 inside the block.
M8 and M9 belong to the chip's power grid, and the block's own straps on M8
and M9 join it there (section 3). The table gives the pins by edge and layer,
from ``amo_proxy_pins.csv`` of ``make views`` in R16, equal to that of 1.0.

===========  ===========================  =====  =====  =====  =====  ===================
Edge         Ports                        Pins   M4     M5     M6     Span
===========  ===========================  =====  =====  =====  =====  ===================
west         ``req_*``, ``cpl_*``         516    295           221    y = 51.0 to 135.7 um
west         ``clk``                      1      1                    y = 3.18 um
west         ``rst_n``                    1      1                    y = 4.14 um
east         ``host_*``                   1,191  697           494    y = 28.3 to 184.5 um
south        ``scan_en``, ``scan_in``,    33            33            x = 3.18 to 294.3 um
             ``scan_out``
===========  ===========================  =====  =====  =====  =====  ===================

The link pins stand within the band between the macro rows, 0.164 um apart on
average, and the host pins along the east edge, 0.131 um apart on average. The
host port controller abuts the east edge. The fabric crossbar is across the
die, so the fabric link budgets (500 ps each way) include the chip-level
route.

3. Supplies and IR drop
=======================

The block's supplies are ``VDD`` and ``VSS`` at 0.7 V. Inside, the grid has
rails on M1 and M2 and straps on M5 to M9. The table gives the straps that
the chip's grid meets, from the LEF view. Positions are the straps' lower
edges, counted from the die's southwest corner, and repeat every 10.8 um.

=========  ===========  ==========  ===========  ===========  ===================
Layer      Direction    Width       VSS at       VDD at       In the LEF
=========  ===========  ==========  ===========  ===========  ===================
M9         vertical     1.6 um      x = 3.36 um  x = 5.96 um  pins, full height
                                                              (28 VSS, 27 VDD)
M8         horizontal   1.6 um      y = 3.36 um  y = 5.96 um  obstruction, with
                                                              pins at the west
                                                              and east edges
=========  ===========  ==========  ===========  ===========  ===================

The chip provides the M8 and M9 grid over the block. Its M9 straps must stand
on the block's, at the same pitch and offset, and its M8 straps meet the
block's at the west and east edges.

Static IR drop has a budget of 3% per rail (21 mV at 0.7 V) from the bumps to
any cell. The block's own drop, measured from its M9 pins, is an estimate,
because each SRAM is counted at an assumed figure: 0.6 mW idle plus 2.4 mW
times its accesses per cycle on the workload, and never less than the SRAM
view's own power (*amo_proxy: Block Implementation Plan*, section 8). At the
chip level the drop of the chip's grid and that of the block add, so the chip
must keep its own share within the rest of the budget. The table gives the
split with the block's figure of release 1.1 from the sign-off of run R15
(release 1.0, run R13, gave 1.16% and 0.93%).

==========================================  ===============  ===============
Share                                       VDD              VSS
==========================================  ===============  ===============
Budget per rail                             3.00% (21 mV)    3.00% (21 mV)
Block, static, from its M9 pins (R15)       1.16% (8.1 mV)   0.92% (6.4 mV)
Left for the chip, bumps to the M9 pins     1.84% (12.9 mV)  2.08% (14.6 mV)
==========================================  ===============  ===============

The block draws 77.7 mW at TT on the workload in R15 (77.74 mW for 1.1
against 77.71 mW for 1.0 in the same run), 48.6 mW of it in the SRAMs
(estimate). The worst drop on both rails lies in the standard cells near
the west edge, not at the SRAMs.

4. Clock
========

``clk`` enters at the southwest corner, on the west edge beside ``rst_n``. A
root buffer beside the pin drives a designed trunk to three taps, and the
tree below them reaches every flop and SRAM clock pin. Port budgets count
from the mean clock arrival at the registers, and the port registers (link,
host and scan) are balanced around it. The registers of the neighbouring
ports (the fabric link end and the host port controller) must therefore be
clocked as late as that mean, which section 7 gives for each corner (260.0 ps
after the ``clk`` pin at SS, 206.1 ps at TT and 177.5 ps at FF, midway between
early and late arrival). The table gives the block's insertion from
``clock_report.txt`` of ``make views`` in R13 (1.0), late arrival at SS
and early arrival at FF. The clock report of 1.1 (R16) gives the same
figures for the port registers, for all 13,431 flops up to 297.3 ps at
SS, and for the SRAM clock pins figures within 0.1 ps of these, since the
two new registers sit on existing leaf nets of the tree.

=============================  ====================  ====================
Clock pins                     SS, late (ps)         FF, early (ps)
=============================  ====================  ====================
Port registers (1,857)         265.9 to 291.9,       153.7 to 174.2
                               mean 283.3
All flops (13,429)             263.8 to 297.2,       152.5 to 178.3
                               mean 281.0
SRAM clock pins (16)           212.6 to 235.5        129.5 to 144.8
=============================  ====================  ====================

The clock report also gives the skew of each flop group (each clock gate's
branch and the west, centre and east regions, at most 32.4 ps at SS) and, for
each SRAM, the mean arrival at the flops that exchange data with it and the
SRAM clock's offset against them. The SRAM clocks are 48.7 to 56.6 ps early at
SS and 20.8 to 31.8 ps early at FF in 1.1. The plan sets the offset at 50 ps, which
balances the setup budgets into and out of the SRAMs and gives hold margin into
them (*amo_proxy: Block Implementation Plan*, section 4.2). These offsets rest
on the typical-only SRAM views, so they are estimates.

The timing models carry the insertion in every arc, and give it as the clock
tree path of ``clk``, which is 188.7 to 275.9 ps at SS, 152.5 to 223.2 ps at TT
and 133.2 to 196.6 ps at FF for an ideal edge at the pin. With an ideal clock
at the top, the timer takes that insertion off the model's arcs (seen in the
wrapper netlist of section 8), so the model must be timed with the clock
propagated.

5. Reset
========

``rst_n`` is the edge port's reset and must also reset the fabric link end
and the host port controller (*amo_proxy: Interface and Register
Specification*, section 7). It is asserted asynchronously and released through
the two-stage synchronizer beside the pin, and must stay low for at least four
rising edges of ``clk``, because the inner registers reset synchronously from
the synchronizer's output. The table gives what a reset does at each port.

====================================  ==================================================
Port                                  In reset and after it
====================================  ==================================================
``req_credit``                        low from the first rising edge with ``rst_n``
                                      low, through release and the 256-cycle
                                      initialization sweep, then 64 pulses in
                                      consecutive cycles, the first at the 261st
                                      rising edge after ``rst_n`` rises
``req_valid``, ``req_data``           no flit may be sent, since the fabric holds no
                                      credit after reset, until the cycle after the
                                      first ``req_credit`` pulse
``cpl_valid``                         low until release
``cpl_data``                          not defined while ``cpl_valid`` is low
``cpl_credit``                        counted from the first cycle after release, the
                                      sweep included, and the fabric may pulse it from
                                      the fourth rising edge after ``rst_n`` rises
``host_rd_valid``, ``host_wr_valid``  low until release
``host_rsp_ready``                    low in reset and in the sweep, high from the
                                      261st rising edge after ``rst_n`` rises until
                                      the next reset
``host_rd_*``, ``host_wr_*`` data     not defined while the valid is low
``host_rsp_*``, ``host_rd_ready``,    ignored until release, while the host port
``host_wr_ready``                     controller drops its pending responses
``scan_out``                          no function outside shift
====================================  ==================================================

A reset of the block alone is not supported. Requests in flight are then lost
without a completion, lines can stay locked at the host, and credits go out of
step.

6. Test
=======

``scan_en`` high shifts the 16 chains on ``clk`` at up to 100 MHz, the
``shift`` mode of the constraints. Every flop except the two reset
synchronizer stages is on a chain, from ``scan_in[i]`` to ``scan_out[i]``, and
the chains hold 839 or 840 flops (13,429 in all) in the 1.1 layout. The chains
invert from stage to stage, so a pattern emerges at ``scan_out`` inverted when
the chain holds an odd number of flops. Release 1.1 added one register each to
chains 2 and 9 (``window_cover`` and ``decode_fits``), which now hold 840
flops, so those two chains shift out the opposite polarity of 1.0, and every
chain is one flop longer than the list of 1.0 where it took the new one. The scan flush of the layout shifts
888 cycles through every chain. Clock gates open while ``scan_en`` is high.

``scan_en`` must be static within each mode, low in function and high for the
whole shift. Both SDC files hold it by case analysis, so it has no timing arc.
In shift the chain ports have 4000 ps outside the block each way, counted like
the other port budgets. In function ``scan_in`` and ``scan_out`` carry no
function and are only bounded at 500 ps.

7. Constraints
==============

The delivered SDC files are the flow's two files (``sdc/amo_proxy_func.sdc``
and ``sdc/amo_proxy_shift.sdc``) resolved at each corner. The flow's files
place the port delays at the mean clock arrival of the registers through a
helper of the sign-off command, which an integrator does not have. Each
delivered file loads instead in a fresh timer session with the views and the
kit's libraries alone. Times are in ps and loads in fF, so a standard-cell
library of the kit must be read before the SRAM views, which are in ns and pF.

``scripts/resolve_sdc.tcl`` reads the flow's SDC in the layout tool on the
final database, with the corner's libraries and SPEF, the clock tree built and
the driving cells in, as the layout flow reads it after the clock tree. It
records each constraint command with its arguments as the timer took them,
and writes them out in the order and sections of the flow's file, with the
comment above each command and so the reason of each exception. Object lists
become names (whole buses as ``name[*]``), the driving cells name their
library, and each port delay that had a reference pin gets the clock arrival
at that pin in its value. The timer's own ``write_sdc`` keeps every value too,
but drops the comments, keeps the reference pin and names the drivers without
their library.

The flow counts the port delays from the clock arrival at the register nearest
the mean arrival at the registers, and the delivered files count them from the
ideal edge at the ``clk`` pin. The arrival is added to each input delay, late
to ``-max`` and early to ``-min``, and subtracted from each output delay, early
from ``-max`` and late from ``-min``. The table gives the reference of each
corner, from ``make views`` in R16.

======  ========================================================  ======  ======  ==============
Corner  Reference register                                        Early   Late    Mean of the
                                                                  (ps)    (ps)    registers (ps)
======  ========================================================  ======  ======  ==============
SS      ``u_completion.saved_entry[350]$_DFFE_PP_``               240.5   279.5   260.0
TT      ``u_issue.deferred_read_slot[3]$_DFFE_PP_``               190.2   222.1   206.1
FF      ``u_alu.stage1_merged[65]$_DFF_P_``                       164.3   190.8   177.6
======  ========================================================  ======  ======  ==============

At SS the fabric inputs therefore have ``-max 779.453`` and ``-min 240.548``,
the fabric outputs ``-max 259.452`` and ``-min -279.453``, and the host ports
100 ps less on each ``-max``. The mean is midway between early and late
arrival. The flow takes the register nearest the mean, which the ECO's two
new flops moved, so the resolved delays of 1.1 differ from those of 1.0 by up
to 1.3 ps (``-max 780.766`` and ``-min 239.211`` at SS in 1.0). The budgets
counted from the mean are unchanged.

The read-back check times every delivered file on the netlist and SPEF of the
copy, after the flow's own file in a session of the same kind. The table gives
the worst slack of both with the credit, from ``make views`` in R16, when the
check compared them so. On the grade's database of run R23 an output path is
the worst at TT, so the two differ there by the credit (158.7 against
161.6 ps), and the check now compares them without it. The flow's
file was read with its drivers, as sign-off reads it, so these figures differ
from those of the model sessions in ``amo_proxy_*.timing.rpt``, which have none.

======  ======  ============  ============  ============  ============
Mode    Corner  Setup (ps)                  Hold (ps)
                flow          delivered     flow          delivered
======  ======  ============  ============  ============  ============
func    SS      +28.6         +28.6         +21.7         +21.7
func    TT      +217.5        +217.5        +15.7         +15.7
func    FF      +301.4        +301.4        +10.0         +10.0
shift   SS      +471.2        +471.2        +21.7         +21.7
shift   TT      +483.7        +483.7        +15.7         +15.7
shift   FF      +487.4        +487.4        +10.0         +10.0
======  ======  ============  ============  ============  ============

The worst slacks are equal. Input paths are equal too, group by group.
Output paths lose slack, because the flow's reference pin lets the timer remove
the clock reconvergence pessimism of the trunk that the launching register
shares with the reference register, while an output delay against the ideal
edge has no clock path to share. The loss is the pessimism of the shared part
of the tree, and the table gives it for the functional mode. The delivered
figure is the one that holds at the top, where the neighbour's register does
not share the block's trunk.

======  ================================  ==============================
Corner  Outputs, setup and hold (ps)      Where it differs (ps)
======  ================================  ==============================
SS      -14.8                             ``host_*`` hold -21.1
TT      -21.6                             ``req_credit`` hold -18.2,
                                          ``host_*`` hold -12.1
FF      -10.8                             ``host_*`` hold -15.2
======  ================================  ==============================

8. Timing models
================

The model of each corner (``amo_proxy_SS.lib``, ``_TT.lib``, ``_FF.lib``) is
one Liberty cell, ``amo_proxy``, with the ports of the pin list. It serves the
functional and the shift mode. The top must read it as follows, and the
read-back check reads it exactly so:

- The clock is propagated, and the constraints are those of the mode at the
  model's corner (the delivered SDC, or budgets of the same kind).
- The model's cell delays are derated by 0.95 early and 1.05 late
  (``set_timing_derate -cell_delay`` on the instance), whatever derate the top
  gives its own cells.
- The model's timing checks are not derated (``-cell_check`` stays at 1).

The table gives the arcs of the model, as written and as the top reads them.

=========================  ============================  =========================  ==========
Arc                        Liberty group                 Written                    Top derate
=========================  ============================  =========================  ==========
Clock to output, late      ``rising_edge``               nominal, slowest path      1.05
Clock to output, early     ``rising_edge`` with          nominal, fastest path      0.95
                           ``sdf_cond``
Setup of an input          ``setup_rising``              derated                    none
Hold of an input           ``hold_rising``               derated, without the       none
                                                         delay of the port net
Bound of ``rst_n``         ``setup_rising``              without the clock          none
=========================  ============================  =========================  ==========

Under 5% OCV the late and early delay of one path differ by 10%, so one table
cannot serve both setup and hold. Each output therefore has two tables, and
the timer takes the larger for setup and the smaller for hold. Both are at
nominal delay, and the top's derate gives flat timing back, since every cell
and wire of the block's path carries the same 5% in flat timing. The setup and
hold arcs of the inputs carry the block's derate already. A ``-cell_check``
derate would scale them a second time, and 1.05 makes a negative setup
requirement, such as that of ``req_data[227]``, smaller.

The layout tool's model writer takes only a library name, a cell name, and a
corner or scene. It has no option for a derate, for separate late and early models or
for the driver at a port, so ``scripts/model_ports.py`` writes the delivered
model from the layout tool's (``amo_proxy_SS.raw.lib``) with three kinds of
port arc corrected. The corrections come from the session that wrote the
model (``amo_proxy_SS.port_nets.csv``). The delivered file names its generator in
its header, and its ``comment`` states the derate.

The top times the driver of an input into the pin's capacitance as one lumped
load (15.4 fF on ``req_data[227]``, 23.5 fF on ``host_rsp_tag[5]``). Inside the
block the resistance of the port net shields the far part of that load, so in
flat timing the driver is faster and the data reaches the first cell earlier
than the top computes. The layout tool's model is then pessimistic in setup
and optimistic in hold, by 9.9 ps on ``host_rsp_tag[5]`` at SS. Every input's
hold arcs are therefore written without the delay of its port net, which
bounds that error. The delay is taken nominal, with an ideal edge at the pin,
and the largest over the net's loads for each edge.

Both SDC files bound ``rst_n`` by ``set_max_delay -ignore_clock_latency``. The
layout tool writes that bound as a setup arc against ``clk``, which credits
the early clock insertion at the reset synchronizer, a credit that the top
would keep, because it ignores only the clock latency outside the model. The
delivered arc has the insertion added back. Every row of its table is the
row of an ideal clock edge, so the arc does not depend on the clock's slew.

The functional SDC has a hold exception on ``scan_in``. It is lifted while the
model is written, so the model holds the hold arcs of the chain inputs that
shift needs, and the delivered functional SDC drops them again.

The table gives the corrections, from ``make views`` on the 1.0 database at
commit 2b86155. The ECO changed no port net, and R16 wrote the same
corrections to 0.1 ps.

==============================  ===============================  =======  =======  =======
Arcs                            Added to the tables              SS (ps)  TT (ps)  FF (ps)
==============================  ===============================  =======  =======  =======
Hold of 796 inputs, largest     delay of the port net            16.4     16.4     16.5
(``host_rsp_tag[5]``)
Bound of ``rst_n``              clock insertion at the           236.3    187.3    160.5
                                synchronizer, early
==============================  ===============================  =======  =======  =======

The read-back check times each model in a wrapper netlist that holds one
instance of it, with the delivered SDC of each mode at the model's corner and
the derate above on the instance. Flat timing is the netlist and SPEF of the
views with the same SDC. Clock uncertainty is 0 in both. The model is
optimistic on an arc by as much as its slack at the port exceeds that of flat
timing, in setup slack for the late arcs and in hold slack for the early
ones, for each data edge. Each port is compared in the mode that holds its
budget, the functional mode for the link and host ports and ``rst_n``, and
shift for the chain ports. An arc that is optimistic by more than 2 ps fails
the check (*the plan of the 1.1 change*, section 4).

The table gives the comparison at SS, from ``make views`` in R16 on the 1.1
database. Slacks are the worst of each group, optimism is the
largest at one port and pessimism the largest the other way.

==============  =======================  =====  ======  ======  =========  ========================  ==========
Ports           Arc                      Pins   Flat    Model   Optimism   At port                   Pessimism
                                                (ps)    (ps)    (ps)                                 (ps)
==============  =======================  =====  ======  ======  =========  ========================  ==========
``req_*`` in    setup                    257    264.4   264.4   +0.0       ``req_valid``             -4.9
``req_*`` in    hold                     257    56.7    54.2    -0.0       ``req_data[199]``         -4.2
``cpl_*`` in    setup                    1      276.0   276.1   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      96.4    96.3    -0.2       ``cpl_credit``            -0.2
``host_*`` in   setup                    522    93.1    86.5    +0.0       ``host_rsp_data[359]``    -11.1
``host_*`` in   hold                     522    68.8    66.0    -0.1       ``host_rsp_data[310]``    -6.7
``rst_n``       bound                    1      471.2   470.6   -0.6       ``rst_n``                 -0.6
``scan_in``     setup (shift)            16     5585.7  5585.7  +0.0       ``scan_in[15]``           -2.6
``scan_in``     hold (shift)             16     90.5    90.3    -0.2       ``scan_in[8]``            -1.9
``req_*`` out   clock to output, late    1      188.6   188.0   -0.6       ``req_credit``            -0.6
``req_*`` out   clock to output, early   1      158.7   158.7   +0.0       ``req_credit``            +0.0
``cpl_*`` out   clock to output, late    257    251.4   251.1   +0.0       ``cpl_data[133]``         -0.6
``cpl_*`` out   clock to output, early   257    78.6    78.6    +0.1       ``cpl_data[17]``          -0.3
``host_*`` out  clock to output, late    669    162.9   162.4   +0.9       ``host_wr_data[126]``     -0.8
``host_*`` out  clock to output, early   669    60.5    60.6    +0.3       ``host_wr_data[151]``     -0.9
``scan_out``    late (shift)             16     5699.1  5699.2  +0.3       ``scan_out[10]``          -0.4
``scan_out``    early (shift)            16     102.8   102.7   +0.1       ``scan_out[1]``           -0.4
``req_*`` in    setup                    257    263.1   263.1   +0.0       ``req_valid``             -4.9
``req_*`` in    hold                     257    55.4    52.9    -0.0       ``req_data[199]``         -4.2
``cpl_*`` in    setup                    1      274.7   274.8   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      95.1    94.9    -0.2       ``cpl_credit``            -0.2
``host_*`` in   setup                    522    91.8    85.2    +0.0       ``host_rsp_data[359]``    -11.1
``host_*`` in   hold                     522    67.4    64.7    -0.0       ``host_rsp_data[310]``    -6.7
``rst_n``       bound                    1      471.2   470.6   -0.6       ``rst_n``                 -0.6
``scan_in``     setup (shift)            16     5584.4  5584.4  +0.0       ``scan_in[15]``           -2.6
``scan_in``     hold (shift)             16     89.2    89.0    -0.2       ``scan_in[11]``           -1.9
``req_*`` out   clock to output, late    1      187.3   186.6   -0.6       ``req_credit``            -0.7
``req_*`` out   clock to output, early   1      156.8   156.9   +0.0       ``req_credit``            +0.0
``cpl_*`` out   clock to output, late    257    250.0   249.8   +0.0       ``cpl_data[133]``         -0.6
``cpl_*`` out   clock to output, early   257    77.3    77.3    +0.1       ``cpl_data[216]``         -0.3
``host_*`` out  clock to output, late    669    161.5   161.1   +0.9       ``host_wr_data[126]``     -0.8
``host_*`` out  clock to output, early   669    59.2    59.3    +0.3       ``host_wr_data[151]``     -0.9
``scan_out``    late (shift)             16     5697.8  5697.9  +0.3       ``scan_out[10]``          -0.4
``scan_out``    early (shift)            16     101.4   101.3   +0.0       ``scan_out[1]``           -0.4
==============  =======================  =====  ======  ======  =========  ========================  ==========

The table gives the comparison at TT, from the same run.

==============  =======================  =====  ======  ======  =========  ========================  ==========
Ports           Arc                      Pins   Flat    Model   Optimism   At port                   Pessimism
                                                (ps)    (ps)    (ps)                                 (ps)
==============  =======================  =====  ======  ======  =========  ========================  ==========
``req_*`` in    setup                    257    345.0   340.7   +0.0       ``req_valid``             -5.2
``req_*`` in    hold                     257    33.2    30.5    -0.1       ``req_data[14]``          -3.6
``cpl_*`` in    setup                    1      348.3   348.3   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      57.4    57.2    -0.1       ``cpl_credit``            -0.1
``host_*`` in   setup                    522    247.5   243.8   +0.0       ``host_rsp_data[359]``    -9.5
``host_*`` in   hold                     522    36.4    35.8    -0.1       ``host_rsp_data[395]``    -8.0
``rst_n``       bound                    1      483.7   483.3   -0.4       ``rst_n``                 -0.4
``scan_in``     setup (shift)            16     5718.5  5718.6  +0.0       ``scan_in[13]``           -2.6
``scan_in``     hold (shift)             16     50.2    50.0    -0.1       ``scan_in[11]``           -1.8
``req_*`` out   clock to output, late    1      282.3   281.9   -0.3       ``req_credit``            -0.4
``req_*`` out   clock to output, early   1      99.6    99.5    -0.1       ``req_credit``            -0.1
``cpl_*`` out   clock to output, late    257    334.0   333.8   +0.1       ``cpl_data[133]``         -0.4
``cpl_*`` out   clock to output, early   257    47.8    47.7    -0.1       ``cpl_data[29]``          -0.4
``host_*`` out  clock to output, late    669    282.9   282.7   +0.8       ``host_wr_data[126]``     -0.5
``host_*`` out  clock to output, early   669    38.2    38.1    +0.1       ``host_wr_data[151]``     -0.8
``scan_out``    late (shift)             16     5790.7  5790.7  +0.2       ``scan_out[10]``          -0.3
``scan_out``    early (shift)            16     61.7    61.5    -0.1       ``scan_out[1]``           -0.4
``req_*`` in    setup                    257    345.8   341.5   +0.0       ``req_valid``             -5.2
``req_*`` in    hold                     257    34.0    31.3    -0.1       ``req_data[111]``         -3.6
``cpl_*`` in    setup                    1      349.1   349.1   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      58.1    58.0    -0.1       ``cpl_credit``            -0.1
``host_*`` in   setup                    522    248.3   244.6   +0.0       ``host_rsp_data[359]``    -9.5
``host_*`` in   hold                     522    37.2    36.6    -0.1       ``host_rsp_data[395]``    -8.0
``rst_n``       bound                    1      483.7   483.3   -0.4       ``rst_n``                 -0.4
``scan_in``     setup (shift)            16     5719.3  5719.3  +0.0       ``scan_in[15]``           -2.6
``scan_in``     hold (shift)             16     50.9    50.8    -0.1       ``scan_in[10]``           -1.8
``req_*`` out   clock to output, late    1      283.0   282.7   -0.3       ``req_credit``            -0.4
``req_*`` out   clock to output, early   1      100.0   99.9    -0.1       ``req_credit``            -0.1
``cpl_*`` out   clock to output, late    257    334.7   334.5   +0.1       ``cpl_data[133]``         -0.4
``cpl_*`` out   clock to output, early   257    48.6    48.4    -0.1       ``cpl_data[183]``         -0.4
``host_*`` out  clock to output, late    669    283.7   283.5   +0.8       ``host_wr_data[126]``     -0.5
``host_*`` out  clock to output, early   669    38.9    38.9    +0.1       ``host_wr_data[151]``     -0.8
``scan_out``    late (shift)             16     5791.5  5791.6  +0.2       ``scan_out[10]``          -0.3
``scan_out``    early (shift)            16     62.5    62.3    -0.1       ``scan_out[6]``           -0.4
==============  =======================  =====  ======  ======  =========  ========================  ==========

The table gives the comparison at FF, from the same run.

==============  =======================  =====  ======  ======  =========  ========================  ==========
Ports           Arc                      Pins   Flat    Model   Optimism   At port                   Pessimism
                                                (ps)    (ps)    (ps)                                 (ps)
==============  =======================  =====  ======  ======  =========  ========================  ==========
``req_*`` in    setup                    257    380.4   377.1   +0.0       ``req_valid``             -4.2
``req_*`` in    hold                     257    20.8    17.9    -0.1       ``req_data[133]``         -4.6
``cpl_*`` in    setup                    1      382.6   382.6   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      38.2    38.1    -0.1       ``cpl_credit``            -0.1
``host_*`` in   setup                    522    331.4   328.9   +0.0       ``host_rsp_data[143]``    -7.9
``host_*`` in   hold                     522    20.5    19.8    -0.1       ``host_rsp_data[148]``    -9.8
``rst_n``       bound                    1      487.4   487.1   -0.3       ``rst_n``                 -0.3
``scan_in``     setup (shift)            16     5793.3  5793.3  +0.0       ``scan_in[15]``           -2.4
``scan_in``     hold (shift)             16     26.8    26.6    -0.1       ``scan_in[10]``           -2.0
``req_*`` out   clock to output, late    1      334.4   334.0   -0.3       ``req_credit``            -0.3
``req_*`` out   clock to output, early   1      66.6    66.5    -0.1       ``req_credit``            -0.1
``cpl_*`` out   clock to output, late    257    377.2   376.8   +0.1       ``cpl_data[121]``         -0.4
``cpl_*`` out   clock to output, early   257    29.9    29.8    -0.1       ``cpl_data[216]``         -0.3
``host_*`` out  clock to output, late    669    352.8   352.7   +0.5       ``host_wr_data[218]``     -0.4
``host_*`` out  clock to output, early   669    26.2    26.2    +0.1       ``host_wr_data[151]``     -0.6
``scan_out``    late (shift)             16     5840.6  5840.5  -0.0       ``scan_out[10]``          -0.3
``scan_out``    early (shift)            16     38.6    38.4    -0.1       ``scan_out[1]``           -0.4
``req_*`` in    setup                    257    380.4   377.1   +0.0       ``req_valid``             -4.2
``req_*`` in    hold                     257    20.8    17.9    -0.1       ``req_data[201]``         -4.6
``cpl_*`` in    setup                    1      382.6   382.6   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      38.2    38.1    -0.1       ``cpl_credit``            -0.1
``host_*`` in   setup                    522    331.4   328.8   +0.0       ``host_rsp_data[143]``    -7.9
``host_*`` in   hold                     522    20.4    19.8    -0.1       ``host_rsp_data[85]``     -9.8
``rst_n``       bound                    1      487.4   487.0   -0.3       ``rst_n``                 -0.3
``scan_in``     setup (shift)            16     5793.3  5793.3  +0.0       ``scan_in[15]``           -2.4
``scan_in``     hold (shift)             16     26.7    26.6    -0.1       ``scan_in[11]``           -2.0
``req_*`` out   clock to output, late    1      334.3   334.0   -0.3       ``req_credit``            -0.3
``req_*`` out   clock to output, early   1      66.3    66.2    -0.1       ``req_credit``            -0.1
``cpl_*`` out   clock to output, late    257    377.2   376.8   +0.1       ``cpl_data[133]``         -0.4
``cpl_*`` out   clock to output, early   257    29.9    29.8    -0.1       ``cpl_data[216]``         -0.3
``host_*`` out  clock to output, late    669    352.8   352.7   +0.5       ``host_wr_data[218]``     -0.4
``host_*`` out  clock to output, early   669    26.2    26.2    +0.1       ``host_wr_data[151]``     -0.6
``scan_out``    late (shift)             16     5840.6  5840.5  -0.0       ``scan_out[10]``          -0.3
``scan_out``    early (shift)            16     38.6    38.3    -0.1       ``scan_out[1]``           -0.4
==============  =======================  =====  ======  ======  =========  ========================  ==========

No arc is optimistic by more than 0.9 ps (the late clock-to-output of
``host_wr_data[126]`` at SS). The models are pessimistic by up to 11.1 ps on
the setup of the inputs, from the driver's lumped load, and by up to 9.8 ps on
their hold, from the port net's delay that the hold arcs leave out. The
outputs and ``rst_n`` are within 1 ps both ways. A top that needs that margin
can time the input ports flat with the block's netlist and SPEF.

The comparison holds for the drivers of the delivered SDC (``BUFx4`` on the
data inputs) and its loads (4 fF, and 2 fF on ``host_*``), which stand in for
those of the top. In hand runs of the same check on the same views at SS and
FF, with the input drivers changed to ``BUFx2`` and to ``BUFx12f``, or the
output loads to 20 fF and 12 fF, no arc was optimistic by more than 1.1 ps,
and the pessimism reached 12.6 ps (hold of ``host_rsp_valid`` with
``BUFx12f`` at FF). These runs are not part of ``make views``.

In 1.0 this section read the models' tables at the slews of flat timing
without the top's derate, and found the clock-to-output arcs 5% off and the
input setup up to 31 ps short. That setup figure left out the driver, whose
delay into the lumped pin capacitance the top adds. Read as above, the 1.0
models were within 0.9 ps on every clock-to-output arc at SS, TT and FF. Their
faults were the hold of the inputs, the arc of ``rst_n`` and the missing hold
arcs of ``scan_in``, which the 1.1 models correct.

The comparison leaves out the hold of ``rst_n``, on which both SDC files set a
false path, and ``scan_en``, which is held by case analysis in both modes. It
also leaves out the functional bounds on ``scan_in`` and ``scan_out``, which
carry no function. The model reads the ``scan_in`` bound as a clocked setup,
with some 240 ps more slack at SS than flat timing, and lacks the ``scan_out``
bound and its hold exception, which the layout tool's model writer leaves out.
The top must therefore time the chain ports in shift and set its own
functional constraints on them.

9. Known limits
===============

The limits below apply to the views and to the figures of this note.

- The fake RAMs have typical-only views, which the SDC derates by 10% at
  every corner. All timing through them, their power and the IR drop are
  estimates.
- The fake RAMs are empty cells in the GDS, and sign-off's drc and lvs take
  them as their LEF pins.
- The DRC of the sign-off command runs on windows that it draws (114 of 570 in
  R13 and R15), so it samples the die and does not cover all of it.
- The SPEF of the three corners is one extraction, since the kit has one set
  of rules, so the views have no RC corners.
- The timing models hold only as section 8 reads them, with the model's cell
  delays derated by 0.95 and 1.05 and its checks not derated. Another
  reading, such as the top's own OCV on the instance, is not checked.
- The drivers and loads of the delivered SDC stand in for those at the top.
  The comparison of section 8 holds for them, and by hand for ``BUFx2`` and
  ``BUFx12f`` drivers and larger loads at SS and FF.
- The arc of ``rst_n`` holds only as the SDC's bound, which ignores clock
  latency. Timed as a clocked input it is pessimistic by the clock insertion
  (160 to 236 ps). The grade's models add recovery and removal arcs
  (section 10.4).
- The models read the functional bound on ``scan_in`` some 240 ps optimistic
  at SS, so the chain ports must be timed in shift (section 8). The grade's
  models carry the functional bounds of the chain ports (section 10.4).
- The early clock-to-output tables are told apart only by their ``sdf_cond``,
  and the timer must take the larger of the two arcs for setup and the
  smaller for hold, as the layout tool's timer does. Other timers were not
  tried.
- The check compares slack at the ports, not the slew that the model gives at
  an output. That slew is up to 7.9 ps faster than in flat timing at SS
  (``host_wr_data[151]``, 107.4 ps flat), which the first cell at the top
  sees.
- ``scripts/model_ports.py`` edits the layout tool's model as text and relies
  on that file's form, with each group opening on a line of its own. It fails
  where a correction finds no arc, where an input's hold arcs have no
  correction, and where the table of the ``rst_n`` bound does not start at an
  ideal clock edge.

10. The 1.1 GHz grade (release 1.2)
====================================

The grade ``amo_proxy_1100`` is the logic of release 1.1, synthesized and laid
out afresh for a clock of 909 ps. It is a drop-in for the block of sections 1
to 9. The cell is still ``amo_proxy``, with the same outline, the same 1,742
signal ports and the same pin shapes, which the floorplan takes from
``grade/pins.csv``, the pin table of the 1.1 final DEF. Function, reset and
test behave as sections 5 and 6 describe. Figures that come from a layout,
such as the IR drop of section 3, the insertion of section 4 and the chain
lengths of section 6, are those of release 1.1. The grade's own are in its
sign-off and in the clock report among its views.

10.1 Pins and constraints
-------------------------

The pin list of the grade's views gives the same edges, layers and spans as
section 2. The table repeats them from ``amo_proxy_pins.csv`` of
``make grade-views``.

===========  ===========================  =====  =====  =====  =====  ===================
Edge         Ports                        Pins   M4     M5     M6     Span
===========  ===========================  =====  =====  =====  =====  ===================
west         ``req_*``, ``cpl_*``         516    295           221    y = 51.0 to 135.7 um
west         ``clk``                      1      1                    y = 3.18 um
west         ``rst_n``                    1      1                    y = 4.14 um
east         ``host_*``                   1,191  697           494    y = 28.3 to 184.5 um
south        ``scan_en``, ``scan_in``,    33            33            x = 3.18 to 294.3 um
             ``scan_out``
===========  ===========================  =====  =====  =====  =====  ===================

The outside delays stay in absolute time, because the fabric crossbar and the
host port controller do not speed up with the block. Only the period and the
half-cycle bounds of the functional mode change, and the shift mode is that of
release 1.1. The table gives the constraint of each port group in the
functional SDC (``sdc/amo_proxy_1100_func.sdc``), as the pin list records it.

====================================  ====================  ===========  ===========
Ports                                 Constraint            1.1 (ps)     Grade (ps)
====================================  ====================  ===========  ===========
``clk``                               period                1000         909
``req_*``, ``cpl_*`` (516)            input, output delay   500          500
``host_*`` in (522), out (669)        input, output delay   400          400
``rst_n``                             ``set_max_delay``     500          450
``scan_in``, ``scan_out`` (32)        ``set_max_delay``     500          450
``scan_en``                           case analysis         0            0
====================================  ====================  ===========  ===========

10.2 Budgets at 909 ps
----------------------

The inside budgets lose the whole 91 ps, since the outside delays keep their
values. The table gives the derated logic and wire delay that each kind of
path keeps at SS, as the plan derives them (*amo_proxy: Block Implementation
Plan*, section 11.2). The SRAM clocks stay 50 ps early.

==========================================  ============  ============
Path                                        1.1 (ps)      Grade (ps)
==========================================  ============  ============
Register to register, below one tap         793           702
Flop to SRAM, setup                         729           638
SRAM to flop, setup                         727           636
Link input (``req_*``, ``cpl_*``)           389           298
Link output (``req_*``, ``cpl_*``)          301           210
Host input (``host_*``)                     489           398
Host output (``host_*``)                    401           310
==========================================  ============  ============

The neighbours' registers must still be clocked as late as the mean clock
arrival at the block's registers (section 4). The table gives the reference
register and its arrival at each corner in the grade, from the resolved SDC
files of ``make grade-views``.

======  ========================================================  ======  ======  ==============
Corner  Reference register                                        Early   Late    Mean of the
                                                                  (ps)    (ps)    registers (ps)
======  ========================================================  ======  ======  ==============
SS      ``u_issue.deferred_error[19]$_DFFE_PP_``                  235.6   275.9   255.7
TT      ``u_issue.deferred_error[25]$_DFFE_PP_``                  186.7   218.8   202.8
FF      ``u_issue.response_data[347]$_DFF_P_``                    161.0   188.2   174.6
======  ========================================================  ======  ======  ==============

10.3 Views of the grade
-----------------------

``make grade-views`` writes the views of the grade's last database
(``build/grade/pnr/7_fix.odb``) into ``build/grade/views``, with the files of
section 1. It runs the machinery of ``make views`` with the grade's database,
its functional SDC and folders of its own. ``GRADE_STAGE`` names another
database of the grade, such as ``6_final``. The models of each corner are
written in a session of their own, from the functional SDC without its
driving cells, and the SDC files of both modes are resolved as section 7
describes. The check reads the views back in ``build/grade/views_check``
with the items and bars of section 1, and ``make grade-views-check-bad``
plants the bad copies in ``build/grade/views_check_bad``.

The table gives the worst slack of the flow's SDC and of the delivered SDC in
the check, from ``make grade-views`` on the grade's 7_fix database in run R20 (run R21 wrote the same). Output
paths lose 14.6 ps at SS, 11.9 ps at TT and 10.5 ps at FF (20.5, 16.7 and
14.8 ps in the hold of ``host_*``) against the flow's reference pin, as
section 7 explains. The bounded chain outputs lose nothing in ``func``,
because their bound ignores clock latency.

======  ======  ============  ============  ============  ============
Mode    Corner  Setup (ps)                  Hold (ps)
                flow          delivered     flow          delivered
======  ======  ============  ============  ============  ============
func    SS      +36.1         +36.1         +22.5         +22.5
func    TT      +161.5        +161.5        +15.6         +15.6
func    FF      +229.4        +229.4        +7.7          +7.7
shift   SS      +468.1        +468.1        +22.5         +22.5
shift   TT      +482.1        +482.1        +15.6         +15.6
shift   FF      +486.5        +486.5        +7.7          +7.7
======  ======  ============  ============  ============  ============

10.4 Chain ports and reset in the models
----------------------------------------

The grade's models are read as section 8 describes and carry its
corrections. They also model the two items that the views of release 1.1
left out (``VIEW_PORT_BOUNDS=1`` in ``grade/views.mk``).

The chain ports have their functional bounds. Each arc of a chain port that
the layout tool writes is conditioned on ``scan_en`` high (``when``) and
serves shift. Beside it stands a copy conditioned on ``scan_en`` low, which
serves the functional bound. The copy is written like the bound of ``rst_n``,
with every row of its tables equal to the row of an ideal clock edge. The
setup of ``scan_in`` has the early insertion at the first flop of its chain
added back, and the late clock-to-output of ``scan_out`` has the nominal late
insertion at the last flop of its chain taken off. The delivered SDC holds ``scan_en`` by case
analysis, so the timer uses the shift arcs in ``shift`` and the bounded ones
in ``func``.

``rst_n`` keeps its bound, and also has the synchronizer's recovery and
removal against ``clk`` (``recovery_rising`` and ``removal_rising``). These
are the layout tool's setup and hold arcs of the port, written while the
SDC's hold exception on ``rst_n`` is lifted, and the removal takes the port
net correction of section 8. With the delivered SDC the bound governs the
setup side and the false path removes the removal check. A top that times
``rst_n`` as a clocked input, such as a reset released by a register of the
neighbours, gets the removal check of the synchronizer. The bound arc then
still governs the recovery side, pessimistic by the insertion, unless the
top's timer can disable the ``setup_rising`` arc of ``rst_n`` alone. The layout
tool's timer cannot, because ``set_disable_timing`` cuts every arc between two
pins, so the read-back check reads the recovery arc in a copy of the model
without the bound.

The table gives the amounts added to the tables of the new arcs.

==================================  ==============================  ================  ================  ================
Arcs                                Added to the tables             SS (ps)           TT (ps)           FF (ps)
==================================  ==============================  ================  ================  ================
Bound of ``rst_n``                  early insertion at the          226.0             181.0             156.7
                                    synchronizer
Removal of ``rst_n``                delay of the port net           0.6               0.6               0.6
Recovery of ``rst_n``               nothing                         0                 0                 0
Functional setup of ``scan_in``     early insertion at the first    221.8 to 245.1    178.0 to 195.6    152.2 to 170.2
(16)                                flop of the chain
Functional clock-to-output of       nominal late insertion at the   -272.2 to -248.1  -217.1 to -194.7  -188.4 to -165.7
``scan_out`` (16)                   last flop, taken off
==================================  ==============================  ================  ================  ================

The check compares the bounds in ``func`` and adds a reading in which
``rst_n`` is timed as a clocked input. That reading takes the delivered
functional SDC, lifts the bound and the hold exception of ``rst_n``, and gives
the port an input delay of 0 against ``clk``, in flat timing and in the model
alike. Flat timing applies a bound that ignores clock latency to the path and
not to the port, so the late arrival at every output is taken from its worst
path.

10.5 Models against flat timing
-------------------------------

The tables give the comparison of section 8 for the grade, from
``make grade-views`` on the grade's 7_fix database in run R20 (run R21 wrote the same). Rows marked ``func`` are
the chain ports' bounds, and rows marked ``clocked`` are the reading in which
``rst_n`` is timed as a clocked input. The table gives the comparison at SS.

==============  =======================  =====  ======  ======  =========  ========================  ==========
Ports           Arc                      Pins   Flat    Model   Optimism   At port                   Pessimism
                                                (ps)    (ps)    (ps)                                 (ps)
==============  =======================  =====  ======  ======  =========  ========================  ==========
``req_*`` in    setup                    257    138.3   137.0   +0.0       ``req_valid``             -5.9
``req_*`` in    hold                     257    61.8    61.3    -0.0       ``req_data[123]``         -3.0
``cpl_*`` in    setup                    1      196.2   196.2   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      86.8    86.7    -0.2       ``cpl_credit``            -0.2
``host_*`` in   setup                    522    66.1    66.1    +0.0       ``host_wr_ready``         -12.5
``host_*`` in   hold                     522    50.9    45.7    -0.1       ``host_rsp_data[197]``    -9.0
``rst_n``       bound                    1      418.1   417.6   -0.5       ``rst_n``                 -0.5
``scan_in``     setup (shift)            16     5622.5  5622.5  +0.0       ``scan_in[13]``           -5.1
``scan_in``     hold (shift)             16     85.4    85.2    -0.2       ``scan_in[13]``           -2.2
``req_*`` out   clock to output, late    1      138.8   138.3   -0.5       ``req_credit``            -0.6
``req_*`` out   clock to output, early   1      142.1   142.2   +0.0       ``req_credit``            +0.0
``cpl_*`` out   clock to output, late    257    154.8   154.2   +0.0       ``cpl_data[97]``          -0.6
``cpl_*`` out   clock to output, early   257    77.7    77.7    +0.1       ``cpl_data[114]``         -0.3
``host_*`` out  clock to output, late    669    106.4   105.8   +0.7       ``host_wr_data[38]``      -0.9
``host_*`` out  clock to output, early   669    62.2    62.3    +0.3       ``host_wr_data[25]``      -0.9
``scan_out``    late (shift)             16     5681.6  5681.7  +0.3       ``scan_out[9]``           -0.5
``scan_out``    early (shift)            16     86.4    86.1    +0.0       ``scan_out[1]``           -0.3
``scan_in``     bound (func)             16     116.9   116.8   -0.1       ``scan_in[11]``           -5.2
``scan_out``    bound (func)             16     178.2   178.5   +0.4       ``scan_out[9]``           -0.3
``rst_n``       recovery (clocked)       1      1108.1  1107.7  -0.4       ``rst_n``                 -0.4
``rst_n``       removal (clocked)        1      -274.8  -275.0  -0.3       ``rst_n``                 -0.3
==============  =======================  =====  ======  ======  =========  ========================  ==========

The table gives the comparison at TT, from the same run.

==============  =======================  =====  ======  ======  =========  ========================  ==========
Ports           Arc                      Pins   Flat    Model   Optimism   At port                   Pessimism
                                                (ps)    (ps)    (ps)                                 (ps)
==============  =======================  =====  ======  ======  =========  ========================  ==========
``req_*`` in    setup                    257    231.6   230.3   +0.0       ``req_valid``             -5.9
``req_*`` in    hold                     257    37.1    36.6    -0.1       ``req_data[199]``         -2.8
``cpl_*`` in    setup                    1      261.8   261.8   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      52.1    51.9    -0.1       ``cpl_credit``            -0.1
``host_*`` in   setup                    522    191.5   191.6   +0.0       ``host_wr_ready``         -9.4
``host_*`` in   hold                     522    33.5    28.7    -0.1       ``host_rsp_data[164]``    -10.9
``rst_n``       bound                    1      432.1   431.7   -0.4       ``rst_n``                 -0.4
``scan_in``     setup (shift)            16     5743.1  5743.1  +0.0       ``scan_in[11]``           -5.0
``scan_in``     hold (shift)             16     46.9    46.8    -0.1       ``scan_in[11]``           -2.2
``req_*`` out   clock to output, late    1      228.0   227.6   -0.3       ``req_credit``            -0.4
``req_*`` out   clock to output, early   1      93.8    93.8    -0.1       ``req_credit``            -0.1
``cpl_*`` out   clock to output, late    257    229.0   228.6   +0.1       ``cpl_data[97]``          -0.4
``cpl_*`` out   clock to output, early   257    48.0    47.9    -0.1       ``cpl_data[114]``         -0.4
``host_*`` out  clock to output, late    669    217.4   217.1   +0.7       ``host_wr_data[38]``      -0.6
``host_*`` out  clock to output, early   669    38.5    38.4    +0.1       ``host_wr_data[367]``     -0.7
``scan_out``    late (shift)             16     5774.6  5774.5  +0.1       ``scan_out[9]``           -0.2
``scan_out``    early (shift)            16     57.1    56.9    -0.1       ``scan_out[1]``           -0.4
``scan_in``     bound (func)             16     230.6   230.2   -0.1       ``scan_in[12]``           -5.0
``scan_out``    bound (func)             16     259.0   258.9   +0.1       ``scan_out[9]``           -0.3
``rst_n``       recovery (clocked)       1      1075.4  1075.0  -0.4       ``rst_n``                 -0.4
``rst_n``       removal (clocked)        1      -222.0  -222.3  -0.3       ``rst_n``                 -0.3
==============  =======================  =====  ======  ======  =========  ========================  ==========

The table gives the comparison at FF, from the same run.

==============  =======================  =====  ======  ======  =========  ========================  ==========
Ports           Arc                      Pins   Flat    Model   Optimism   At port                   Pessimism
                                                (ps)    (ps)    (ps)                                 (ps)
==============  =======================  =====  ======  ======  =========  ========================  ==========
``req_*`` in    setup                    257    276.1   275.1   +0.0       ``req_valid``             -4.7
``req_*`` in    hold                     257    25.6    25.1    -0.1       ``req_data[182]``         -4.0
``cpl_*`` in    setup                    1      294.4   294.4   +0.0       ``cpl_credit``            +0.0
``cpl_*`` in    hold                     1      35.2    35.1    -0.1       ``cpl_credit``            -0.1
``host_*`` in   setup                    522    259.4   259.4   +0.0       ``host_wr_ready``         -7.0
``host_*`` in   hold                     522    19.1    16.0    -0.1       ``host_rd_ready``         -13.3
``rst_n``       bound                    1      436.5   436.2   -0.4       ``rst_n``                 -0.4
``scan_in``     setup (shift)            16     5811.0  5811.0  +0.0       ``scan_in[11]``           -4.6
``scan_in``     hold (shift)             16     23.1    23.0    -0.1       ``scan_in[12]``           -2.8
``req_*`` out   clock to output, late    1      270.6   270.3   -0.3       ``req_credit``            -0.3
``req_*`` out   clock to output, early   1      60.7    60.6    -0.1       ``req_credit``            -0.1
``cpl_*`` out   clock to output, late    257    271.8   271.5   +0.1       ``cpl_data[97]``          -0.4
``cpl_*`` out   clock to output, early   257    30.4    30.2    -0.1       ``cpl_data[50]``          -0.3
``host_*`` out  clock to output, late    669    282.3   281.8   +0.5       ``host_wr_data[38]``      -0.5
``host_*`` out  clock to output, early   669    24.8    24.8    +0.0       ``host_wr_data[367]``     -0.7
``scan_out``    late (shift)             16     5823.7  5823.6  +0.0       ``scan_out[9]``           -0.3
``scan_out``    early (shift)            16     38.6    38.5    -0.1       ``scan_out[1]``           -0.3
``scan_in``     bound (func)             16     288.8   287.7   -0.0       ``scan_in[12]``           -4.7
``scan_out``    bound (func)             16     302.0   301.8   -0.1       ``scan_out[9]``           -0.4
``rst_n``       recovery (clocked)       1      1054.6  1054.3  -0.3       ``rst_n``                 -0.3
``rst_n``       removal (clocked)        1      -190.2  -190.6  -0.4       ``rst_n``                 -0.4
==============  =======================  =====  ======  ======  =========  ========================  ==========

No arc is optimistic by more than 0.7 ps (the late clock-to-output of
``host_wr_data[38]`` at SS and TT). The chain ports' bounds are at most 0.4 ps
optimistic (``scan_out[9]`` at SS), and pessimistic by up to 5.2 ps on
``scan_in``, from the driver's lumped load. The recovery and removal of ``rst_n`` are within 0.4 ps
at every corner. The removal slack is negative in this reading because an
input delay of 0 releases ``rst_n`` at the clock edge, while the synchronizer
needs it some 275 ps later at SS.

``make grade-views-check-bad`` shows the five bad copies of section 1 failing
on the grade's views, with the new comparisons among them. The table gives
each copy with the items that fail at SS.

=====================================  ===================================================
Bad copy                               Fails on
=====================================  ===================================================
SS functional SDC with                 loading the SDC
``source /opt/signoff/sdc.tcl``
Same SDC, first ``-min`` input delay   hold slack, -181.8 ps against the flow's +22.5 ps
at 0
Flat timing without the host ports     ``host_*`` in, setup and hold
Layout tool's own SS model             hold of ``host_*`` in (+11.1 ps), ``req_*`` in
                                       (+5.2 ps) and ``scan_in`` (+4.5 ps), bound of
                                       ``rst_n`` (+228.6 ps), functional bound of
                                       ``scan_in`` (+247.6 ps)
Delivered SS model, skewed             late clock-to-output of ``host_wr_data[38]``
                                       (+3.7 ps), functional bound of ``scan_out[9]``,
                                       recovery and removal of ``rst_n`` (+3.0 ps each)
=====================================  ===================================================

The skewed copy moves each of its new arcs to 3 ps beyond flat timing at SS,
from the optimism that the check found. The layout tool's own model is
pessimistic on the bound of ``scan_out`` by the insertion, so only the skewed
copy shows that comparison failing.

10.6 Known limits of the grade's views
--------------------------------------

The limits of section 9 apply to the grade's views as well, except the two on
``rst_n`` and the chain ports, which the items below replace.

- The chain ports' arcs rely on the timer evaluating ``when`` under case
  analysis on ``scan_en``, as the layout tool's timer does. A timer that
  ignores the conditions would time the shift hold of ``scan_out`` on the
  bounded copy, optimistic by about the insertion at the last flop of the
  chain (some 250 ps at SS). Other timers were not tried.
- In a timer that cannot disable one arc of a pin pair alone, the recovery
  side of a clocked ``rst_n`` is governed by the bound and is pessimistic by
  the insertion (157 to 226 ps). The recovery arc itself is checked in a copy
  of the model without the bound.
- The hold arcs of ``scan_in`` carry no condition. The functional SDC sets a
  false path on them.
- The figures of this section come from one run on the grade's 7_fix
  database. Sections 3, 4 and 6 keep the figures of release 1.1.
