=====================================
amo_proxy: Block Implementation Plan
=====================================

The remote atomics proxy sits in each of the 32 edge ports of the
memory-fabric switch. Remote hosts send PCIe-style AtomicOps (FetchAdd and
Swap at 32 or 64 bits, CompareSwap at 32, 64 or 128 bits) on a 256-bit
credited request link. The block locks the target cache line with a locked
read on the 512-bit local-host interface, computes the new value in eight
64-bit ALU lanes that span the line, writes the line back with byte enables,
which releases the lock, and returns the original value on a 256-bit credited
completion link. In-band configuration packets set eight address windows, the
lock limit and per-requester counters. Ports, packets, registers and the
outcome wherever requests meet are specified in *amo_proxy: Interface and
Register Specification*.

The block is one synchronous clock domain at 1.0 GHz, implemented flat in
ASAP7 as ``amo_proxy`` with 16 SRAM macros and about 50,000 standard cells
(estimate), of which about 10,000 are flops. It tracks up to 256 requests and
holds ``LOCKS`` locked sequences in flight, planned at 32 and allowed from 24
to 48.

1. Units and pipeline
=====================

The block has six units and a top, one module per file: ingress decode and
allocation (``amo_ingress``), conflict check (``amo_conflict``), issue
sequencer (``amo_issue``), ALU array (``amo_alu``), completion builder
(``amo_completion``) and configuration (``amo_config``). SRAMs, clock gates
and the reset synchronizer sit behind the wrappers ``mem_64x256``,
``mem_256x64``, ``mem_256x32``, ``clock_gate`` and ``reset_sync``.

1.1 Request stages
------------------

A request is popped from the request FIFO into the header register, decoded
and window-checked, and then conflict-checked and allocated in one cycle. A
decode or window failure takes no slot and completes with UR, or from release
1.1 with CA where enabled windows hold the address but none permits the kind.
The window check keeps two bits, ``window_ok`` and ``window_cover``, both
loaded in every cycle, and the decode stage keeps ``decode_fits`` and marks a
denied atomic in ``decode_op``, from which the completion takes CA. The conflict
check compares the line address with all ``LOCKS`` slot addresses, ORs the
matches and decides the stall in the cycle of the allocation, so a same-line
request in the next cycle already sees the new slot. A miss takes a free slot
and tracker ID, and its locked read, tagged with the slot, leaves in the next
cycle. A hit joins the slot's waiter chain. Allocation stalls while all slots
are taken or ``LOCK_LIMIT`` is reached.

Allocation writes to CTX0, CTX1 and the operand banks pass through a write
buffer in front of each macro (one entry for CTX0 and CTX1, two for each
operand bank). The buffer drains in the macro's next free cycle and is
compared by tracker ID on each read.

1.2 Response stages
-------------------

The read-data-to-write latency w is planned at 5 cycles and must not exceed 6
without contention, as *amo_proxy: Interface and Register Specification*,
section 4.3, defines it. The specification
allows 7, but the slot budget of section 3 has one cycle of slack. The depth
is fixed in the RTL rather than left to retiming (*Synthesis-Stage
Optimization: Timing Optimization Strategies in Logic Synthesis*, section
4.2). The stages are listed below, counted from the response.

=====  =======================================================================
Cycle  Step
=====  =======================================================================
0      Response accepted at the host port
1      Port register. Line written to RDL, operand and CTX0 context read.
2      Operand and context registered, lanes selected
3      ALU stage 1 (add, compare)
4      ALU stage 2 (merge into the line, byte enables, original value)
5      Write request at the port
=====  =======================================================================

The response-path reads keep their fixed cycle. A line that meets a busy ALU
waits in RDL, and a result that meets a busy write channel waits in WRL, so
``host_rsp_ready`` is low only in reset and the initialization sweep.

1.3 Release and wake
--------------------

The acceptance of the write releases the slot, whether or not the completion
has room. A read response with ``host_rsp_error`` releases it in the same way,
and the atomic completes with CA. If the slot has waiters, the head of the
chain becomes the owner and its read is issued without a new conflict check.
Otherwise the slot is freed. When a release and a same-line allocation fall in
one cycle, the slot passes to the new request instead of being freed, and an
append in the cycle of a wake is kept in the same way. A chain with one waiter
empties in the slot registers, and an append in that cycle sets head and tail
without an LNK write. LNK serves one wake read per cycle, so each slot has a
pending-release bit and one release is carried out per cycle, write
acceptances first. A pending slot is still held for conflict checks and
appends.

1.4 Completion
--------------

The completion builder takes the original value from ALU stage 2 when the
completion FIFO has room and a counter-queue entry is reserved for it.
Otherwise the value is saved in the atomic's operand entry, whose operands are
no longer needed, and read back once room, credit and a queue entry are
available. While any completion is saved, new results are saved too, and
saved completions leave in the order they were saved. A full completion FIFO
therefore fills the tracker and stops intake, but does not hold a host lock.
Original-value writes go through the operand bank's write buffer behind the
allocation writes, and a read takes the youngest matching entry. A full
buffer holds ALU stage 2 or the allocation.

2. Memories
===========

Each SRAM is a single-port ASAP7 fake RAM with whole-word writes and one
access per cycle. The macros and their accesses per atomic at full rate are
listed below.

============  ===============  ============================  ===========================
Macro         Cell             Use                           Accesses
============  ===============  ============================  ===========================
RQF0, RQF1    fakeram7_64x256  request FIFO, 64 packets      1 write, 1 read each
CPF0, CPF1    fakeram7_64x256  completion FIFO, 128 entries  1 write, 1 read
OPQ0 to OPQ3  fakeram7_64x256  operands, saved originals     1 write, 1 read (2 if saved)
RDL0, RDL1    fakeram7_64x256  held read lines by slot       1 write, 1 read if the line waits
WRL0, WRL1    fakeram7_64x256  write lines by slot           1 write and 1 read if the write waits
CTX0          fakeram_256x64   issue context                 1 write, 1 read
CTX1          fakeram_256x64   completion context            1 write, 1 read
LNK           fakeram7_256x32  free list, waiter chains      spills and refills, hot lines
CNT           fakeram7_256x32  per-requester counters        1 read, 1 write
============  ===============  ============================  ===========================

RQF0 holds headers and RQF1 payloads, so a header push overlaps a payload pop
and the reverse. CPF0 and CPF1 hold even and odd entries. The operand bank is
chosen by tracker ID bits 7:6. RDL0 and RDL1, like WRL0 and WRL1, hold bits
255:0 and 511:256 of a line. One next pointer per tracker entry serves both
the free list and the waiter chains. Each operand bank keeps four free
tracker IDs in flops, spills to its free list in LNK and refills from it, and
the free list puts consecutive entries in different operand banks. On a hot
line LNK is busy each cycle. Its port has a fixed priority (wake read, then
append write, then free-list refill and spill), and the loser waits in a
one-entry register. A held LNK write is compared by address with each LNK
read and forwarded, so a wake does not read a pointer that an append has yet
to write.

CNT does one read-modify-write per atomic completion, which fills its port at
full rate. Configuration completions make no counter update, so a
configuration packet frees the pair of accesses that its counter read or
clear needs. A four-entry queue holds the updates that such an access
displaces. A counted completion is accepted only with a queue entry reserved.
Without one, results are saved as for a full completion FIFO, and requests
that would complete with UR wait at ingress. After reset a 256-cycle sweep
builds the free list in LNK and clears CNT.

3. Throughput and sizing
========================

A packet takes two flits, so the request link sets the full rate of one atomic
every 2 cycles. A lock slot is held for a + L + w + r cycles, where a is
allocation to read request at the port (planned 1), L the host read latency,
w read data to write request (planned 5) and r write acceptance to reuse of
the slot (planned 1). With one allocation every 2 cycles, (a + L + w + r) / 2
slots are in use, so the full rate needs a + L + w + r ≤ 2 × ``LOCKS``. At
``LOCKS`` = 32 and L = 56 this leaves a + w + r ≤ 64 − 56 = 8. The plan uses
1 + 5 + 1 = 7, which keeps one cycle and holds the full rate up to L = 57. A
w of 7, which the latency limit alone would allow, holds a slot
1 + 56 + 7 + 1 = 65 cycles and gives 65 / 32 = 2.03 cycles per atomic.

Atomics to one line serialize at L + w plus the release and wake. The write
leaves 5 cycles after the response and the next read 2 cycles after the
write's acceptance, the r = 2 of a release through the pending bit, so the
interval is L + 5 + 2 = 63 cycles at L = 56. ``LOCKS`` = 24 would hold the full rate
only up to L = 48 − 7 = 41, so the trial synthesis sets ``LOCKS`` within 32
to 48. If the cell count at 32 is already above 50,000, ``LOCKS`` stays 32
and the planned size is corrected. The trial synthesis counted 57,183 cells
at ``LOCKS`` = 32, and 57,468 at the RTL freeze, so ``LOCKS`` is 32 and the
planned size is about 57,500 cells.

A slot with no waiters is freed in the cycle of the write acceptance
(r = 1). A release that goes through the slot's pending bit (an error
response, or a chain with waiters) is processed a cycle later, which the
Murphi model of the pipeline takes as r = 2. The budget is then
1 + 56 + 5 + 2 = 64 = 2 × ``LOCKS``, with no cycle in hand. The workload at
L = 56 measures 2.00 cycles per atomic.

4. Clocking
===========

4.1 Tree
--------

The clock enters at the southwest corner, and most loads lie toward the east
edge. A designed trunk of double-spacing wires rises on M7 from the clock
pin to the middle of the band and runs east on M6 to three taps, one in each
third of the core at the mean x of its registers (x ≈ 41, 172 and 244 um in
run R09). The trunk keeps the least width, because the kit allows no width
between 0.032 and 0.16 um on M6 and M7. Its root buffer stands beside the pin
in the reset synchronizer's pocket and belongs to the pocket's group, since
the legalizer keeps all other cells out of the fence. The tree builder
works below the taps. Clock buffers, trunk repeaters and clock gates are LVT,
or SLVT where the insertion needs it, because RVT cells miss the cap on the
path to the northeast corner. Clock-pin slew stays within 60 ps at TT.

The insertion budget at SS is 130 ps from the pin to a tap's input (root
buffer, two repeaters and trunk) plus 170 ps below a tap (branch, clock gate
and two levels), with 50 ps kept in hand for the 5% late derate (about
15 ps) and spread, so 130 + 170 + 50 = 350 ps reaches the cap on insertion to
each flop and SRAM clock pin. Skew across flops stays within 80 ps. The port registers
(link, host and scan) form one group within 30 ps of a common arrival, because
port budgets count from that arrival. The link registers sit near the clock
entry, so their branch is padded to meet the host registers on the east edge.
Each clock gate is placed by script beside its registers and balanced as a
branch of its own.

4.2 SRAM clock offset
---------------------

A macro's access time far exceeds a flop's clock-to-output, so each SRAM clock
pin is balanced to arrive an offset d earlier than the flops that exchange
data with it. The figures below come from the kit's views. The fake RAMs have
a typical view only, which sign-off derates by 10% instead of the 5% used for
cells and nets, so all figures that depend on them are estimates.

==============================================  ==========  ==========
Figure                                          SS, late    FF, early
==============================================  ==========  ==========
SRAM clock-to-output, 218 ps typical ± 10%      240 ps      196 ps
SRAM setup and hold, typical view               50 ps       50 ps
Flop clock-to-Q (SDFHx1 RVT, 5.76 fF) ± 5%      124 ps      54 ps
Flop setup                                      36 ps       17 ps
Flop hold                                       5 ps        3 ps
Uncertainty, setup and hold                     30 ps       8 ps
Clock derate below a tap (5% of 2 × 170 ps)     17 ps
Clock derate below a tap (5% of 2 × 90 ps)                  9 ps
==============================================  ==========  ==========

An early SRAM clock helps the flop-to-SRAM hold check and the SRAM-to-flop
setup check, and costs the flop-to-SRAM setup check. The four checks give the
following slacks and budgets (derated logic and wire delay).

- Flop to SRAM, hold at FF: 54 + d − 50 − 8 − 9 = d − 13 ps.
- Flop to SRAM, setup at SS: 1000 − 124 − 50 − 30 − 17 − d = 779 − d ps.
- SRAM to flop, setup at SS: 1000 − 240 − 36 − 30 − 17 + d = 677 + d ps.
- SRAM to flop, hold at FF: 196 − d − 3 − 8 − 9 = 176 − d ps.

The two setup budgets are equal at d = (779 − 677) / 2 = 51 ps. The plan sets
**d = 50 ps** (estimate), which gives about 728 ps of logic in each direction,
37 ps of hold slack into the SRAM without hold buffers and 126 ps out of it.
The clock report accepts 35 to 65 ps, where the smallest of these margins is
still 22 ps.

5. Reset, modes and test
========================

The two modes share the ``clk`` pin. ``func`` runs at 1.0 ns with ``scan_en``
low, and ``shift`` at 10 ns with ``scan_en`` high. ``rst_n`` is asserted
asynchronously and released through the two-flop ``reset_sync``. The other
flops reset synchronously, because no ASAP7 scan flop has an asynchronous
reset. Valid, ready and credit outputs are gated with the synchronized reset,
so no handshake completes at the edge where the reset lands. The outcome of a
reset is specified in *amo_proxy: Interface and Register Specification*,
section 7.

About 16 clock gates are instantiated through ``clock_gate`` on wide data
registers that have no reset (line and operand pipeline registers, flit
registers and lock slot addresses in groups of eight), with ``scan_en`` as the
test enable. Valid bits, state, pointers and configuration registers stay on
ungated flops with enables, so the synchronous reset always reaches them. All
flops except the two synchronizer stages are scan-replaced after the
floorplan and stitched by location into 16 chains after the first global
placement, about 625 flops each (estimate).

6. Timing budgets
=================

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, in both modes,
with 5% early and late derates on cells and nets and 10% on the SRAMs. A
register-to-register path below one tap keeps 1000 − 124 − 36 − 30 − 17 =
793 ps of derated logic and wire delay at SS, and a path between taps about
700 ps when the full 80 ps of skew works against it.

External delays have a minimum of 0 as well as a maximum (*Getting the
Modifications to Run: Constraint Files and Timing Closure*, section "I/O
delay constraints") and count from the mean clock arrival of the
port-register group. The inside budget therefore depends on the clock at the
port register (*ETM vs. Abstract Model: Key Differences and Practical
Applications in Hierarchical Design*, section 4.1) and carries skew and
derate besides delay (*Hierarchical Flow for Large-Chip Back-End Design: Core
Ideas and Practice*, section 2.2). Each port is registered at the boundary.
An input keeps the period less the external delay, 30 ps of uncertainty,
36 ps of setup, 30 ps of group offset and 15 ps of clock derate (5% of about
300 ps). An output loses the 124 ps clock-to-Q in place of the setup. The
inside budgets are listed below.

==================  =======  ========  ===========  ============
Ports               Mode     Outside   Inside, in   Inside, out
==================  =======  ========  ===========  ============
``req_*, cpl_*``    func     500 ps    389 ps       301 ps
``host_*``          func     400 ps    489 ps       401 ps
``scan_*``          shift    4 ns      5,889 ps     5,801 ps
==================  =======  ========  ===========  ============

The link and host ports keep their budgets in ``shift``. With a minimum
external delay of 0, an input needs at least 3 + 8 + 30 + 8 = 49 ps from pin
to register at FF for hold, the last term being 5% of about 160 ps of
insertion at FF. The 797 inputs are the main users of hold buffers, and two
delay cells on each would take about 1.3% of the cell area against the limit
of 10%. SLVT cells are held to 25% of all cells.

7. Floorplan
============

7.1 Outline
-----------

The outline is a rectangle, 1.6:1 with the long side horizontal, set from a
starting utilization of 54% (macros and cells over the core). From the LEF
views the macros take 12 × 33.25 × 46.8 + 2 × 16.72 × 42.0 +
2 × 8.36 × 42.0 = 18,673 + 1,404 + 702 = 20,780 um². The cell area is estimated as 10,000
scan flops at 0.36 um² plus 40,000 other cells at about 0.085 um², or
7,000 um². The core is then (20,780 + 7,000) / 0.54 = 51,440 um², and at
1.6:1 it measures √(1.6 × 51,440) = 286.9 um by 179.3 um, on the placement
grid 286.902 um (5,313 sites) by 179.28 um (664 rows). These were the
planning estimates. If the plan does not fit at 54%, the floorplan changes
and the utilization stays.

The outline was frozen with the RTL. Synthesis gives 8,256 um² of cells, so
the core is (20,780 + 8,256) / 0.54 = 53,770 um². The die adds 2.16 um on
every side and is itself 1.6:1, so the core height h solves
1.6 h² + 2 × 2.16 × 0.6 h = 53,770. The table gives the frozen figures on the
placement grid.

=====================  ==========================
Figure                 Value
=====================  ==========================
Die                    298.944 × 186.840 um
Die area               55,854.7 um²
Aspect                 1.600:1
Core                   294.624 × 182.520 um
Core area              53,774.8 um²
Utilization at start   54.0%
=====================  ==========================

7.2 Regions
-----------

A center band carries the west-to-east data flow between a north and a south
macro row. The regions are listed below.

=========================  ===================================================
Region                     Contents
=========================  ===================================================
West edge, band height     link pins and their port registers
Southwest corner           10 um strip, clock pins, root buffer, ``reset_sync``
West pair of each row      RQF0 and RQF1 north, CPF0 and CPF1 south
Center-west band           ingress, configuration, slot table, issue sequencer,
                           completion builder, CTX0, CTX1, LNK, CNT
Center pair of each row    OPQ0 and OPQ1 north, OPQ2 and OPQ3 south
East pair of each row      RDL0 and RDL1 north, WRL0 and WRL1 south
East region, full height   host port registers and ALU array, about 34 um wide
South edge                 scan pins, where the macro rows leave it free
=========================  ===================================================

Vertically, 46.8 um north row + 2 um halo + band + 2 um halo + 46.8 um south
row leave a band of 179.28 − 97.6 = 81.7 um. Along each row, the west strip,
three pairs of 33.25 + 11 + 33.25 = 77.5 um and two gaps of 4 um take
10 + 3 × 77.5 + 2 × 4 = 250.5 um, which leaves 286.9 − 250.5 = 36.4 um for the
east region, or about 34 um past the last halo. No macro stands between the
east pins and the host registers.

The 516 link pins are placed on the west edge within the band, about 0.16 um
apart on average, and the 1,191 host pins along the full east edge, about
0.15 um apart. The 33 scan pins are on the south edge, and ``clk`` and
``rst_n`` on the west edge at the southwest corner.

7.3 Macros and channels
-----------------------

A fake RAM has its pins on one side edge, read data at the bottom, write data
in the middle and address, control and clock at the top. Each pair faces an
11 um pin channel (10 to 12 um allowed), and each macro keeps a 2 um halo. The
north row is placed MY and R0 (west and east macro of a pair) and the south
row R180 and MX, so the data pins point toward the band in both rows.

With the read data at the open end, the 256 read-data nets of a macro leave
straight into the band. The nets that run along the channel are the write
data, address and control of both macros, about 530, on 305 + 229 + 171 = 705
vertical tracks of M3, M5 and M7 in 11 um. With the read data at the closed
end, 1,036 nets would need that length of channel. The channels hold no
standard cells, which keeps the routing margin between macros and pins that
*Hierarchical Flow for Large-Chip Back-End Design: Core Ideas and Practice*,
section 3.2, asks for.

CTX0 and CTX1 hang from the north row and LNK and CNT stand on the south row,
each pair facing a 7 um pin channel under the same orientation rule. The two
pairs are staggered in x, which keeps at least 81.7 − 42 − 4 = 35.7 um of the
band open.

8. Power grid and IR drop
=========================

Signals route on M1 to M7, and M8 and M9 carry the chip's power grid. The
block's grid has rails on M1 and M2 and straps on M5 to M9, with its power
pins on M9. The M5 straps cross the macros and join their M4 supply pins. The
standard cells are counted at the activity of the ``+test=workload`` run.
Static IR drop stays within 3% per rail, 21 mV on VDD and on VSS at 0.7 V,
measured from the M9 pins.

The SRAM power is assumed rather than modeled, so all power and IR results are
estimates. An SRAM draws 3 mW at full rate, an access in every cycle, and
0.6 mW idle. In between, its basis figure is 0.6 mW plus 2.4 mW times its
accesses per cycle over the steady window of the ``+test=workload`` run,
which ``make sram-rates`` counts at each macro's enable. At full rate the 16
macros would draw 48 mW, about 69 mA at 0.7 V.

The SRAM views carry power of their own, mostly clock-pin energy on every
edge, so an idle macro already draws about 2.85 mW in them. The power check
adds one figure per SRAM cell to each instance's view power. ``make
sram-power`` sets that figure to the least that lifts every instance of the
cell to its basis figure, and ``make sram-power-check`` confirms it after a
sign-off run. The table gives the basis on the workload, with the view power
of run R10.

============  ===============  ==========  ==========  ==========  ==========
Macro         Cell             Accesses    Basis       Views       Counted
                               per cycle   (mW)        (mW)        (mW)
============  ===============  ==========  ==========  ==========  ==========
RQF0, RQF1    fakeram7_64x256  1.00        3.00        2.88-2.91   3.00-3.04
CPF0, CPF1    fakeram7_64x256  0.50        1.80        2.85-2.86   2.98-2.99
OPQ0 to OPQ3  fakeram7_64x256  0.25        1.20        2.94-2.99   3.07-3.12
RDL0, RDL1    fakeram7_64x256  0.50        1.80        2.93-2.95   3.06-3.07
WRL0, WRL1    fakeram7_64x256  0.50        1.80        2.92-2.93   3.04-3.06
CTX0, CTX1    fakeram_256x64   1.00        3.00        2.83        3.00
LNK           fakeram7_256x32  0.50        1.80        2.85        3.02
CNT           fakeram7_256x32  1.00        3.00        2.83        3.00
Total                                      32.4                    48.6
============  ===============  ==========  ==========  ==========  ==========

Each cell has an instance at full rate, so the figures are 0.125 mW for
fakeram7_64x256, 0.169 mW for fakeram_256x64 and 0.168 mW for
fakeram7_256x32. No macro counts less than its basis. The 48.6 mW counted
lies above the 32.4 mW basis, because the views charge the clock on every
edge.

LNK is not idle in distinct-line traffic, as the Architecture Plan, section
4, expects of a 16-entry cache. Each operand bank keeps four free IDs in flops
and spills one to LNK when a fourth returns, so the workload spills and
refills once each per two atomics. This costs power
alone, since the wake read keeps the port's first priority.

9. Verification and sign-off
============================

The specification and a SystemVerilog reference model come before the RTL.
The self-checking top-level testbench is written from the specification by
an author other than the RTL's. It checks each completion and host transfer
against the reference model, and measures w on each atomic, failing any above
7 without contention. Its runs are listed below.

========================  ====================================================
Run                       Checks
========================  ====================================================
``+test=workload``        distinct lines, L = 56, ``cycles_per_atomic`` ≤ 2.0
``+test=hotline``         one line, interval of about one host round trip
``+test=random``          random kinds, sizes, latencies, few lines
``+test=config``          windows, lock limit, counters in full-rate traffic
``+test=errors``          UR cases, host read errors on lines with waiters and
                          in the cycle of a write acceptance
``+test=backpressure``    completion credits withheld past the FIFO depth,
                          ``host_wr_ready`` low
``+test=reset``           reset in mid-traffic, completion credits at the
                          earliest cycle and in the sweep, first access after
``+test=latency_sweep``   L = 50 to 60 in short runs, full rate up to 56
========================  ====================================================

The lock protocol is model-checked in Murphi before the RTL of the conflict
check and the issue sequencer. ``model/messages.m`` covers the messages (two
lines, three requests, two slots) and treats an unexpected message as an
error. ``model/pipeline.m`` follows allocation, conflict, release and wake
cycle by cycle with all tables, at two slots and five requests. Both include
host read errors and a reset in mid-sequence, and both check one owner per
line, data against sequential execution in arrival order, same-line order
and freedom from deadlock. Each counterexample becomes a testbench case.
``make model`` runs the models outside CI. A model that runs past five minutes
is cut down, and this section then states what it leaves out.

Sign-off is the installed ``signoff`` command, configured in ``signoff/``. The
project's scripts cover the targets that the command does not measure, listed
below. A check that cannot run fails.

======================================  ======================================
Target                                  Check
======================================  ======================================
Floorplan and scan targets              ``scripts/check_floorplan.tcl`` in CI
                                        (utilization, keep-outs, pin sides,
                                        macro orientation, chains, layers)
Insertion, skew, SRAM offset            clock report
Hold buffers under 10% of cell area     script on the routed design
SLVT at most 25% of cells               script on the routed design
Scan chains shift                       scan shift simulation
No control output unknown after reset   short four-state simulation
======================================  ======================================

10. Hand-off views
==================

The Makefile builds the hand-off views from the final routed database: the
GDS with the macros merged, the netlist, SPEF and Liberty for each of SS, TT
and FF, the LEF abstract with its M9 power pins, the SDC of each mode, the pin
list with edge, layer and location, and the clock report with insertion and
skew per flop group and the offset of each SRAM. The Liberty timing model is
an estimate wherever it contains SRAM timing.

11. The 1.1 GHz grade
=====================

Release 1.2 adds a faster grade of the block, ``amo_proxy_1100``. It runs the
function of release 1.1 at 1.1 GHz, a period of 909 ps, and drops into the
slot of the 1.0 GHz part. The outline, the pins and their order, the 16 SRAMs
and the outside port delays are those of 1.0. The grade is laid out anew from
synthesis and is not an ECO. Releases 1.0 and 1.1 are unchanged, and make
still rebuilds the 1.0 layout byte for byte and the 1.1 ECO on it.

11.1 What stays and what changes
--------------------------------

The grade keeps every target of the specification except the functional
period. The corners, derates and uncertainties of section 6, the clock
targets of section 4, the limits on hold buffers, SLVT cells and IR drop, and
the routing layers are unchanged. The bench must still show 2.0 cycles per
atomic to distinct lines at a host read latency of 56 cycles.

The logic is that of release 1.1 at ``LOCKS`` = 32 with the completion
builder of section 11.6, read from the grade's copy of the sources
(``build/grade/src``, the 1.1 copy with ``grade/rtl.patch``). The bench is the
1.1 bench, which make writes from the locked 1.0 bench files and the ECO's
bench patch, with the case of section 11.6 added by ``grade/tb.patch``. Its
twelve runs are run at 909 ps. The items that change are listed below.

===================================  =======================  ========================
Item                                 Releases 1.0 and 1.1     Grade
===================================  =======================  ========================
Functional period                    1000 ps                  909 ps
Inside budgets, setup                section 6                91 ps less, section 11.2
Bounds on ``rst_n`` and chain ports  500 ps                   450 ps
SRAM power at full rate, above idle  2.4 mW                   2.64 mW
Pins and outline                     placed by the floorplan  ``grade/pins.csv``
Completion builder                   section 1.4              section 11.6
===================================  =======================  ========================

The outside port delays stay in absolute time (500 ps on the links, 400 ps on
the host interface and 4 ns on the scan ports in ``shift``). The crossbar's
wire and the host controller's output timing do not scale with the clock of
this block, so the inside budgets lose the whole 91 ps. The shift mode is
unchanged and keeps its file.

11.2 Budgets at 909 ps
----------------------

The terms of sections 4.2 and 6 stay, and only the period changes. A
register-to-register path below one tap keeps 909 − 124 − 36 − 30 − 17 =
702 ps, and a path between taps 702 − 80 = 622 ps, about 620 ps, with the
full skew against it. Flop-to-SRAM setup leaves
909 − 124 − 50 − 30 − 17 − d = 688 − d ps and SRAM-to-flop setup
909 − 240 − 36 − 30 − 17 + d = 586 + d ps. The two are equal at
d = (688 − 586) / 2 = 51 ps, as at 1.0 GHz, because the period appears in
both and cancels. The offset therefore stays at d = 50 ps, and the clock
report keeps its window of 35 to 65 ps early. A link input keeps
909 − 500 − 30 − 36 − 30 − 15 = 298 ps and a link output
909 − 500 − 30 − 124 − 30 − 15 = 210 ps. The table gives the derated logic and
wire delay that each path keeps at SS.

==============================================  ============  ============
Path                                            1.0 GHz       1.1 GHz
==============================================  ============  ============
Register to register, below one tap             793 ps        702 ps
Register to register, between taps              about 710 ps  about 620 ps
Flop to SRAM, setup, d = 50 ps                  729 ps        638 ps
SRAM to flop, setup, d = 50 ps                  727 ps        636 ps
Link input (``req_*``, ``cpl_*``)               389 ps        298 ps
Link output (``req_*``, ``cpl_*``)              301 ps        210 ps
Host input (``host_*``)                         489 ps        398 ps
Host output (``host_*``)                        401 ps        310 ps
Scan input, ``shift``                           5,889 ps      5,889 ps
Scan output, ``shift``                          5,801 ps      5,801 ps
==============================================  ============  ============

Hold budgets do not depend on the period. The hold slacks at the SRAMs
(d − 13 and 176 − d ps) and the 49 ps that an input needs from pin to
register at FF are those of sections 4.2 and 6.

Release 1.0 met 1.0 GHz with +51.4 ps of setup slack at SS and 2.62% SLVT
cells (run R13), so its worst paths must gain about 40 ps (91 − 51.4 = 39.6),
and every path with more than 702 ps of logic and wire delay must get faster.
Release 1.1 left ``window_cover`` at +29.0 ps (run R15), so that path needs
about 62 ps unless a fresh synthesis of the 1.1 logic does better. The paths
known to lie near the limit are the ALU operand into the first merge stage
(``u_issue.alu_operand`` to ``u_alu.stage1_merged``, the worst path of run
R09), the window compares of ``head_address`` into ``window_ok`` and
``window_cover``, and the conflict check, which stays in one cycle with
allocation.

11.3 Throughput
---------------

The grade has the pipeline of 1.1, so its throughput and latencies are the
same in cycles. At L = 56 cycles it gives 2.0 cycles per atomic to distinct lines
with ``LOCKS`` = 32. A release through a slot's pending bit holds the slot
1 + 56 + 5 + 2 = 64 cycles, which is 2 × ``LOCKS`` with no cycle in hand, as
section 3 derives.

In time, the grade completes 10% more atomics per second while the host's
read latency stays within 57 cycles, which is 51.8 ns at 909 ps against 57 ns
at 1.0 GHz. A host whose latency is fixed in time gains less, because the
same latency takes more cycles of the faster clock. The rate is then the
slower of the request link (2 cycles per atomic) and the slot turnover
(a + L + w + r over ``LOCKS``). The table compares the two grades on a host
with a read latency of 56 ns.

==============================  ============  ============
Figure                          1.0 GHz       1.1 GHz
==============================  ============  ============
Host read latency L             56 cycles     62 cycles
Slot held, 1 + L + 5 + 1        63 cycles     69 cycles
Cycles per atomic               2.00          2.16
Atomics per second              0.50 G        0.51 G
==============================  ============  ============

Such a host gains about 2%. A derivative with more lock slots for slower
hosts is a separate design, and the grade keeps ``LOCKS`` = 32.

11.4 RTL, thresholds and power
------------------------------

The grade's one RTL change is the completion builder of section 11.6. It is
a patch that applies to a copy of its own made from the 1.1 copy, never to
the 1.1 copy or to ``rtl/``, so that the equivalence and rebuild of 1.1 are
untouched, and the planted faults are made again for that copy. A change of
the grade's RTL keeps the conflict check in one cycle with allocation and
must not add a cycle anywhere from allocation to the write. The slot budget above has no
cycle to spare, and one more cycle would hold a slot 65 cycles and give
65 / 32 = 2.03 cycles per atomic. A path in that pipeline is fixed within its
cycles. The change is reviewed before it is made, and the workload and
latency_sweep runs must still show at most 2.00 cycles per atomic.

Synthesis runs at 909 ps with the structure of the 1.0 script and uses LVT
where a cone needs it. SLVT cells enter only through the layout's repair,
because they cost leakage, which the cap of 25% of cells stands for. The
sign-off command counts no threshold flavour, so the project's shares check
judges the cap on the grade's database. SLVT is unlocked only in the repair
after the clock tree, and the routing and fix stages keep it locked. The
floorplan reuses the 1.0 outline, pin placement and power grid, and
the macros start from their 1.0 places. The clock tree keeps the structure of
section 4. Faster data paths at FF shorten hold, so the hold-buffer share is
watched against its 10%.

The SRAM power basis of section 8 is for 1.0 GHz. Taking the energy of an
access as the same at either clock, at 1.1 GHz an SRAM draws 0.6 mW idle
plus 2.64 mW times its accesses per cycle, or 3.24 mW at full rate
(estimate). The
workload has the same accesses per cycle as in section 8, 9.5 over the 16
macros, which gives a basis of 16 × 0.6 + 2.64 × 9.5 = 34.7 mW against
32.4 mW at 1.0 GHz (estimate). ``make grade-sram-power`` sets the figure per
cell from the power run of the grade, and logic power is the sign-off
command's, on the workload run at 909 ps.

11.5 Files and checks
---------------------

The grade has a design file, constraints, pin table and build folder apart
from those of 1.0 and 1.1, so that the two releases are rebuilt and signed
off as they stand. They are listed below.

=================================  ==============================================
File or folder                     Content
=================================  ==============================================
``sdc/amo_proxy_1100_func.sdc``    functional mode at 909 ps
``sdc/amo_proxy_shift.sdc``        shift mode, the file of 1.0 and 1.1
``grade/design.json``              the grade's copy of the sources and bench,
                                   with the clock at 0.909 ns
``grade/rtl.patch``                the completion builder of section 11.6, on
                                   the 1.1 copy
``grade/tb.patch``                 the response stream case, on the 1.1 bench
``grade/faults/``                  findings 16 and 17 made again for the
                                   grade's copy
``grade/pins.csv``                 die and pin shapes of the 1.1 final DEF
``grade/grade.mk``                 the ``grade-*`` targets and the pin table
``signoff/amo_proxy_1100.toml``    sign-off configuration, with the locked
                                   limits of the grade
``build/grade``                    synthesis, layout, checks and bench runs
=================================  ==============================================

The functional file differs from that of 1.0 only in the period and in the
bounds on ``rst_n`` and the chain ports in ``func``, which are half a cycle.
Half of 909 ps is 454.5 ps, and the bounds are rounded down to 450 ps.

The floorplan takes the die and every pin shape from ``grade/pins.csv``.
``scripts/pin_table.tcl`` writes the table from the 1.1 final DEF
(``make pin-table``). The table is committed so that the grade builds
without the released layout, and ``make pin-table-check`` holds it to that
DEF. In sign-off, the frozen check against the same DEF keeps the ports,
pins, pin order and outline.

The sign-off configuration plants the thirteen faults of 1.1 again, in the
copy that the bench of the grade reads. ``make grade-sources`` writes them
from the faults of 1.1, with the two that the completion builder changes
taken from ``grade/faults/``. The project's checks run on the
grade's database, with ``make grade-checks`` (scan flush, reset check, clock
report and shares), ``make grade-check-floorplan`` and
``make grade-sram-power-check``. Their bad cases are planted in the same
database (``make grade-checks-bad``, ``grade-check-floorplan-bad`` and
``grade-sram-power-bad``), so each check is seen to fail there.
``make signoff`` signs off 1.0, 1.1 and the grade, and CI keeps its aim of
20 minutes with the grade included.

11.6 Completion builder of the grade
------------------------------------

In the grade a host write never waits on the bookkeeping of its completion.
The ALU waits on a result only while the completion FIFO has no free entry.
The FIFO pops one entry a cycle while the block holds a credit, and at most
one entry a cycle is reserved on average, so it fills only in a stretch of
cycles without a completion credit. With ``host_wr_ready`` high and the FIFO
not full, every write leaves 5 cycles after its read response, whatever the
completion builder is doing. The rules are listed below.

- A counter-queue entry is reserved when an atomic is allocated, and a
  refusal or a configuration access with a counter operation reserves one at
  the completion stage, as in 1.1. The queue has 256 entries, one for each
  tracker ID, and allocation waits while all are reserved. A result
  therefore never waits for the counters, which finish one update every two
  cycles while responses can come in every cycle.
- A tracker ID whose return finds the return queue of ``amo_ingress`` full is
  marked in a 256-bit owed vector and returned in a later cycle with room.
  The completion stage never waits for the return queue.
- A result goes straight to the completion FIFO when nothing is saved ahead
  of it, and also when both save registers are taken, instead of holding the
  ALU. Otherwise it is saved as in section 1.4, and saved completions still
  leave in the order they were saved.
- A saved completion is read back only in a cycle with the ALU input
  register empty, so that no result meets it at the completion stage, and
  only with FIFO room for it and a result in the same cycle. While one
  waits, refusals and configuration completions leave the last two FIFO
  places to it, so a stream of them cannot take every place that a credit
  opens.

An entry popped from the FIFO in a cycle counts as free in that cycle. One
case is left. Once a stretch without credits has filled the FIFO, a cycle in
which a push holds back the pop from the same bank leaves no free entry, and
a result that meets both save registers taken then holds the ALU for that
cycle. The response behind it is deferred to RDL and can wait for a cycle
without a new response, as in 1.1. No bench case aims at it. In the twelve
runs at 909 ps the ALU waited in 32 cycles, all in the backpressure run and
all with no credit held (run R23).

The counter queue costs 256 entries of 11 bits (2,816 flops) against 36 in 1.1,
and with the owed vector it accounts for most of the 11,052 cells that the
grade's netlist has above that of release 1.2 (runs R18 and R23). In the
released outline that is 62.00% utilization, over the bound of 60% that the
project's shares check sets, which is listed as open.

The credit_trickle run ends with saved completions against refusals: the
FIFO is filled with completions saved behind it, and 1000 refusals arrive
while a credit returns every third cycle.

The bench case ``response_stream`` holds every write to the limit of 7
cycles while read responses come in nearly every cycle. In eight rounds the
host holds every read while 300 atomics arrive at the link rate on 16 lines,
and then answers each read 1 to 3 cycles after it was issued. The case runs
at the end of the hotline run and fails if any of its 2,400 writes counts as
contended. RTL assertions check that the ALU waits only with the FIFO full,
that a served entry never meets a result at the stage, and that no
allocation passes a full counter queue.

