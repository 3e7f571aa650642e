==============================================
R03: Write Latency Under a Bank Burst
==============================================

The bench run ``+test=bank_burst`` fills every lock slot with held reads and
then answers one read per cycle, four tracker entries apart, so that the
responses fall in one operand bank. With credits to spare and
``host_wr_ready`` high, a write must leave within 7 cycles of its response.
It failed:

::

   BENCH FAIL cycle 459: no write for #32 kind 1 size 3 requester 119 tag 0
   address 0000000101400670 8 cycles after its read response

The write was taken 22 cycles after its response. Two limits on the
completion side held the ALU. A returning tracker ID was refused whenever its
bank's free-ID cache held more than two entries, and the four-entry counter
queue was fully reserved while completions arrived every cycle against one
counter update every two cycles. A refused completion is saved into its
operand bank, and the response path read that bank in every cycle of the
burst, so the write buffer could not drain and both save registers filled.

Tracker returns now pass through a four-entry queue that waits only while
the cache is full and LNK is busy, and the counter queue holds ``LOCKS`` + 4
updates. The host write no longer waits for completion bookkeeping in this
case.

=========================================  ==============  ==============
Figure                                     Before          After
=========================================  ==============  ==============
bank_burst, worst response to write        22 cycles       4 cycles
workload, cycles per atomic                2.00            2.00
cells (synthesis)                          57,183          57,468
registers                                  13,087          13,429
synthesis estimate slack                   +41 ps          +32 ps
sign-off coverage, lines and branches      100%            100%
mutants caught, general and control        30/30, 19/20    28/30, 18/20
=========================================  ==============  ==============

Open after this run: a chain-heavy pattern (32 lines with six atomics each)
still takes the saved path, without ALU holds in the scratch runs, and a
hold is not ruled out if those responses also cluster in one bank. The
survivor in the counter-queue room check needs a bench case that fills the
queue.
