=====================================
amo_proxy: Integration Notes
=====================================

The remote atomics proxy is a hard block with one instance in each of the 32
edge ports of the switch. It is delivered as a routed layout in ASAP7 with
its signal pins on three die edges, its supply pins on M9, and views for
timing and placement at the chip level. This note gives what the port
integrator needs beyond the interface and register specification
(*amo_proxy: Interface and Register Specification*). Figures measured on the
views come from ``make views`` in run R13, the release run of 1.0, whose
layout is byte for byte that of R09. The views of R13 equal, apart from
folder names in the check's log, those that ``make views`` wrote earlier from
the same layout.

1. Hand-off views
=================

``make views`` writes the views of the final layout (``build/pnr/6_final.odb``)
into ``build/views``. The table lists them.

==================================  ===========================================
File                                Content
==================================  ===========================================
``amo_proxy.gds``                   routed layout merged with the cells, a copy
                                    of ``6_final.gds`` (the fake RAMs are empty
                                    cells)
``amo_proxy.lef``                   abstract with the pins, M1 to M7 closed
                                    beyond 2 um of the edge, and the block's
                                    straps on M8 and M9
``amo_proxy.v``                     netlist without taps and fillers
``amo_proxy.pg.v``                  netlist of every cell, with ``VDD`` and
                                    ``VSS``
``amo_proxy_SS.lib`` (TT, FF)       timing model of the corner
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
``amo_proxy_arcs.txt``              port arcs of the three models, and the SS
                                    and FF models against flat timing
                                    (section 8)
``check.txt``                       result of the read-back check
``views_*.log``, ``sdc_*.log``      logs of the sessions
==================================  ===========================================

Each corner is written in a session of its own, with that corner's Liberty of
the RVT, LVT and SLVT cells and the typical SRAM views alone. With a second
corner loaded, the fast model would take the slow clock-to-output and hide hold
misses at the top. The models are written from the functional SDC without its
driving cells, because a driving cell on ``clk`` would be counted into every
arc. Parasitics are extracted as sign-off extracts them, from the final DEF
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
its worst setup and hold slack must equal those of the flow's SDC in a
session of the same kind. The clock-to-output of the models must grow from FF
to TT to SS.

``make views-check-bad`` shows three bad copies failing. The SS functional SDC
with ``source /opt/signoff/sdc.tcl`` put back fails to load, although that file
exists on the build machine. The same SDC with its first ``-min`` input delay
at 0 in place of the resolved arrival fails the slack comparison (hold
-191.8 ps against the flow's +21.7 ps). The model comparison fails on flat
timing without the host ports.

2. Placement and pins
=====================

The block is a rectangle of 298.944 by 186.840 um with the long side
horizontal, as the LEF view gives it. Signals use M1 to M7 inside the block.
M8 and M9 belong to the chip's power grid, and the block's own straps on M8
and M9 join it there (section 3). The table gives the pins by edge and layer,
from ``amo_proxy_pins.csv`` of ``make views`` in R13.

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
split with the block's figure of the release run R13.

==========================================  ===============  ===============
Share                                       VDD              VSS
==========================================  ===============  ===============
Budget per rail                             3.00% (21 mV)    3.00% (21 mV)
Block, static, from its M9 pins (R13)       1.16% (8.1 mV)   0.93% (6.5 mV)
Left for the chip, bumps to the M9 pins     1.84% (12.9 mV)  2.07% (14.5 mV)
==========================================  ===============  ===============

The block draws 77.7 mW at TT on the workload in R13, 48.6 mW of it in the
SRAMs (estimate). The worst drop on both rails lies in the standard cells near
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
``clock_report.txt`` of ``make views`` in R13, late arrival at SS
and early arrival at FF.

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
SRAM clock's offset against them. The SRAM clocks are 48.7 to 56.7 ps early at
SS and 20.8 to 31.8 ps early at FF. The plan sets the offset at 50 ps, which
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
                                      consecutive cycles
``req_valid``, ``req_data``           no flit may be sent, since the fabric holds no
                                      credit after reset, until the cycle after the
                                      first ``req_credit`` pulse
``cpl_valid``                         low until release
``cpl_data``                          not defined while ``cpl_valid`` is low
``cpl_credit``                        counted from the first cycle after release, the
                                      sweep included, so the fabric may pulse it from
                                      the third rising edge after ``rst_n`` rises
``host_rd_valid``, ``host_wr_valid``  low until release
``host_rsp_ready``                    low in reset and in the sweep, high in every
                                      other cycle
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
the chains hold 839 or 840 flops (13,427 in all) in the 1.0 layout. The chains
invert from stage to stage, so a pattern emerges at ``scan_out`` inverted when
the chain holds an odd number of flops. The scan flush of the layout shifts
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
corner, from ``make views`` in R13.

======  ========================================================  ======  ======  ==============
Corner  Reference register                                        Early   Late    Mean of the
                                                                  (ps)    (ps)    registers (ps)
======  ========================================================  ======  ======  ==============
SS      ``u_conflict.tail[68]$_DFFE_PP_``                         239.2   280.8   260.0
TT      ``u_completion.saved_entry[1186]$_DFFE_PP_``              191.0   221.3   206.1
FF      ``u_conflict.g_line_group[0].group_line[105]$_DFFE_PP_``  164.3   190.8   177.5
======  ========================================================  ======  ======  ==============

At SS the fabric inputs therefore have ``-max 780.766`` and ``-min 239.211``,
the fabric outputs ``-max 260.789`` and ``-min -280.766``, and the host ports
100 ps less on each ``-max``. The mean is midway between early and late
arrival.

The read-back check times every delivered file on the netlist and SPEF of the
copy, after the flow's own file in a session of the same kind. The table gives
the worst slack of both, from ``make views`` in R13. The flow's
file was read with its drivers, as sign-off reads it, so these figures differ
from those of the model sessions in ``amo_proxy_*.timing.rpt``, which have none.

======  ======  ============  ============  ============  ============
Mode    Corner  Setup (ps)                  Hold (ps)
                flow          delivered     flow          delivered
======  ======  ============  ============  ============  ============
func    SS      +51.2         +51.2         +21.7         +21.7
func    TT      +218.3        +218.3        +15.7         +15.7
func    FF      +301.4        +301.4        +9.8          +9.8
shift   SS      +471.2        +471.2        +21.7         +21.7
shift   TT      +483.7        +483.7        +15.7         +15.7
shift   FF      +487.4        +487.4        +9.8          +9.8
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

8. Timing models against flat timing
====================================

The read-back check also writes the arcs of flat timing at every port: the
netlist and SPEF of the copy with the delivered SDC, functional, except for
``scan_in``, which is timed against ``clk`` in shift alone. The figures count
from the ``clk`` pin, so the delay of the SDC's clock driver is taken off,
and the uncertainty is set to 0. ``scripts/view_arcs.py`` reads each model's
arc at the same conditions, at the slews of ``clk`` and of the data pin in flat
timing and at the output's whole load, the SDC's 4 fF (2 fF on ``host_*``)
plus the block's part of the net, which the model gives as the pin's
capacitance. Each figure is the worst of its group over both data edges, and
the last column is the largest difference at a single port.

The table gives the comparison at SS, from ``make views`` in R13.

==============  =======================  =====  ======  ======  ==========  =========================
Ports           Arc                      Pins   Model   Flat    Model -     Largest at one port
                                                                flat
==============  =======================  =====  ======  ======  ==========  =========================
``req_*`` in    setup                    257    -43.9   -42.0   -1.9        -23.8 ``req_data[227]``
``req_*`` in    hold                     257    196.2   181.1   +15.1       +21.4 ``req_data[227]``
``cpl_*`` in    setup                    1      -54.9   -53.6   -1.3        -1.4 ``cpl_credit``
``cpl_*`` in    hold                     1      142.3   141.4   +1.0        +1.0 ``cpl_credit``
``host_*`` in   setup                    522    234.4   229.4   +5.0        -31.2 ``host_rsp_tag[5]``
``host_*`` in   hold                     522    183.9   169.0   +14.9       +28.1 ``host_rsp_tag[5]``
``scan_in``     setup (shift)            16     135.3   136.8   -1.5        -13.6 ``scan_in[6]``
``req_*`` out   clock to output, late    1      523.6   549.2   -25.6       -25.6 ``req_credit``
``req_*`` out   clock to output, early   1      458.6   435.7   +22.9       +23.0 ``req_credit``
``cpl_*`` out   clock to output, late    257    463.4   486.4   -23.0       -23.0 ``cpl_data[120]``
``cpl_*`` out   clock to output, early   257    374.8   356.1   +18.7       +22.2 ``cpl_data[120]``
``host_*`` out  clock to output, late    669    643.1   674.9   -31.8       -31.8 ``host_rsp_ready``
``host_*`` out  clock to output, early   669    355.8   338.1   +17.8       +28.1 ``host_wr_data[146]``
``scan_out``    clock to output, late    16     512.8   538.7   -25.9       -25.9 ``scan_out[4]``
``scan_out``    clock to output, early   16     400.1   380.3   +19.9       +24.4 ``scan_out[4]``
==============  =======================  =====  ======  ======  ==========  =========================

The table gives the comparison at FF, from the same run.

==============  =======================  =====  ======  ======  ==========  =========================
Ports           Arc                      Pins   Model   Flat    Model -     Largest at one port
                                                                flat
==============  =======================  =====  ======  ======  ==========  =========================
``req_*`` in    setup                    257    -72.8   -70.2   -2.6        -8.4 ``req_data[227]``
``req_*`` in    hold                     257    147.4   142.1   +5.4        +7.6 ``req_data[227]``
``cpl_*`` in    setup                    1      -73.1   -72.4   -0.7        -0.7 ``cpl_credit``
``cpl_*`` in    hold                     1      125.1   124.6   +0.5        +0.5 ``cpl_credit``
``host_*`` in   setup                    522    80.6    78.8    +1.8        -11.0 ``host_rsp_tag[5]``
``host_*`` in   hold                     522    144.9   142.4   +2.5        +9.9 ``host_rsp_tag[5]``
``scan_in``     setup (shift)            16     16.3    17.0    -0.7        -5.2 ``scan_in[7]``
``req_*`` out   clock to output, late    1      313.1   328.5   -15.4       -15.4 ``req_credit``
``req_*`` out   clock to output, early   1      269.4   256.1   +13.3       +13.3 ``req_credit``
``cpl_*`` out   clock to output, late    257    272.3   285.6   -13.3       -13.5 ``cpl_data[133]``
``cpl_*`` out   clock to output, early   257    231.0   219.7   +11.3       +12.7 ``cpl_data[120]``
``host_*`` out  clock to output, late    669    390.5   410.0   -19.5       -19.5 ``host_rsp_ready``
``host_*`` out  clock to output, early   669    227.3   216.0   +11.2       +15.6 ``host_wr_data[146]``
``scan_out``    clock to output, late    16     306.9   322.2   -15.4       -15.4 ``scan_out[4]``
``scan_out``    clock to output, early   16     240.1   228.3   +11.7       +14.6 ``scan_out[4]``
==============  =======================  =====  ======  ======  ==========  =========================

Two effects explain the differences. The layout tool writes the
clock-to-output arcs at nominal delay, without the 5% derate that its session
sets, so every late arc is 5% short of flat timing and every early arc 5%
long. The setup and hold arcs carry the derate. A top that derates the
model's cell delays by 5% early and late, as it derates every cell, gets the
clock-to-output back. In a wrapper netlist around the SS model, timed by hand
with the clock propagated and its slew at 0, the late arc to ``cpl_data[120]``
came to 482.8 ps against 486.4 ps flat. The top must not derate the model's timing checks
(``-cell_check``), since they are derated already.

The input arcs follow the slew at the pin as an ideal ramp. A driver behind the
pin also sees the resistance of the block's own net to its first cell, which
flat timing counts and the model does not. Ports with a long net inside, such
as ``req_data[227]`` (15.4 fF, 11.4 ps of wire delay at SS behind the SDC's
BUFx4), read up to 31 ps too little setup and 28 ps too much hold at SS in the
model, and up to 11 ps at FF. With ideal edges at the pins, the model's arc
equals flat timing (-98.9 ps setup on ``req_data[227]`` at SS in both, checked
by hand in a session without the SDC's drivers). The top should keep that
margin on the link and host inputs at SS, or time them flat with the block's
netlist and SPEF.

The comparison leaves out the hold of ``scan_in``, which the functional SDC
and so the model do not check, ``rst_n``, which both SDC files bound by
``set_max_delay`` with no clocked arc, and ``scan_en``, which is held by case
analysis in both modes. The models also lack the functional mode's bound and
hold exception on ``scan_out``, which the top constrains itself.

9. Known limits
===============

The limits below apply to the views and to the figures of this note.

- The fake RAMs have typical-only views, which the SDC derates by 10% at
  every corner. All timing through them, their power and the IR drop are
  estimates.
- The fake RAMs are empty cells in the GDS, and sign-off's drc and lvs take
  them as their LEF pins.
- The DRC of the sign-off command runs on windows that it draws (114 of 570 in
  R13), so it samples the die and does not cover all of it.
- The SPEF of the three corners is one extraction, since the kit has one set
  of rules, so the views have no RC corners.
- The timing models give clock-to-output without the derate, and input arcs
  without the effect of the driver on the block's port nets (section 8).
- The drivers of the delivered SDC stand in for the cells at the top. The
  comparison of section 8 holds for those drivers.
