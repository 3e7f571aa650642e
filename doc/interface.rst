================================================
amo_proxy: Interface and Register Specification
================================================

The remote atomics proxy takes PCIe-style AtomicOps from the switch fabric,
locks the target cache line at the local host, computes the new value and
writes the line back, and returns the original value to the requester. This
document specifies what is seen at the block's ports and registers. A
testbench that follows it can check every transfer.

1. Ports
========

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``. The
table gives each port, its direction, the die edge where it is placed and its
budget outside the block.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - southwest corner
     - clock, 1.0 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - southwest corner
     - edge port reset, active low, asynchronous assertion
   * - ``req_valid``
     - in
     - 1
     - west
     - request flit valid
   * - ``req_data``
     - in
     - 256
     - west
     - request flit
   * - ``req_credit``
     - out
     - 1
     - west
     - one-cycle pulse, returns one request packet credit
   * - ``cpl_valid``
     - out
     - 1
     - west
     - completion flit valid
   * - ``cpl_data``
     - out
     - 256
     - west
     - completion flit
   * - ``cpl_credit``
     - in
     - 1
     - west
     - one-cycle pulse, grants one completion credit
   * - ``host_rd_valid``
     - out
     - 1
     - east
     - locked read request valid
   * - ``host_rd_ready``
     - in
     - 1
     - east
     - locked read request ready
   * - ``host_rd_addr``
     - out
     - 42
     - east
     - line address (byte address bits 47:6)
   * - ``host_rd_tag``
     - out
     - 6
     - east
     - lock slot of the read
   * - ``host_rsp_valid``
     - in
     - 1
     - east
     - read response valid
   * - ``host_rsp_ready``
     - out
     - 1
     - east
     - read response ready
   * - ``host_rsp_data``
     - in
     - 512
     - east
     - the 64-byte line, byte k at bits 8k+7:8k
   * - ``host_rsp_tag``
     - in
     - 6
     - east
     - lock slot of the read that this response answers
   * - ``host_rsp_error``
     - in
     - 1
     - east
     - the read failed, the line is not locked
   * - ``host_wr_valid``
     - out
     - 1
     - east
     - unlocking write valid
   * - ``host_wr_ready``
     - in
     - 1
     - east
     - unlocking write ready
   * - ``host_wr_addr``
     - out
     - 42
     - east
     - line address
   * - ``host_wr_data``
     - out
     - 512
     - east
     - the line
   * - ``host_wr_be``
     - out
     - 64
     - east
     - byte enables, bit k for byte k
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in function
   * - ``scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - scan chain outputs

The parameter ``LOCKS`` sets the number of lock slots, that is the number of
locked sequences in flight. It lies in 24 to 48, and the block is built with
32 unless the register ``ID`` says otherwise.

2. Request link
===============

2.1 Flits and credits
---------------------

A flit is transferred in every cycle in which ``req_valid`` is high. Every
packet is two flits, a header and a payload. A packet arrives with its header
flit. The first flit after reset is a header, and headers and payloads then
alternate. The payload may follow its
header in any later cycle, and the fabric normally sends the two back to
back.

The fabric sends a packet only against a credit that it holds. It holds none
after reset. Once its initialization sweep has ended, the block returns 64
credits as 64 pulses of ``req_credit`` in consecutive cycles. After that it
pulses ``req_credit`` once for each packet that leaves its request FIFO.
``req_credit`` is never high while the block is in reset or in the sweep.

2.2 Header flit
---------------

The header flit carries the fields below. Reserved bits are sent as zero and
ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 3:0
     - kind
     - 1 FetchAdd, 2 Swap, 3 CompareSwap, 4 ConfigRead, 5 ConfigWrite; other
       codes are reserved
   * - 7:4
     - size
     - log2 of the operand size in bytes: 2 (4 bytes), 3 (8), 4 (16)
   * - 15:8
     - requester
     - requester ID
   * - 25:16
     - tag
     - request tag
   * - 63:26
     - reserved
     -
   * - 127:64
     - address
     - byte address of the operand
   * - 255:128
     - reserved
     -

The size and address fields are ignored for configuration packets, which
are not window-checked.

2.3 Payload flit
----------------

The payload's layout depends on the kind. An operand of N bytes occupies the
low 8N bits of its field, and the other bits are ignored. Operand byte i lies
in bits 8i+7:8i of its field.

.. list-table::
   :header-rows: 1

   * - Kind
     - Bits 127:0
     - Bits 255:128
   * - FetchAdd
     - addend
     - ignored
   * - Swap
     - swap value
     - ignored
   * - CompareSwap
     - compare value
     - swap value
   * - ConfigRead
     - register address in bits 15:0, other bits ignored
     - ignored
   * - ConfigWrite
     - register address in bits 15:0, data in bits 127:64, other bits ignored
     - ignored

3. Completion link
==================

The block sends one completion flit for every request packet, configuration
packets included. A completion is sent in a cycle with ``cpl_valid`` high and
only against a completion credit. The block's credit count is zero after
reset, and it counts every ``cpl_credit`` pulse from the first cycle after its
synchronized reset has released, the sweep included. The fabric may pulse
``cpl_credit`` from the fourth rising edge after ``rst_n`` rises, and grants at
most 255 credits beyond the completions that it has received.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 7:0
     - requester
     - copied from the request
   * - 17:8
     - tag
     - copied from the request
   * - 19:18
     - status
     - 0 successful (SC), 1 unsupported request (UR), 2 completer abort (CA)
   * - 127:20
     - reserved
     - zero
   * - 255:128
     - data
     - see below

An atomic with status SC returns the original value of its operand,
zero-extended from 8N bits. A ConfigRead with status SC returns the register
in bits 191:128. Every other completion carries zero data.

An atomic completes with CA when its read response reports an error (section
4.2) or when windows hold its address but none permits its kind (section 4.1,
row 3). Both are counted in bits 31:16 of ``COUNT``, as UR is (section 6).

Completions may leave in any order. The requester and tag identify them. No
latency bound is given for completions. A completion can wait while host read
responses arrive in consecutive cycles.

4. Atomic operations
====================

4.1 Decoding
------------

A request is decoded in arrival order. A window holds an address when it is
enabled and ``WIN_BASE`` ≤ address bits 47:0 ≤ ``WIN_LIMIT``. An atomic takes
the outcome of the first row below whose condition holds.

.. list-table::
   :header-rows: 1

   * - Row
     - Condition
     - Outcome
   * - 1
     - The kind is reserved, FetchAdd or Swap has a size other than 4 or 8
       bytes, CompareSwap has a size other than 4, 8 or 16 bytes, the
       address is not a multiple of the size, or address bits 63:48 are not
       all zero
     - UR
   * - 2
     - A window that holds the address permits the kind
     - executed (section 4.2)
   * - 3
     - One or more windows hold the address, and none of them permits the
       kind
     - CA
   * - 4
     - No window holds the address
     - UR

An atomic refused under row 1, 3 or 4 takes no lock slot and makes no host
access. It completes once, with zero data, and is counted in bits 31:16 of
``COUNT`` of its requester. Refusals with CA and with UR differ only in their
status.

Windows may overlap. Where several windows hold the address, one that
permits the kind is enough, whatever the others permit. A disabled window
holds no address, whatever its other fields. A window whose ``WIN_LIMIT``
lies below its ``WIN_BASE`` holds no address.

In the example below, window 1 is enabled from 0x1000 to 0x1FFF with FetchAdd
permitted and window 2 from 0x1800 to 0x27FF with Swap permitted. Window 3
permits every kind from 0x4000 to 0x4FFF but is disabled. Window 4 is enabled
and permits every kind, with ``WIN_BASE`` 0x6000 and ``WIN_LIMIT`` 0x5000. No
other window is enabled.

.. list-table::
   :header-rows: 1

   * - Atomic, 8 bytes
     - Row
     - Outcome
   * - FetchAdd or Swap at 0x1800
     - 2
     - executed
   * - CompareSwap at 0x1800, FetchAdd at 0x2000
     - 3
     - CA
   * - FetchAdd at 0x2004
     - 1
     - UR
   * - any kind at 0x3000, 0x4000 or 0x5800
     - 4
     - UR

The order changed in release 1.1, which added row 3. In release 1.0 every
atomic that no window permitted, whether a window held its address or not,
completed with UR.

4.2 Execution
-------------

The line address is address bits 47:6 and the offset is address bits 5:0. The
operand occupies bytes offset to offset + N - 1 of the line. Operand byte i is
line byte offset + i. Operands, new values and original values are
little-endian. For each decoded
atomic the block issues one locked read of the line on the host read channel,
takes the read response with the same tag, computes the new value and issues
one write of the line. The write carries the line as read, with the new value
in place of the operand bytes.

.. list-table::
   :header-rows: 1

   * - Kind
     - New value
     - ``host_wr_be``
   * - FetchAdd
     - original + addend, modulo 2 to the power 8N
     - the operand bytes
   * - Swap
     - swap value
     - the operand bytes
   * - CompareSwap, original equal to compare
     - swap value
     - the operand bytes
   * - CompareSwap, original not equal
     - original
     - all zero

A write with all enables zero only releases the lock. The completion returns
the original value with status SC.

A read response with ``host_rsp_error`` high ends the atomic. It completes
with status CA and no write is issued for it. The host has not locked the
line.

4.3 Host interface
------------------

Each host channel transfers in a cycle in which valid and ready are both high.
Once high, ``host_rd_valid`` and ``host_wr_valid`` stay high, with their
address, tag, data and enables unchanged, until the transfer or a reset.
``host_rd_tag`` is the lock slot, from 0 to ``LOCKS`` - 1, and the host answers
every read with exactly one response carrying that tag. ``host_rsp_tag`` is
always the tag of a read that is outstanding. Responses may come in
any order and after any latency. A slot has at most one read outstanding, and
the host holds the line locked for this port from the read until the write
to the same line is accepted. The block never issues a read to a line that it
holds locked, and it issues a write only for a line that it holds locked.
``host_rsp_ready`` is high from the 261st rising edge after ``rst_n`` rises
until the next reset.

Without contention, a write leaves the block at most 7 cycles after the read
response that it depends on was accepted. Contention means ``host_wr_ready``
low, or the block holding no completion credit, in any cycle from the read
response until the write, or a write still waiting from such a cycle.

4.4 Throughput
--------------

With distinct lines and the ports never stalling, the block sustains one
atomic every two cycles at a host read latency of up to 56 cycles. Atomics to
one line serialize at one per host round trip, without contention one read
every L + 7 cycles, where L is the host read latency. Configuration packets
can take longer than two cycles each, and no rate is given for them.

5. Where requests meet
======================

The table gives the outcome wherever requests can meet on one address or
resource. "Free" means that either order is correct and the testbench must
accept both.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Atomics to one line
     - Executed one at a time in arrival order. Each sees the value written
       by the one before, and its read is issued only after that write was
       accepted, or after that read ended with an error.
   * - Atomics to different lines
     - Order free. Their host reads, writes and completions may interleave.
   * - Release and a same-line allocation in one cycle
     - The new atomic waits for the release and then owns the line. Its read
       follows the released write.
   * - Host read error on a line with waiters
     - The failed atomic completes with CA. The next waiter issues its own
       locked read.
   * - Write acceptance and error response for different slots in one cycle
     - Both slots are released. The order of the two wakes is free.
   * - ConfigWrite to a window or to ``LOCK_LIMIT`` against atomics in flight
     - Takes effect for every request that arrives after the ConfigWrite and
       for none that arrived before it.
   * - Atomic completion against a ``COUNT`` read of the same requester
     - The value includes every atomic completion of that requester that was
       sent before the ConfigRead's header arrived, and only atomics of that
       requester that arrived before the ConfigRead's completion was sent.
   * - Atomic completion against a ``COUNT`` clear of the same requester
     - The same bounds, with the counts after the clear starting from zero.
   * - Completions against one another
     - Order free.

6. Registers
============

Configuration packets reach the registers below. A register address is a byte
address and a multiple of 8. A ConfigRead or ConfigWrite to any other address,
a ConfigWrite to a read-only register, and a ConfigWrite to ``LOCK_LIMIT``
whose data bits 5:0 lie outside 1 to ``LOCKS`` complete with UR and change
nothing. Unused bits are
ignored on write and read as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - read
     - ``LOCKS``
     - 7:0 ``LOCKS``
   * - 0x0008
     - ``LOCK_LIMIT``
     - read, write
     - ``LOCKS``
     - 5:0 most lock slots in use
   * - 0x0100 + 0x20 w
     - ``WIN_BASE(w)``, w = 0 to 7
     - read, write
     - 0
     - 47:0 lowest address of window w
   * - 0x0108 + 0x20 w
     - ``WIN_LIMIT(w)``
     - read, write
     - 0
     - 47:0 highest address of window w
   * - 0x0110 + 0x20 w
     - ``WIN_CTRL(w)``
     - read, write
     - 0
     - 0 enable, 1 FetchAdd permitted, 2 Swap permitted, 3 CompareSwap
       permitted
   * - 0x1000 + 8 r
     - ``COUNT(r)``, r = 0 to 255
     - read, write clears
     - 0
     - 15:0 completions of requester r with status SC, 31:16 those with UR
       or CA, each modulo 65,536

A lowered ``LOCK_LIMIT`` takes no slot away: slots in use above the limit are
released as usual, and no new allocation happens while the slots in use reach
the limit. A waiter takes over its line's slot at the release whatever the
limit, which holds back only an atomic to a line that holds no slot. Every packet that is not a configuration packet is counted in
``COUNT`` of its requester, a reserved kind included. An atomic refused at
decoding is counted in bits 31:16, with CA under row 3 of section 4.1 as with
UR. Configuration packets make no counter update. A completion is counted once
it enters the block's completion FIFO.

7. Reset
========

``rst_n`` is the edge port's reset. It resets the fabric link end and the host
port controller together with the block, and they drop their credits, the
locks that they hold for this port and their pending responses. A reset of
the block alone is not supported: requests in flight are lost without a
completion, lines can stay locked at the host, and credits go out of step.

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer. From the first rising edge at which ``rst_n`` is low, and until
the block has released, ``req_credit``, ``cpl_valid``, ``host_rd_valid``,
``host_wr_valid`` and ``host_rsp_ready`` are low, so no transfer completes.
The synchronizer releases the block at the second rising edge after
``rst_n`` rises. After release the block runs a 256-cycle initialization
sweep, which builds its free list and clears the counters, and then returns
its 64 request credits. ``host_rsp_ready`` rises, and the 64 request credits
begin, at the 261st rising edge after ``rst_n`` rises. Completion credits are
counted from the first cycle after release.
The registers take their reset values.

The first request may be sent in the cycle after the first ``req_credit``
pulse.

8. Scan
=======

``scan_en`` high selects scan shift, at up to 100 MHz. Every flip-flop except
the two reset synchronizer stages lies on one of 16 chains from ``scan_in[i]``
to ``scan_out[i]``. Chain order and length are given by the layout. With
``scan_en`` low, ``scan_out`` carries no function and the inputs ``scan_in``
are ignored.
