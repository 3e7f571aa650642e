========================================================
R23: The Grade's Write Bound Under Consecutive Responses
========================================================

This run lays out and signs off the 1.1 GHz grade with its own copy of the
sources, the 1.1 copy with ``grade/rtl.patch`` and ``grade/tb.patch``
(commit 1d704be). It is ``make grade-fix THREADS=8`` on a new machine with
an empty build folder, then ``make grade-signoff THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record``, which renewed the grade's rows of
``runs/signoff.csv``, and ``make grade-views``. ``make eco-signoff`` of run
R24 ran beside it.

1. Cause
========

A host write could leave long after its read response while responses came
in nearly every cycle. The bench case ``response_stream`` holds every read
while 300 atomics arrive on 16 lines, then answers each read 1 to 3 cycles
after it was issued, one a cycle, with ``host_wr_ready`` high and at least
254 completion credits held, eight times over. On the 1.1 copy at 909 ps:

.. code-block:: text

   response stream round 3: write for #958 kind 3 size 4 requester 188 tag 7 ... left 151 cycles after its read response of cycle 5423
   response stream round 3: write for #968 kind 1 size 2 requester 94 tag 9 ... left 142 cycles after its read response of cycle 5427
   response stream round 6: write for #1914 ... left 62 cycles after its read response of cycle 9881
   response stream round 7: write for #2258 ... left 30 cycles after its read response of cycle 11364
   response stream: worst response-to-write latency 151 cycles over 2400 writes, 0 excluded as contended

At the end of the hotline run, where the grade's bench plays it, the case
fails on the 1.1 copy with 10 late writes, the worst 152 cycles.

The counter port finishes one update every two cycles, so a stream of
results filled the 36-entry counter queue, and a burst of returns filled
the four-entry tracker-return queue while LNK served wake reads. Either
turned the next result into a saved one, and while any completion was saved
every later result went through the two save registers. When both waited
for the write buffer of one operand bank, which the response path read in
the same cycle, ``result_ready`` fell, the ALU input was held and the line
behind it was deferred to RDL. A deferred line is read back only in a cycle
without a new response, so its write waited until the host paused.

2. Fix
======

The completion builder of the grade (*amo_proxy: Block Implementation
Plan*, section 11.6) takes every result while the completion FIFO has room.
Counter-queue entries are reserved at allocation, one for each of the 256
tracker IDs, owed tracker returns wait in a 256-bit vector, and a result
goes straight to the FIFO when nothing is saved or when both save registers
are taken. A review of the patch then showed that a stream of refusals
could take every FIFO place that a credit opened while a saved completion
waited (design review, finding CB-2), so refusals and configuration
completions now leave the last two places to it, and credit_trickle ends
with that case. The case fails on the commit before the rule (a saved
completion overtaken by 1,129 others against the limit of 448) and passes
on 1d704be.

The table gives the bench at 909 ps, run by the simulator on the grade's
copy and on the 1.1 copy with the grade's bench patch.

=================================  ==============  ==================
Run                                1.1 copy        grade's copy
=================================  ==============  ==================
hotline, with response_stream      FAIL, worst     PASS, worst 4
                                   152 cycles      cycles
response_stream, seeds 1 to 10     seed 1: 151     4 cycles each
                                   cycles
other eleven runs                  PASS            PASS
workload, latency_sweep up to 57   2.00            2.00
=================================  ==============  ==================

A probe copy of the grade's RTL counted the cycles in which the ALU waited
on a result in the twelve runs: 32, all in the backpressure run and all
with no completion credit held. The counter queue peaked at 126 of its 256
entries (hotline), reservations reached 256 in hotline, backpressure and
credit_trickle, and up to 203 tracker IDs were owed at once.

3. Layout
=========

Synthesis gave 69,003 cells and 16,126 registers, against 57,951 and 13,431
for the 1.1 copy (run R18). The completion builder grew from 3,331 to 6,026
registers and from 1,796.4 to 3,335.5 um2. The flow's estimate met 909 ps
with 4 ps to spare, with the ALU operand into the first merge stage as the
latest path, as in R18.

.. code-block:: text

   route: at global route, setup WNS 13.4 ps, hold WNS 10.3 ps
   eco: before, setup WNS 28.3 ps, hold WNS 9.6 ps

The frozen outline now holds 62.00% of cells, taps and macros against the
project's bound of 60%, which tb/pending lists. Routing ended with no
violation and timing was met at every corner.

4. Sign-off
===========

The sign-off started at 21:28 (UTC) and ended at about 01:05 in SIGNOFF
PASS, 30 passed, with record not applicable because the run wrote the
grade's rows of ``runs/signoff.csv``. The port audit took 155 minutes. The
faults check, also run alone on the same database, caught 13 of 13 there as
well. The make target exited 2 on the own shares check's utilization.

.. code-block:: text

   pin-table-check: grade/pins.csv equals the pins of build/eco/pnr/7_eco.def
   scan flush: 16 chains, 1056 cycles, PASS
   reset check: 360 cycles from all-X, PASS
   clock report: PASS
   utilization     62.00 %  <= 60 %   FAIL    12558.3 um2 of cells and taps, 20779.9 um2 of macros, core 53774.8 um2
   shares: 1 items FAIL
   check_floorplan: all items passed
   scan-flush-bad: the cut chain failed, as it must
   reset-check-bad: the missing reset was found, as it must be
   clock-report-bad: the database without a tree failed, as it must
   shares-bad: the all-SLVT copy failed, as it must
   check_floorplan_bad_case: PASS, the check rejected tests/cases/floorplan_wrong_sides.tcl
   PASS  frozen       4 of 4 items passed, 238 s
   PASS  bench        15 of 15 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1773 s
   PASS  electrical   13 of 13 items passed, 1988 s
   PASS  slack        42 of 42 items passed, 1992 s
   PASS  drc          3 of 3 items passed, 3488 s
   PASS  mutants      2 of 2 items passed, 3880 s
   PASS  clocks       10 of 10 items passed, 11404 s
   PASS  sdc          20 of 20 items passed, 11405 s
   PASS  faults       13 of 13 items passed, 982 s
   SIGNOFF PASS amo_proxy_1100: 30 passed; not applicable: antenna, rebuilt, levels, record

The table sets the figures beside those of release 1.2 (runs R19 and R21).

==========================================  ======================  ======================
Figure                                      R23                     R19 and R21
==========================================  ======================  ======================
Setup, func at SS, TT, FF                   +33.1, +161.5, +231.6   +36.1, +162.4, +230.0
Hold, func at SS, TT, FF                    +24.4, +16.3, +9.5      +22.5, +15.6, +7.8
Setup, shift at SS, TT, FF                  +469.7, +482.9, +486.8  +468.1, +482.1, +486.5
Insertion at SS, flops and SRAM pins        231.7 to 307.4 ps       220.1 to 303.8 ps
Skew across flops at SS                     26.0 ps                 38.5 ps
Port registers from their mean              10.2 ps                 17.2 ps
SRAM clock pins early                       45.1 to 56.5 ps         45.3 to 53.5 ps
Hold buffers, SLVT cells                    4.98%, 7.00%            5.98%, 6.81%
Utilization (shares check)                  62.00%                  58.59%
IR drop, VDD and VSS (estimate)             1.03%, 1.09%            0.92%, 0.85%
Mutants, all and control                    28 of 30, 17 of 20      30 of 30, 19 of 20
Skew and port registers (sign-off)          27.4 ps, 11.2 ps        34.5 ps, 15.3 ps
Power at TT, workload (estimate)            89.5 mW, 52.6 of SRAMs  84.1 mW, 52.6 of SRAMs
==========================================  ======================  ======================

The mutants that survived are 18 (one bit of the owed vector never picked
by the find-first), 21 (a saved read matched against another bank's write
buffer), 95 (the counter queue's room held high, design review CB-3), 104
(an append held one cycle, survivor 105 of 1.1) and 107 (the free-list
spill enable inverted). A tracker capacity check, added to the response
stream after this run had started (commit cf1b228), kills 18 when it is
planted by hand. A saved read is granted only when its bank's write buffer
is empty, so 21 may be equivalent, which no proof has shown.

The SRAM power check, run on R23's power report after the command's power
check, found RQF0 counting 3.240 mW against its basis of 3.240 mW and
failed, because the figure of ``fakeram7_64x256`` (0.094 mW) had been
derived from R19's layout. The derivation on R23's power run gives
0.095 mW, which the configuration now holds, and the check then passes
with RQF0 at 3.241 mW, its bad case failing as it must. R23's own power
run used 0.094 mW.

5. Views
========

``make grade-views`` on this database first failed its check at TT: the
delivered functional SDC gave 158.7 ps of worst setup slack against 161.6 ps
for the flow's. The worst path at TT is an output path here, on which the
flow's reference pin earns the timer's clock reconvergence credit (12.5 ps
at ``req_credit``, 12.5 to 26.6 ps by port), and the delivered SDC must not
carry that credit, because at the top the neighbour's register does not
share the block's trunk. With the credit switched off in the flow's session
the flow's SDC gives 158.7 ps too. A first change folded the credit into the
delivered delays (b2e1933) and was reverted (2892ae8), since it made the
delivered SDC optimistic for the top. The check now times both files
without the credit and compares every port group (903cf23). It then passed
at SS, TT and FF with 151 items, the models' most optimistic arc was +0.7 ps
(``host_wr_data[301]``, clock to output, late, at SS), and the five bad
copies failed as they must.
