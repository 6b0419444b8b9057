Palembang-TRF interface
=======================

The block ``trf`` has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port below is sampled or driven on the rising edge of ``clk``.
A transfer on a valid/ready channel happens at a rising edge where both are high.
Once the block raises a valid on a valid/ready channel, it holds the valid and
the payload unchanged until the transfer, except when its internal reset starts.
The A and B channels of the array port have no ready and carry one row per
cycle of valid.

Parameters
----------

================= ======= =====================================================
Parameter         Default Meaning
================= ======= =====================================================
``LANES``         16      FP32 adders in the accumulate lanes (4, 8 or 16)
``ARRAY_LATENCY`` 8       Cycles from an A row on the array port to its sum (built and verified at 8)
================= ======= =====================================================

Ports
-----

=================== ===== ===== ======================================================
Port                Dir   Width Meaning
=================== ===== ===== ======================================================
``clk``             in    1     Clock, 1.4 GHz in functional mode
``rst_n``           in    1     Reset, active low, synchronous
``op_valid``        in    1     Op offered
``op_ready``        out   1     Op accepted when ``op_valid`` is also high
``op_data``         in    128   Op, fields below
``op_idle``         out   1     No op held and none in progress
``cache_req_valid`` out   1     Line request offered
``cache_req_ready`` in    1     Line request accepted
``cache_req_addr``  out   64    Byte address of the line, bits [5:0] zero
``cache_rsp_valid`` in    1     One line returned, in request order
``cache_rsp_data``  in    512   The line, byte j in bits [8j+7:8j]
``cache_st_valid``  out   1     Store row offered
``cache_st_ready``  in    1     Store row accepted
``cache_st_addr``   out   64    Byte address of the row's byte 0
``cache_st_data``   out   512   The row, byte j in bits [8j+7:8j]
``cache_st_mask``   out   64    Bit j set: byte j is written
``array_a_valid``   out   1     A row on the port
``array_a_buf``     out   1     B buffer that this A row uses
``array_a_data``    out   512   A row, byte j in bits [8j+7:8j]
``array_b_valid``   out   1     B row on the port
``array_b_buf``     out   1     B buffer that this row loads
``array_b_row``     out   4     Row of that buffer
``array_b_data``    out   512   B row
``array_sum_data``  in    512   16 FP32 partial sums, column i in bits [32i+31:32i]
``scan_en``         in    1     Scan shift enable, 0 in functional mode
``scan_in``         in    16    Scan chain inputs
``scan_out``        out   16    Scan chain outputs
=================== ===== ===== ======================================================

The RTL ties ``scan_out`` low and leaves ``scan_in`` unread; the chains are
stitched in the layout. ``scan_en`` also enables every clock gate.

Ops
---

An op is one 128-bit word. Bits [3:0] are the opcode. Bits that a format does
not name are ignored.

====== ======= =====================================================================
Code   Op      Fields
====== ======= =====================================================================
0x1    CFG     Tile t (0 to 7): rows at [32+12t+4:32+12t], ``colsb`` at [32+12t+11:32+12t+5]
0x2    LOAD    Tile T [6:4], stride [63:32] (signed), base [127:64]
0x3    STORE   Tile T [6:4], stride [63:32] (signed), base [127:64]
0x4    ZERO    Tile T [6:4]
0x5    MMA     C [6:4], A [10:8], B [14:12]
0x6    ZEROALL None (from release 1.3.1)
====== ======= =====================================================================

Every other opcode is unknown. An unknown op is accepted and has no effect.
Before release 1.3.1, 0x6 was unknown.

Shapes and zero tiles
~~~~~~~~~~~~~~~~~~~~~

Each tile T has ``rows(T)`` (1 to 16) and ``colsb(T)`` (1 to 64 bytes). After
reset every tile is 16 rows by 64 bytes and zero.

- A ``CFG`` with every field in range sets all eight shapes and marks every tile
  zero. A ``CFG`` with any field out of range (rows 0 or above 16, ``colsb`` 0 or
  above 64) has no effect.
- ``ZERO T`` marks T zero.
- ``ZEROALL`` marks all eight tiles zero and leaves their shapes as they are.
  Like ``ZERO`` it takes effect in op order: ops before it see the tiles as
  before, ops after it see zero tiles. It does not wait for earlier ops to
  finish. One ``ZEROALL`` does what eight ``ZERO`` ops do.
- A read of tile T returns byte j of row r as stored when T is not zero,
  r < ``rows(T)`` and j < ``colsb(T)``, and zero otherwise.

The shapes that an op uses are those in force when it leaves the op queue, so a
``CFG`` affects only the ops after it.

LOAD
~~~~

``LOAD T, base, stride`` writes row r of T (r < ``rows(T)``) with the
``colsb(T)`` bytes at ``base + r*stride``. Bytes at or beyond ``colsb(T)`` are
left as they were and read as zero. The address sum wraps at 2^64.

For each row, in row order, the block requests the line that holds the row's
first byte, then the next line if the row crosses a line boundary, that is when
``(addr mod 64) + colsb(T) > 64``. Rows that share a line are requested again.
A stride of zero or a negative stride is allowed.

STORE
~~~~~

``STORE T, base, stride`` sends one store row for each r < ``rows(T)``, in row
order: ``cache_st_addr = base + r*stride``, ``cache_st_data`` the row as read
(zero bytes at and beyond ``colsb(T)``), and ``cache_st_mask`` bits 0 to
``colsb(T)-1`` set. The data are not aligned to the address. A zero tile sends
zero rows with the same mask.

MMA
~~~

``MMA C, A, B`` requires ``rows(A) = rows(C)``. An ``MMA`` that breaks this is a
shape mismatch: it is accepted and has no effect. Otherwise:

1. B phase. Rows 0 to 15 of B, read as above, are sent on the B channel into one
   of the two B buffers of the array, unless that buffer already holds this B
   (see below).
2. A phase. For r = 0 to ``rows(C)-1``, row r of A is sent on the A channel,
   naming the buffer that holds B.
3. For each A row, the array returns 16 FP32 partial sums. The block adds sum i
   to word i of row r of C (bytes 4i to 4i+3, read as above) and writes the
   result to bytes 0 to ``colsb(C)-1`` of row r.

A, B and C may name the same tile. The reads of A and B in one ``MMA`` see the
tiles as they were before that ``MMA``.

FP32 add
~~~~~~~~

The add is IEEE 754 binary32 with these changes:

- Round to nearest, ties to even.
- A denormal input is taken as zero of its sign. A result below the smallest
  normal magnitude is zero of the sign that the exact result has.
- An exact zero sum of operands of opposite sign is +0. (-0) + (-0) is -0.
- Every NaN result is 0x7FC00000: any NaN input, and (+inf) + (-inf).
- Overflow gives infinity of the result's sign.
- No flags.

Op port
-------

An op transfers when ``op_valid`` and ``op_ready`` are high. Ops take effect in
the order accepted, as described above, whatever their internal overlap.

``op_idle`` is high when the block holds no op and every accepted op is complete:
all of its line requests and store rows have been accepted, all of its load rows
and C rows written. It is low during the internal reset.

Cache port
----------

Load requests
~~~~~~~~~~~~~

The block presents one line request per transfer. The cache returns each line
on ``cache_rsp_valid``, in the order of the requests, any number of cycles after
the request is accepted (one or more). There is no back-pressure on responses.
A response that arrives while no request is outstanding is dropped.

Store rows
~~~~~~~~~~

The block presents one row per transfer on the store channel.

Order
~~~~~

The cache serves requests and store rows as one stream, in the order that it
accepts them. The block presents no line request of a ``LOAD`` while a
``STORE`` accepted before it still has rows not accepted, and no store row of a
``STORE`` while a ``LOAD`` accepted before it still has requests not accepted.
Loads and stores therefore see memory in program order. Between two loads, or
two stores, the order is program order.

Array port
----------

``array_b_valid`` loads row ``array_b_row`` of buffer ``array_b_buf`` with
``array_b_data``. ``array_a_valid`` sends an A row that uses buffer
``array_a_buf``. If ``array_a_valid`` is high in cycle t, the array drives the
row's 16 sums on ``array_sum_data`` in cycle t + ``ARRAY_LATENCY``; the block
samples them at the end of that cycle. The A and B channels have no ready.

The block keeps these rules, and the array may rely on them:

- A B phase sends rows 0 to 15 of one buffer in order. B phases do not
  overlap: all 16 rows of one are sent before row 0 of the next.
- An A row names a buffer only after all 16 rows of that buffer's latest B phase
  have been sent.
- A B row is sent to a buffer only after the sum of every A row that named the
  buffer before has been returned: at the earliest in the cycle after the last
  such sum is on ``array_sum_data``.
- An A row and a B row may be sent in the same cycle, to different buffers.

B buffer reuse
~~~~~~~~~~~~~~

The block records which tile contents each buffer holds. An ``MMA`` skips its B
phase when a buffer holds exactly the contents of its B: same physical tile, not
written since. Any write to that tile (a load, or an ``MMA`` write-back into it)
and the freeing of the tile make the record stale. A zero B is never recorded.

Throughput
~~~~~~~~~~

With the B phase skipped, A in one group and C in the other, a pass sends one A
row every 16/``LANES`` cycles. Consecutive passes that skip their B phase
follow with no gap when their operands are ready, except that A row r of a
pass goes out at least 16/``LANES`` + 6 cycles after A row r of the pass
before. Passes therefore start max(rows x 16/``LANES``, 16/``LANES`` + 6)
cycles apart, and passes of fewer than 7 rows at 16 lanes (4 at 8 lanes, 3 at
4 lanes) leave gaps even when their operands are ready. A B phase reads its
16 rows in read slots that the passes leave free, and at 16 lanes a full-rate
pass leaves none. A ``LOAD`` into a tile of the group that A is read from runs
under a pass. A pass does not start while a ``LOAD`` into the group that its C
is written to has rows still to write, even a ``LOAD`` that came after the
``MMA``, so such a ``LOAD`` holds back the pass's first A row until its last
row is written.

A C that lies in A's group is moved to a free tile of the other group by its
next ``MMA``, also while earlier passes on that C are still in flight. The
moving pass reads A and the old C from one group, so it runs at half rate: its
16 A rows go out within 2 x 15 x 16/``LANES`` cycles from the first to the
last (30, 60 and 120 cycles at 16, 8 and 4 lanes), and a moving pass of R rows,
R below 16, within 2 x R x 16/``LANES`` cycles. Its C reads take the port from
its own later A rows, so the rows come in bursts. At 16 lanes it sends 11
rows back to back, none while their C reads take the port, and then the last
5. At 4 lanes it sends rows 4 cycles apart, about three at a time, with gaps
of 15 cycles. Its first A row waits until no C read of an earlier pass is
still due on the read port of its A group, which can be up to
``ARRAY_LATENCY`` + 3 + 16/``LANES`` cycles after the last A row of the pass
before. Its last A row waits while more than 10 - 2 x 16/``LANES`` of its own C
reads are still due on that port. The pass after it may meet the moving
pass's last C reads, so one of its A rows, or with few rows one of the next
pass's, can come up to 10 cycles after the one before. Apart from that row,
the later passes on that C run at full rate.

When the other group has no free tile, C stays in A's group and the pass runs
in place in the same way and within the same bound, also right after another
such pass. The next ``MMA`` on that C tries the move again.

SRAM accesses
-------------

The 16 SRAMs lie inside the block, so their accesses do not show at its ports.
Every read masks the bytes at and beyond ``colsb(T)`` and the rows at and
beyond ``rows(T)``, and a ``CFG`` marks every tile zero. The old bytes beyond a
row's width therefore never reach a port, even after a ``CFG`` widens the row.
The accesses are fixed here because a test can see them only at the SRAM pins,
and because an access that no port shows still costs SRAM power.

- A write of row r of tile T enables only bytes below ``colsb(T)``, and the
  SRAM keeps the bytes at and beyond ``colsb(T)``. A load row enables bytes 0
  to ``colsb(T)-1``, and the write-backs of a C row enable each of those bytes
  once. An SRAM in which a write enables no byte is not written.
- A row is read only when an op reads it from a tile that is not zero and
  r < ``rows(T)``. A row read enables all eight SRAMs of the group, and an A
  row, a B row and a store row are each read once.
- A zero tile is never read. A ``STORE`` of a zero tile, the rows of a zero A
  or B and the C rows of an ``MMA`` on a zero C take no SRAM read.
- While ``op_idle`` is high, no SRAM is read or written.

Reset
-----

``rst_n`` is registered at its pin and passes through a pipelined reset tree.
The internal reset follows ``rst_n`` by three cycles: it is active in cycle t+3
for every cycle t at whose end ``rst_n`` is sampled low. ``rst_n`` must be held
low for at least four cycles.

While the internal reset is active, ``op_ready``, ``op_idle``,
``cache_req_valid``, ``cache_st_valid``, ``array_a_valid`` and
``array_b_valid`` are low, and no transfer happens on any channel. The reset:

- empties the op queue and drops every op in progress;
- sets every shape to 16 rows by 64 bytes and marks every tile zero;
- frees every physical tile and clears both B buffer records;
- drops every outstanding line request, so responses that arrive later are
  dropped.

The SRAM contents and datapath registers are not reset; no read shows them.
The cache and the array are reset with the block: the cache forgets its
outstanding requests, and the array its B buffers.

The first op may be offered in the cycle after ``rst_n`` rises. It is accepted
once ``op_ready`` rises.
