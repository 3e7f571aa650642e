========================
amo_proxy: Design Review
========================

The block plan was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's hazards) and recomputed its budgets. Each fault that
they could show with a failing case is listed below, and the plan was fixed
for each one.

The last column names the testbench run, Murphi model or flow check that is
planned to cover the case, and the fault patch that brings the case back into
the RTL (section 3).

1. First review
===============

The first review of the plan found the twelve faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 36 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Atomic A owns slot 3 for line X, and B waits on its chain. A's read
       returns ``host_rsp_error``, so no write follows. The slot was released only by
       a write acceptance, so B never woke, and after ``LOCKS`` such errors
       allocation stalled for good.
     - high
     - An error response releases the slot as a write acceptance does and
       issues the head waiter's locked read. Both Murphi models include read
       errors.
     - ``+test=errors``, ``model/messages.m``, ``model/pipeline.m``,
       fault ``tests/faults/error_keeps_slot.patch``
   * - 2
     - The fabric returns completion credits in the first cycles after reset,
       while the block is in its synchronizer or its sweep. The pulses were
       dropped, so the first completion could not leave, and the block hung once
       the completion FIFO filled.
     - high
     - ``cpl_credit`` is counted from the first cycle after the synchronized
       reset releases, the sweep included. The fabric may pulse it from the
       fourth rising edge after ``rst_n`` rises.
     - ``+test=reset``
   * - 3
     - A reset of the block alone with 32 reads outstanding left lines locked
       at the host, let a stale tag-0 response pass as a new atomic's data
       after the sweep, and left the fabric holding 104 credits for a 64-packet FIFO.
       Registered valid and ready outputs were still high at the reset edge,
       so one more transfer completed.
     - high
     - ``rst_n`` is the edge port's reset and also resets the fabric link end
       and the host port controller, which drop credits, locks and pending
       responses. Valid, ready and credit outputs are gated with the
       synchronized reset.
     - ``+test=reset``, fault ``tests/faults/credit_in_reset.patch``
   * - 4
     - Distinct lines at full rate and L = 56. Atomic k is allocated in cycle
       2k, and its response reads operand and context in cycle 2k + 58, the
       allocation cycle of atomic k + 29. Each atomic collided on CTX0, CTX1
       or an operand bank, costing the full rate or the one cycle of slack.
     - high
     - A write buffer in front of each of these macros takes the allocation
       write and drains in a free cycle, compared by tracker ID on each read.
       Response-path reads keep their fixed cycle.
     - ``+test=workload``, ``+test=latency_sweep``
   * - 5
     - A read-data-to-write latency of 7 meets the specified limit but holds
       a slot 1 + 56 + 7 + 1 = 65 cycles, so 32 slots give 2.03 cycles per
       atomic.
     - medium
     - The latency is planned at 5 and at most 6.
     - ``+test=workload``, with w measured on each atomic
   * - 6
     - Slot 7 is valid for line X when reset falls. Its clock gate opened
       only on allocation or release, so the reset value was not clocked in,
       and the first atomic to X after reset waited behind a discarded owner.
       Gating slots and configuration would also have needed 60 to 110
       gates, too many branches to balance within the skew target.
     - high
     - About 16 gates, only on wide data registers without reset, each placed
       by script beside its registers and balanced. Valid bits, state,
       pointers and configuration stay on ungated flops.
     - ``+test=reset``, four-state reset simulation, clock report
   * - 7
     - West link registers at 270 ps and east host registers at 350 ps meet
       the 80 ps skew target, but their mean is 326 ps. The west group is
       56 ps early, which breaks the rule that port registers sit within
       30 ps of their mean arrival.
     - medium
     - The port registers form one clock group balanced within 30 ps of a
       common arrival.
     - clock report, sign-off clock check
   * - 8
     - Root, two repeaters, a tap branch, a clock gate and two levels to the
       northeast corner sum to about 355 ps at SS in RVT, and 373 ps with the
       5% late derate, over the 350 ps cap.
     - medium
     - Clock buffers, repeaters and gates are LVT, SLVT where needed, with
       130 ps for the trunk and 170 ps below a tap.
     - clock report at SS, SLVT share check
   * - 9
     - CNT does a read-modify-write per completion, which fills its port at
       one completion every two cycles. A configuration counter read waited
       until traffic stopped, or cost about 32 packet slots that the link
       does not recover.
     - medium
     - Configuration completions make no counter update, so each
       configuration packet frees the pair that its counter access uses. A
       four-entry queue holds displaced updates.
     - ``+test=config``
   * - 10
     - All requesters hit one line. The free cache runs dry, refills and
       appends fill LNK, and a wake read could wait some 450 cycles. With one
       waiter left, an append in the release cycle wrote the word that the
       wake reads, linking the new request behind an entry that had left the
       chain.
     - medium
     - LNK has a fixed priority (wake, append, refill and spill). A one-waiter
       chain empties in the slot registers, and an append in that cycle sets
       head and tail without an LNK write.
     - ``model/pipeline.m``, ``+test=hotline``
   * - 11
     - The fabric withholds completion credits and the completion FIFO fills.
       The next result's line can wait in WRL, but its original value had no
       store, so either the host lock was held as long as the fabric chose,
       or the completion was lost.
     - medium
     - The original value goes straight to the completion builder when there
       is room, and otherwise into the atomic's operand entry until room
       returns. The free list spreads consecutive entries over the four
       operand banks.
     - ``+test=backpressure``
   * - 12
     - A fake RAM has its read data at the bottom of its pin edge and its
       address and clock at the top. A south-row macro placed R0 or MY has its
       data pins at the closed end of the pin channel, which must then carry
       1,036 nets over 705 tracks.
     - medium
     - The south row is placed MX and R180, the north row R0 and MY.
     - ``scripts/check_floorplan.tcl``
       (macro orientation)

2. Second review
================

The fixes of the first review changed the architecture, so the revised plan
was reviewed again in the same way. The five faults below lie in the
mechanisms that those fixes added.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 36 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Line X has waiters A and B. B's append, which writes B into LNK at A,
       loses the LNK port to another slot's wake read and is held. In the
       next cycle X's owner releases, the wake reads A's pointer from the
       macro and gets the old value, so B drops out of the chain and its
       read is not issued.
     - high
     - The held LNK write is compared by address with each LNK read and
       forwarded. The pipeline model is sized to two slots and five requests,
       enough to reach this case.
     - ``+test=random`` (few lines), ``model/pipeline.m``,
       fault ``tests/faults/link_forward_missing.patch``
   * - 14
     - In one cycle slot 4's write is accepted and slot 9's read returns an
       error. Both slots release, but LNK serves one wake read per cycle, so
       one head waiter is not woken, or its slot is freed under it.
     - high
     - Each slot has a pending-release bit, and one release is carried out
       per cycle, write acceptances first. A pending slot is still held for
       conflict checks and appends.
     - ``+test=errors``, fault ``tests/faults/release_pair_lost.patch``
   * - 15
     - The completion FIFO is full. Tracker ID 72 saves its original value
       into OPQ1 in the cycle in which the response of tracker ID 100 reads
       its operand from OPQ1 at its fixed cycle. One access loses, so the ALU
       gets a wrong operand or the saved value is dropped.
     - high
     - Original-value writes go through the bank's write buffer behind the
       allocation writes. The buffer has two entries and forwards the
       youngest match, and ALU stage 2 or the allocation waits while it is
       full.
     - ``+test=backpressure``,
       fault ``tests/faults/save_dropped_on_read.patch``
   * - 16
     - The completion FIFO stays almost full. Each place that opens goes to
       the result coming straight from the ALU, so a saved completion waits
       for as long as new traffic keeps arriving.
     - medium
     - While any completion is saved, new results are saved too, and saved
       completions are served in the order they were saved.
     - ``+test=backpressure``, fault ``tests/faults/saved_overtaken.patch``
   * - 17
     - After a long back-pressure, saved completions and new results leave
       one per cycle, and each needs a two-cycle CNT read-modify-write. The
       four-entry counter queue fills after about eight cycles, and the next
       update has nowhere to go.
     - high
     - A counter-queue entry is reserved before a counted completion is
       accepted. Without one, results are saved as if the completion FIFO
       were full, and requests that would complete with UR wait at ingress.
     - ``+test=backpressure``, ``+test=config``,
       fault ``tests/faults/count_unreserved.patch``

3. Planted faults
=================

Each patch in ``tests/faults`` brings one case of the tables above back into
the RTL, written as a designer could have written it. Sign-off's faults
check applies each patch to a copy of the project and requires a run of the
bench to fail on it. One more patch plants a hazard of the plan that no
review listed. The conflict check must see a slot that was allocated in the
cycle before, or a same-line atomic right behind that slot's owner takes a
second slot for the line.

The table below gives the run that failed first on each patch in the faults
check of sign-off, with the patches of commit d3f7c0d.

.. list-table::
   :header-rows: 1
   :widths: 30 8 14 48

   * - Patch
     - No.
     - Run
     - First failure
   * - ``conflict_back_to_back.patch``
     - plan
     - hotline
     - A read of a line that is still locked, in the case of consecutive
       allocations
   * - ``error_keeps_slot.patch``
     - 1
     - hotline
     - No completion for B in directed case 6
   * - ``credit_in_reset.patch``
     - 3
     - reset
     - ``req_credit`` high in reset
   * - ``link_forward_missing.patch``
     - 13
     - hotline
     - A host write with wrong data in the wake and append race
   * - ``release_pair_lost.patch``
     - 14
     - hotline
     - No completion for E and F, the waiters on Y, in directed case 8
   * - ``save_dropped_on_read.patch``
     - 15
     - backpressure
     - A completion with a wrong original value
   * - ``saved_overtaken.patch``
     - 16
     - backpressure
     - A completion overtaken by 450 others, against the limit of 448
   * - ``count_unreserved.patch``
     - 17
     - counter_fill
     - The counter-queue assertion of ``amo_completion``

The counter queue overflows at the edge where the assertion fails, so the
run stops before a wrong ``COUNT`` can be read. In a build without
assertions the same run fails on its ``COUNT`` reads. The patch of finding 16
exceeds the overtaking limit by only two completions, so the bench catches it
with a small margin.

4. Review of the 1.1 ECO
========================

The plan of the 1.1 change (permission refusals complete with completer
abort, made as an ECO on the routed 1.0 database) was reviewed in the same
way before the change was made. The five faults below carry the numbers of
that review, 13 to 17, with the release in front. The last column names the
check or run that covers each on the ECO database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1-13
     - With 5% OCV the late and early clock-to-output of one output lie some
       60 ps apart in flat timing, so a single table per arc is optimistic
       on one side by 30 ps or more.
     - high
     - The models keep the layout tool's late and early clock-to-output tables at
       nominal delay, and the integration notes give the derate that the top
       applies (0.95 early, 1.05 late, cell delays only). The views' check
       reads each model that way against flat timing at SS, TT and FF, with
       one bar of 2 ps.
     - ``make views`` and ``views-check-bad`` on the ECO database
       (``doc/integration.rst``, section 8)
   * - 1.1-14
     - Row 3 needs a second bit of the window compare. Without a register
       it is lost at the edge, and the compare must run again in the decode
       cycle, on the path that was the block's worst.
     - medium
     - ``window_cover`` is loaded beside ``window_ok`` in every cycle, and is
       built from the 1.0 compare nets. Every net that took a new load is
       timed before and after the change.
     - sign-off slack on the ECO database, the ECO's
       ``7_eco_loads.txt``, the frozen check's added cells
   * - 1.1-15
     - The new register takes the decode stage's gated clock, so a refusal
       after an executed atomic reads a stale cover bit and completes with CA
       instead of UR.
     - medium
     - ``window_cover`` takes the clock net of ``window_ok``, which is free,
       and its scan chain is chosen by location alone.
     - sign-off's equiv check against the resynthesized netlist, and the
       back-to-back streams of the permission cases (``+test=config``)
   * - 1.1-16
     - Repair upsizes a 1.0 driver and legalization moves it, so the frozen
       placement check fails without an ``except``, and a goal taken from
       the changed nets alone is exceeded when the router reshapes
       neighbours.
     - medium
     - 1.0 cells are locked during legalization and held from resizing
       during repair, new buffers serve instead, and the goals are upper
       bounds from the ECO's own counts with about 15% margin, set before
       the sign-off run.
     - sign-off's frozen and goals checks on the ECO
   * - 1.1-17
     - No two enabled windows of the 1.0 bench overlap, so an RTL that gives
       CA when any covering window denies the kind passes every run.
     - medium
     - Faults for a denying overlap, a disabled covering window and row 3
       ahead of row 1, with directed cases for each.
     - sign-off's faults check on the ECO (``eco/README.rst``, section 2)

5. Review of the 1.1 GHz grade
==============================

The plan of the 1.1 GHz grade (*amo_proxy: Block Implementation Plan*,
section 11) was reviewed in the same way, against the requirements and the
documents of 1.0 and 1.1. Its budgets at 909 ps recomputed correctly. The five faults below carry the
numbers of that review, 18 to 22, with the release in front. The last column names the check
or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.2-18
     - The lock compares each bench file with the file at the same path. If
       ``tb/`` held the 1.1 bench text, the 1.0 sign-off would run the 1.1
       permission cases on the 1.0 RTL, which answers row 3 with UR, so
       ``+test=random`` (seeds 1 and 2) and ``+test=config`` would fail as
       they do under the planted fault ``row3_given_ur``. Also,
       ``make eco-sources`` would apply the ECO's bench patch to a bench
       that already contains it, and stop.
     - high
     - The lock keeps ``tb/amo_proxy_tb.sv``, ``tb/amo_ref.sv`` and
       ``tb/runs.txt`` at their 1.0 text and ``eco/tb.patch`` as it stands.
       The grade runs the bench that make writes from them.
     - the lock check of all three sign-off configurations, and the 1.0 and
       1.1 sign-offs in ``make signoff``
   * - 1.2-19
     - Synthesis, the layout scripts, the views and the 1.1 design all read
       ``sdc/amo_proxy_func.sdc`` with its 1000 ps clock. A period of 909 ps
       set there would lay out 1.0 again, which fails the release hashes,
       and would time 1.1 at 909 ps, some 62 ps short. An RTL change made in
       the 1.1 copy would no longer match the routed netlist of 1.1, and the
       planted faults, which name the files of that copy, would not reach a
       copy made for the grade.
     - high
     - The grade has a design file, functional constraints at 909 ps and a
       build folder apart from 1.0 and 1.1. It reads the 1.1 copy while no
       RTL change is made. A change would be a patch on a separate copy,
       with the faults made again for that copy.
     - ``make eco-base-check`` (1.0 release hashes) and the 1.1 sign-off in
       ``make signoff``, the faults check of the grade's sign-off
   * - 1.2-20
     - The plan allowed 7 cycles from read data to write request. A release
       through a slot's pending bit already holds a slot
       1 + 56 + 5 + 2 = 64 cycles at L = 56, which is 2 × ``LOCKS``. One
       more cycle, the easy fix for the ALU path from
       ``u_issue.alu_operand`` to ``u_alu.stage1_merged``, gives 65 / 32 =
       2.03 cycles per atomic.
     - medium
     - No cycle is added from allocation to the write, and a path in that
       pipeline is fixed within its cycles. An RTL change must show at most
       2.00 cycles per atomic in the workload and latency sweep before it
       is reviewed.
     - the bench goal on cycles per atomic in the grade's sign-off
       (``+test=workload``, ``+test=latency_sweep``)
   * - 1.2-21
     - The plan left the SLVT cap to sign-off, but the sign-off command
       counts no threshold flavour. In 1.0 the project's shares check judged
       it, with a bad case built on the 1.0 database. On the grade, where
       repair is expected to add SLVT, the shares check, clock report, scan
       flush and floorplan check would have had no bad case of their own.
     - medium
     - The shares check judges the cap on the grade's database (6.81% in
       run R19). SLVT is unlocked only in the clock stage's repair, and no
       stage stops that repair at the cap by itself, which stays a listed
       weakness. The bad cases of the project's checks are planted in the
       grade's database as well.
     - ``make grade-checks``, ``grade-checks-bad`` and
       ``grade-check-floorplan-bad`` on the grade's database
   * - 1.2-22
     - The outside port delays stay in absolute time because the host does
       not speed up with the block, yet the gain of 10% assumed a host read
       latency of 56 cycles. A host of 56 ns takes 62 cycles at 909 ps and
       holds a slot 1 + 62 + 5 + 1 = 69 cycles, so 32 slots give 2.16
       cycles per atomic, 0.51 G atomics per second against 0.50.
     - medium
     - The gain is stated against the host latency in time, 10% up to 57
       cycles (51.8 ns) and less beyond. The grade keeps ``LOCKS`` = 32 and
       the 1.1 RTL, and more slots for slower hosts are left to a separate
       design.
     - ``+test=workload`` and ``+test=latency_sweep`` at 909 ps, and the
       plan's section on the grade (*amo_proxy: Block Implementation Plan*,
       section 11.3)

Two points of low severity were also noted. CI already took more than its
aim of 20 minutes at 1.1 (about 29 minutes on commit 476d0b1 and 36 minutes
on commit 047b635), and the grade adds a synthesis and a placement to it, so
the plan sets the aim with the grade included. The 1.1 ECO left
``window_cover`` at +29.0 ps (run R15), so that path may need about 62 ps
rather than 40 ps at 909 ps, and the plan names it among the paths near the
limit.

6. Review of the grade's completion builder
===========================================

In releases 1.0, 1.1 and 1.2 a host write could leave far later than 7
cycles after its read response while read responses arrived in consecutive
cycles, with ``host_wr_ready`` high and completion credits held. Once any
completion was saved, every later result went through the two save
registers. With both waiting for the write buffer of one operand bank,
which the response path read in the same cycle, the ALU input was held and
the response behind it was deferred to RDL, which is read back only in a
cycle without a new response. The grade's completion builder (*amo_proxy:
Block Implementation Plan*, section 11.6) was written against that case and
then reviewed in the same way as the plans before it, by a reviewer who had
no part in it, against the plan, the interface specification and the patch.
The table gives the case that started the change and the review's findings,
numbered CB-1 to CB-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CB-1
     - The host holds every read while 300 atomics arrive on 16 lines, then
       answers each read 1 to 3 cycles after it was issued, with
       ``host_wr_ready`` high and at least 254 completion credits held.
       Eight rounds give 2,400 writes. On the 1.1 RTL at ``LOCKS`` = 32 the
       write of one atomic left 151 cycles after its response.
     - high
     - Counter-queue entries are reserved at allocation, owed tracker
       returns wait in a bit vector, and a result goes straight to the FIFO
       when nothing is saved or both save registers are taken. The ALU then
       waits only while the FIFO is full.
     - ``+test=response_stream``, played at the end of ``+test=hotline``
       (fails on the 1.1 RTL, passes on the grade's)
   * - CB-2
     - The FIFO is full with 13 completions saved. Credits return one every
       third cycle while 1,000 refused atomics arrive. The place that each
       credit opens counts as free in the cycle of its pop, so a refusal
       takes it in that cycle, and the oldest saved completion never finds
       the two free places that its read-back needs. It is overtaken by
       1,129 completions against the bench's limit of 448.
     - medium
     - While a saved completion waits, refusals and configuration
       completions leave the last two FIFO places to it.
     - the case at the end of ``+test=credit_trickle`` (fails without the
       rule, passes with it)
   * - CB-3
     - The counter queue never fills in any run. It peaked at 127 of its
       256 entries in a directed flood of the review and at 126 in the
       twelve runs (run R23), so a copy with the queue's room held high
       passes every run.
     - low
     - None in the RTL, since the reservation makes an overflow impossible
       by construction. The assertions that no allocation passes a full
       queue and that the queue never overflows stand in, and the case is
       listed as a weakness.
     - RTL assertions in ``amo_completion``; listed in the release notes
   * - CB-4
     - After a stretch without credits has filled the FIFO, a push can hold
       back the pop from the same bank in a cycle with credits held. A
       result that meets both save registers taken in that cycle holds the
       ALU, and the response behind it can wait in RDL for a cycle without
       a new response.
     - low
     - None. No run reaches it: in the twelve runs at 909 ps the ALU waited
       in 32 cycles, all in the backpressure run and all with no credit
       held (run R23).
     - the RTL assertion that the ALU waits only while the FIFO is full;
       listed in the release notes
