Palembang-TRF specification
===========================

Palembang-TRF is the tile register file and tile load unit of one core's
matrix extension. It sits between the core's data cache, on its north edge,
and the matrix array, on its south edge, and takes decoded tile ops from the
issue logic on its west edge. It is hardened as one flat ASAP7 macro, ``trf``,
timed at 1.4 GHz (0.714 ns) at the SS corner (0.63 V, 100 C). A second
speed grade of the same RTL and footprint, ``trf-1500``, is timed at 1.5 GHz
(0.666 ns), and section Speed grade trf-1500 gives what differs.

The ports, the op fields and the behaviour seen from outside are given in the
interface specification. These notes say how the block keeps that behaviour,
and give its pipelines, floorplan and clocking with the sizes behind them.
Figures marked *estimate* come from the cell estimate or from the abstract
Liberty model of the SRAM, which has one typical corner and flat tables. They
are replaced by measured figures as runs come in.

Tiles and storage
-----------------

Eight architectural tiles (T0 to T7) of up to 16 rows by 64 bytes are renamed
onto 16 physical tiles (P0 to P15). Group 0 holds P0 to P7 and group 1 holds
P8 to P15. A group is eight ``fakeregfile_128x64`` SRAMs side by side, each
behind the wrapper ``trf_sram``. SRAM k of a group holds bytes 8k to 8k+7 of
every row, so a group reads one 512-bit row and writes one 512-bit row per
cycle, and eight tiles of 16 rows fill its 128 words exactly.

========================= ==================================================
Item                      Value
========================= ==================================================
Group of physical tile P  P[3]
SRAM address [6:4]        P[2:0], the tile within its group
SRAM address [3:0]        Row
SRAM k of a group         Bytes 8k to 8k+7 of the row, byte mask bits 8k to 8k+7
Write mask                Byte mask, spread by the wrapper to the macro's bit mask
========================= ==================================================

The block never reads an SRAM word in the cycle in which it writes that word.
The spacing rules below keep this, so the design does not depend on what the
abstract macro returns in that case.

Units
-----

============ ================================= ============================================================
Unit         Module                            Work
============ ================================= ============================================================
Op queue     ``trf_op_queue``                  Op port register, 4-entry FIFO, decode, shape table
Rename       ``trf_rename``                    Map table, free list, reader and writer counts, group choice
Sequencer    ``trf_sequencer``                 B phases, A reads, C read and write-back slots, store reads
Load unit    ``trf_load``, ``trf_rotator``     Line requests, response register, line merge, byte rotate
Store path   ``trf_store``                     Row reads on credits, row buffer, store port register
Groups       ``trf_group``, ``trf_sram``       Eight SRAMs each, write mux and register, read data register
Lanes        ``trf_lane``, ``trf_fp32_add``    C row plus partial sums, pipelined FP32 add
Array port   ``trf_array_port``                A and B port registers, partial-sum port register
Clock gate   ``trf_clock_gate``                ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``
============ ================================= ============================================================

The op queue, rename unit and sequencer sit at the west end, except for the
sequencer's read address registers, which are copied into every slice. The
load unit and the store port are in the north band, the groups in the middle
band, and the lanes and the array port in the south band (see Floorplan).

The sequencer holds two ``MMA`` ops, the one in its A phase and the next,
whose B phase can run meanwhile. A phases run one at a time in program order.

Every port is registered inside the block, next to its own pins, because the
port budgets leave about 300 ps inside the block (see Port budgets). The two
ready inputs are the exception. ``cache_req_ready`` and ``cache_st_ready`` must
decide in their own cycle whether the port register holds, so each drives the
clock gate enables of its own port register directly. Registered copies of them feed the
store credit count and the count of outstanding requests.

Ops and dispatch
----------------

The ops and their fields are those of the interface specification, section
Ops. An op enters the port register, then the FIFO, and leaves the FIFO head
when the unit that runs it can take it. Dispatch is in order, but an op does
not wait for earlier ops to finish, so a ``LOAD`` runs under the pass of the
``MMA`` that follows it.

The shape table (``rows`` and ``colsb`` for each tile) is read at dispatch,
and a ``CFG`` writes it when it leaves the queue. A ``CFG`` with every field in
range leaves the queue only when every earlier op has finished, and then
unmaps all eight tiles. ``ZERO``, ``ZEROALL``, an out-of-range ``CFG``, an
unknown opcode and a shape mismatch leave the queue at once. ``ZEROALL``
(release 1.3.1) unmaps all eight tiles as it leaves and keeps the shapes. It
shares the entry flag that marks a ``CFG`` with valid shapes (``cfg_ok``): the
flag is set for either op, and every tile is unmapped on the dispatch of an op
that carries it, while the shapes are written only when the op is also a
``CFG``. The release made it in metal alone on release 1.3's layout, so it adds
no register.

Shapes and zero tiles
~~~~~~~~~~~~~~~~~~~~~

A tile that is zero has no physical tile. Every read path returns zero for a
zero tile, for rows at or beyond ``rows(T)`` and for bytes at or beyond
``colsb(T)``, so stale SRAM contents are never visible. A zero tile, or a row
beyond ``rows(T)``, takes no read slot. The first write to a zero tile
allocates a physical tile for it.

Renaming and the free list
--------------------------

Every ``LOAD`` writes a fresh physical tile, so the ops that still read the
old contents never wait for it. A ``ZERO``, ``ZEROALL`` or ``CFG`` unmaps a tile. An unmapped
physical tile returns to the free list only when its writer has finished and
its last reader is done, because a late writer or reader would otherwise meet
the tile's next owner.

.. table:: Rename state

   ============================ =========== ================================================== ===========
   State                        Per         Meaning                                            After reset
   ============================ =========== ================================================== ===========
   ``map_phys``, ``map_valid``  Tile T      Physical tile that holds T, or T is zero           All zero
   ``role``                     Tile T      Contents last consumed as an ``MMA``'s C           0
   ``free``                     Tile P      On the free list                                   1
   ``ld_wr``                    Tile P      A ``LOAD`` still has rows to write                 0
   ``wr_count``                 Tile P      ``MMA`` passes that still write it                 0
   ``rd_count``                 Tile P      Ops that still read it (A, B, moved C, ``STORE``)  0
   B buffer tag                 Buffer      Physical tile whose rows the buffer holds          None
   ============================ =========== ================================================== ===========

An ``MMA`` that writes its C in place is not counted as a reader of C. A full
counter holds dispatch, so the counts cannot wrap.

Group choice
~~~~~~~~~~~~

A pass at full rate reads A from one group and reads and writes C in the
other. The rename unit places tiles so that accumulators and sources end in
opposite groups:

- A ``LOAD`` takes group 1 when its tile's role bit is set or when an ``MMA`` in
  the op queue (port register included) names the tile as C. Otherwise it takes
  group 0.
- The first ``MMA`` on a zero C allocates C in the group opposite A. When A is
  zero too, C goes to group 1.
- Either of the above takes the other group only when its own has no free tile.
  With no free tile in either group, dispatch waits.
- Accumulator migration. When an ``MMA`` finds C in A's group and a tile is
  free in the other group, the ``MMA`` renames C to that free tile. This holds
  also while earlier passes on C are still in flight, because the row spacing
  of same-C chaining (see Hazards) puts the read of each row after the earlier
  pass's write-back of it. The pass reads the old C and writes the new one,
  and the old tile is freed like any other once its last write-back and read
  are done. Only this pass runs at half rate (see Read and write ports).
- Fallback. With no free tile in the other group, C stays where it is and the
  ``MMA`` is correct. Its A reads and C reads share one read port, so it runs
  at half rate, and the next ``MMA`` on that C tries the move again.

The usual kernel thus loads sources into group 0 while its passes write group
1, and the load and the pass never share a write port.

Hazards
-------

- Read after write. An op reads a tile only after its writer has finished
  (every load row or every C write-back is in the SRAM). A ``STORE`` waits for
  this in the op queue, so it enters the store path only when its tile has no
  writer. An ``MMA`` waits for it in the sequencer. The one exception is
  same-C chaining below.
- Same-C chaining. An ``MMA`` may follow an ``MMA`` on the same C in its C
  operand only. The later pass reads row r of C no earlier than the cycle after
  the earlier pass's last write-back of that row. That is S + 6 cycles after the
  earlier pass's first read of the row, where S = 16/``LANES`` (7 at 16 lanes).
  Since the C read is tied to the A read, the sequencer keeps the rule by
  issuing A row r at least S + 6 cycles after the previous A row r, whatever
  its C. The rule is kept per row, because a per-pass spacing fails when the
  earlier pass runs at half rate and the later one at full rate. It costs
  cycles only on short tiles (fewer than 7 rows at 16 lanes). An ``MMA`` that
  names a C still being written as its A or B waits for that ``MMA`` to finish.
- Write after read. An ``MMA`` that writes C in place starts only when no
  earlier op, other than an ``MMA`` on the same C, still has rows of that
  physical tile to read. Earlier ``MMA`` ops have finished their reads when a
  later A phase starts, so only the store path is checked. A ``LOAD`` and a
  migrated C write fresh tiles and never wait for readers.
- Write port. Neither a load row nor a C write-back can wait once its response
  or sum is on the way, so a group's write port is settled before either starts.
  A ``LOAD`` sends no request for group g while a started pass still has
  write-backs due in g. A pass that writes g does not start while a ``LOAD``
  into g has been accepted by the load unit and has rows still to write.
- Memory order. The cache serves requests and store rows as one stream in the
  order it accepts them (the interface specification, section Order). A
  ``LOAD`` that finds an older ``STORE`` with rows not yet accepted sends no
  request until they are, and a ``STORE`` that finds an older ``LOAD`` with
  requests not yet accepted sends no row until they are. The store path still
  reads its rows into its buffer while it waits.

These rules cannot deadlock. A started pass waits for nothing. A ``LOAD`` in
the load unit waits only for started passes, older stores and the cache, so an
older ``LOAD`` never waits for a younger ``MMA``. A ``STORE`` in the store path
waits only for older loads, free read slots and the cache. A pass that has not
started waits for older ops and for loads in the load unit. No wait inside the
load unit or the store path is on a pass that has not started, and every other
wait is on an older op, so no cycle of waits can form.

The argument needs the ``STORE`` to settle its read after write in the queue.
Take ``LOAD T2`` (slow), ``MMA T1,T2,T3``, ``STORE T1`` and ``LOAD T4``, with T1
and T4 in group 1. If the ``STORE`` entered the store path and waited there for
the ``MMA``, ``LOAD T4`` would wait for the ``STORE`` (memory order) and the
``MMA`` for ``LOAD T4`` (write port), and none of the four would finish.

B buffers
---------

The array keeps two B buffers. Each B row names the buffer and row it loads,
and each A row names the buffer it uses, so the B rows of the next op can go
out while A rows of the current op are inside the array. The sequencer tags
each buffer with the physical tile whose rows it holds.

- An ``MMA`` skips its B phase when a buffer's tag equals its B's physical
  tile. Renaming makes the physical index a content tag.
- A zero B is never tagged, and its B phase sends 16 zero rows.
- Otherwise the B phase loads the buffer that the latest A row did not name.
- A tag is cleared when its tile is freed.
- A tag that equals an ``MMA``'s C is cleared when that ``MMA`` starts its A
  phase, before any of its write-backs, because the pass rewrites the tile in
  place and the buffer no longer holds its contents.
- A B row is sent to a buffer only after the sums of every A row that named
  that buffer have returned. For an A row read at cycle 0, a B row for the same
  buffer may be read at cycle ``ARRAY_LATENCY`` + 1 at the earliest, so that it
  reaches the port one cycle after the sum.
- An A row names a buffer only after all 16 rows of its latest B phase have
  been sent.

Read and write ports
--------------------

Each group has one read port and one write port, and the sequencer gives each
to one user per cycle. The C reads and C write-backs of a pass are fixed in
time by the array's latency, so both are reserved when the A row issues. Read
slots that no reservation holds go to the other users in this order:

1. reserved C reads,
2. A rows,
3. B phase rows,
4. store rows.

A store reads in the slots left over. While passes keep both read ports busy
every cycle it waits for a gap between them.

A moving or fallback pass reads A and C through one port, and its reserved C
reads take that port from its own later A rows, so its A rows come in bursts
(at 16 lanes, 11 back to back and then none until their C reads are done).
Its first A row waits until no C read reserved by an earlier pass is still due
on that port. That is at most ``ARRAY_LATENCY`` + 3 + S cycles after the last A
row of the pass before, whose last C read is reserved there. Its last A row
also waits while more than 10 - 2 x S of its own C reads are still due on the
port (8, 6 and 2 at 16, 8 and 4 lanes). From its first row on, the port serves
this pass alone, because A rows come before B and store rows and the next pass
starts only after this pass's last A row.

The span of such a pass, from its first A row to its last, is therefore at
most 2 x 15 x S cycles for 16 rows (30, 60 and 120 at 16, 8 and 4 lanes),
which is half rate. Every cycle from row 0 up to row 15 is the issue of one of
rows 0 to 14 (15 cycles), one of the S - 1 cycles after such an issue in which
its further C reads are reserved (at most 15 x (S - 1)), or a C read of rows 0
to 14 (at most 15 x S). The hold on the last row never adds to this at 16
rows. At 16 and 8 lanes the last burst then has at most 10 - 2 x S C reads due
when row 15 is ready, and at 4 lanes row 15 waits for the port until all of
them are done in any case. Row spacing of same-C chaining never adds to it when the pass before
has 16 rows too, because row r of the pass before went out at least 16 x S
cycles earlier.

A pass of R rows, R below 16, can also spend cycles in which its last row is
held and the port is idle. While it is held no C read enters the C delay line,
which has ``ARRAY_LATENCY`` + 3 stages and holds more than 10 - 2 x S reads, so
at most 2 x S of those stages are empty and at most 2 x S idle cycles pass
before the hold ends. Such a pass spans at most 2 x R x S cycles.

The pass after it meets the C reads of the moving pass's last burst. When the
last row issues, at most 10 - 2 x S C reads of that burst are still due, and
in these bursts they stand directly ahead of the last row's own S reads. An A row of a later
pass on that A group therefore waits at most once, for at most 10 - S cycles
of C reads after it is ready, so it goes out at most 10 cycles after the row
before. That row is in the pass right after the move, or in the one after
that when the passes have few rows, since passes on one C start at least
S + 6 cycles apart and the last C read is due ``ARRAY_LATENCY`` + 2 + S cycles
after the last row.

Write slots go to C write-backs, which are reserved, or to the load unit,
which the write-port rule keeps apart from them.

Pipelines
---------

Cycle 0 is the cycle in which a read address is at the SRAM pins. The address
comes straight from a register in the sequencer, with one copy for each slice
and group.

.. table:: A, B and store row read

   ===== ========================================================================================
   Cycle Work
   ===== ========================================================================================
   -1    The sequencer grants the read port and registers the address
   0     Address and read enable at the SRAM pins
   1     SRAM access, captured in the group's read data register
   2     Group mux, shape and zero mask, into the A or B port register or the store buffer
   3     Row on the array port (A and B)
   ===== ========================================================================================

A and B rows reach the port 3 cycles after their read, against the
specification's bound of 4.

The C read of a pass is placed so that the C row leaves the SRAM in the cycle
after the partial sums are captured. The A row is on the port in cycle 3 and
its sums arrive ``ARRAY_LATENCY`` cycles later, so the C read slot is cycle
``ARRAY_LATENCY`` + 3 (11 with the default of 8). The table counts from the C
read, cycle c0.

.. table:: Accumulate, from the C read at c0

   ===== ========================================================================================
   Cycle Work
   ===== ========================================================================================
   c0    C row address at the pins of C's group, sums captured in the sum port register
   c0+1  SRAM access, group mux, shape and zero mask, unpack, exponent compare
   c0+2  Align and add
   c0+3  Normalize
   c0+4  Round and pack
   c0+5  Special cases, group write mux, write register
   c0+6  Write address, data and mask at the SRAM pins
   ===== ========================================================================================

A C row is read 6 cycles before it is written back, against the
specification's bound of 9. The adder's work is spread over the SRAM access
stage and the write stage, which would otherwise carry little logic. Rows of a
pass are independent, so the adder needs no forwarding. The stages are
balanced from placed timing until every stage's worst routed path lies within
80 ps of the slowest stage's.

.. table:: Load row, from the response in cycle q

   ===== ========================================================================================
   Cycle Work
   ===== ========================================================================================
   q     Line on ``cache_rsp_data``, captured in the response register
   q+1   Merge with the held first line of a split row, merge register
   q+2   Coarse rotate in 8-byte steps, coarse register
   q+3   Fine rotate in byte steps, byte mask, group write mux, write register
   q+4   Row at the SRAM write pins
   ===== ========================================================================================

A load row reaches the SRAM 4 cycles after its last line arrives. There is no
bound on this path. The first line of a split row waits in a line buffer for
the second. The load unit tracks up to 32 requests, which covers a cache
latency of about 30 cycles at one line per cycle.

Lanes and throughput
--------------------

``LANES`` (4, 8 or 16, default 16) sets the number of FP32 adders. With S =
16/``LANES``, a pass issues one A row every S cycles and takes S steps for each
C row. In step k, lane l adds column l*S + k. The sum port register holds the
row's sums for S cycles, the C read and write-back slots are reserved for S
consecutive cycles, and each step's write mask covers only its own columns'
bytes below ``colsb(C)``. One C row is thus written every S cycles.

The figure ``c_row_efficiency`` measures this on the workload run of the
testbench. Each A row gives one C row, written back a fixed number of cycles
after the A row leaves the port, so the testbench counts A rows on the array
port. For N rows, the first in cycle t_first and the last in cycle t_last,
the figure is N x S / (t_last - t_first + S). A perfect stream gives exactly
1.0 at any lane count. The goal is at least 0.98, which allows about five lost
cycles over 256 rows.

The workload starts from reset and zeroes two accumulators. It then runs 16
back-to-back passes of 16 rows that alternate between the two accumulators,
rotate A over four tiles and share one B tile. After each ``MMA`` it loads the
A of the pass three ahead, 16 line-aligned rows into the source group, from a
cache that answers one line per cycle after a fixed latency of 12 cycles. Every
pass after the first skips its B phase, A comes from group 0 and C lives in
group 1, so no pass waits for a load or for a write port.

Reset
-----

``rst_n`` is registered at its pin and passes through a pipelined reset tree
of two further register stages, so the internal reset is active three cycles
after ``rst_n`` is sampled low (the interface specification, section Reset).
The first stage sits at the west end and its copies are spread along the
length. Each second-stage copy sits among its sinks and drives at most 32 of
them, so about 50 copies reach the 1,500 control flops (*estimate*).

The reset clears the control state:

- the op queue, the port register valid and the shape table (16 rows by 64
  bytes),
- the map table (every tile zero), the role bits, the free list (all free) and
  the reader and writer counts,
- both B buffer tags and every read and write slot reservation, so no write
  started before the reset reaches the SRAM,
- the load unit's command, request skid buffer, tracking FIFO and
  outstanding count, so later responses are dropped,
- the store path's reader, buffer pointers and credit count,
- every port valid.

The SRAM contents and the datapath registers (row data, sums, rotator and lane
pipeline data) are not reset. No read path can show them, because every tile
is zero after reset.

Clocking and clock gating
-------------------------

The block has one clock, ``clk``, with its pin at the centre of the north
edge. The SRAMs need 50 ps of hold on every input at TT and FF and 79 ps at
SS (*estimate*, see SRAM read stage). The SRAM clock pins are clocked ahead
of the registers that drive them, the write clock by about 50 ps and the read clock by about 130 ps
at SS. That gives the inputs their hold margin and gives the SRAM read stage
130 ps more (see SRAM read stage). Hold buffers are added only where the early
clock is not enough. The read clock's lead is bounded by hold on the SRAM's
outputs in the flow's two-corner session, which takes the FF figure of the
SRAM derate at SS too: about 146 ps of clock to output must cover the lead and
the capturing register's hold.

Every register bank that holds its value on some cycles sits behind
``trf_clock_gate``, which the bank's own load enable opens. For a datapath
bank that is its registered valid. For a control bank it is the write, push
or step enable, so each entry of the op queue, of the sequencer and of the
load unit's tracking FIFO and skid buffer has a gate of its own. A bank that
spans the slices has at most one gate for each 64 flops of one slice. A
512-bit bank thus has eight gates, one in each slice, while a 64-bit byte mask
or the eight slice copies of a read address share one gate. ``scan_en`` drives
the test enable of every gate, so every flop is clocked in shift mode.

The shape table, ``st_reading`` and the write-back valids have a reset behind
their gates, so their gates also open while the internal reset is active.
The write-back valids (``u_sequencer.wb_valid``) select the write port of
each group, and the layout copies them next to their mux columns, as it does
the rotate amounts. Their gate opens when a write arrives, while one is valid
and in reset, so they hold only where they would load the zeros they already
have. The rotate amounts load with the line they belong to, on the gates of
the merge and coarse registers. The copies share their originals' gated
clocks, so the layout adds no flop on the free-running clock for them.

The synthesized netlist has 296 gates, and 15,949 of its 16,584 flops are
behind one. The remaining flops stay on ``clk``, because they load in every
cycle or because their own enable covers fewer than about 8 flops, which
does not pay for a gate.

.. list-table:: Registers left on the ungated clock
   :header-rows: 1
   :widths: 52 8 40

   * - Registers
     - Flops
     - Reason
   * - ``u_store.pipe_addr``, ``pipe_colsb``, ``pipe_entry``, ``pipe_group``,
       ``pipe_zero``
     - 100
     - Store read pipeline, loads every cycle
   * - ``u_load.head``
     - 24
     - Head of the tracking FIFO, loads every cycle
   * - ``u_sequencer.row_wait``, ``u_rename.rd_count``, ``u_load.busy_count``
     - 124
     - Counters, written every cycle
   * - ``u_sequencer.rd_en_g0``, ``rd_en_g1``, ``u_group_*.sram_wen``,
       ``u_load.ld_done_phys``, ``u_store.st_done_phys``
     - 40
     - Load every cycle
   * - Reset pipeline, valids, flags and strobes (such as ``delay_valid`` and
       the lanes' ``valid_1`` to ``valid_3``)
     - 125
     - One or two flops for each enable, most load every cycle
   * - ``u_rename.map_phys``, ``wr_count``, ``free``, ``mapped``, ``ld_wr``,
       ``role``, ``map_valid``
     - 144
     - Per-tile state, 1 to 4 flops for each enable
   * - ``u_sequencer.tag_phys``, ``buf_wait``, ``a_row``, ``b_row`` and the
       other A and B phase state, ``u_array_port.array_a_buf``,
       ``array_b_buf``, ``array_b_row``
     - 38
     - 1 to 4 flops for each enable
   * - Pointers and counts of the FIFOs in the load unit, store path, op queue
       and sequencer
     - 40
     - 1 to 6 flops for each enable

Scan
----

Every flop is a scan flop (``SDFHx1_ASAP7_75t_R``). That cell has only a QN
output, so each chain inverts at every flop and the shift test must follow the
parity of each chain. There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``,
of about 950 flops each at the size estimate. The chains are stitched by
location after global placement, with no lockup latches because there is one
clock. The RTL ties ``scan_out`` low and leaves ``scan_in`` unread.

Every chain starts and ends at a flop within about 120 um of the west edge.
In functional mode ``scan_out`` keeps the op port's budget of 390 ps, which
leaves 714 - 390 - 20 = 304 ps for clock-to-output and wire. The clock-to-QN
of ``SDFHx1`` at SS is about 90 ps, and buffered wire costs about 1 ps/um
(*estimate*). A chain end at the east end, 300 um away, needs 370 to 410 ps and
misses. At 120 um the path takes about 210 ps, which leaves about 90 ps for
clock skew and derating.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle four times longer than deep. Utilization here is
cell area plus SRAM area over core area.

=============================== ============== ==========================
Item                            Value          Basis
=============================== ============== ==========================
Synthesized cells               about 53,000   Cell estimate (*estimate*)
Cell area                       9,800 um2      14,700 flops at 0.36 um2, 38,000 cells at 0.12 um2 (*estimate*)
SRAM area                       4,494 um2      16 x 8.36 x 33.6 um
Core area at 62%                23,065 um2     (9,800 + 4,494) / 0.62
Depth, length at 4:1            76 um, 304 um  sqrt(23,065 / 4) = 75.9 um
=============================== ============== ==========================

The outline is set again from the first synthesis and then held as a goal on
``die_area_um2`` at RTL freeze. Every 1,000 um2 of extra cell area adds about
1.6 um of depth at 62%.

Bands
~~~~~

Data rows flow north to south across the short side, and bytes lie along the
long side in the same order at both edges. The bands are deep enough for their
contents, so that no band starts far above the average utilization.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Band
     - Size
     - Contents
   * - West end
     - 19 um long
     - Op queue, rename, sequencer and load address generation, beside the op pins
   * - North
     - 14 um deep
     - Load request, response and store port registers, line merge, rotator, all byte-sliced under the cache pins
   * - Middle
     - 36 um deep
     - One row of 16 SRAMs in eight slices of 35.7 um, with a channel in each slice
   * - South
     - 26 um deep
     - Lane i under array column i, its C row and sum registers, the A, B and sum port registers at the edge

The depths come from the cell estimate. The south band holds about 4,600 um2
(lanes, their flops and the array port) in 26 x 285 = 7,410 um2, which is 62%.
The north band holds about 2,360 um2 in 14 x 285 = 3,990 um2, which is 59%.
The middle band is the SRAM height of 33.6 um plus 1.2 um on each side
for rails and halo.

The store row buffer does not fit in the north band. The store path as
written holds about 4,300 flops, which with the load unit puts about 3,460
um2 in the north band, or 87%. Most of it is the row buffer, whose six rows
of 512 bits are 3,072 flops, about 1,120 um2. The buffer's data is placed
byte-sliced in the slice channels instead, next to the read data registers
that fill it. Slice k holds bytes 8k to 8k+7 of every entry, 384 flops or
about 140 um2 (*estimate*).

Slices and SRAMs
~~~~~~~~~~~~~~~~

Slice k holds SRAM k of both groups, and eight slices of 35.7 um plus the 19
um west end make the 304 um length. The SRAM is 8.36 um wide and has all its
signal pins on one long edge. Group 0's SRAM is mirrored (MY) and group 1's is
R0, so both pin edges face a channel of about 15 um in the middle of the slice
once the halos are taken off. The channel holds that slice's write registers,
write mux, read data registers, per-slice address registers, store buffer
bytes and hold buffers, about 300 um2 of its 540 um2 (*estimate*).

Pins
~~~~

=========== =============================== ===== ========== =====================
Edge        Ports                           Pins  Pitch      Track pitch (layer)
=========== =============================== ===== ========== =====================
North       ``cache_*``, ``clk``            1,222 0.25 um    48 nm (M5)
South       ``array_*``                     1,544 0.20 um    48 nm (M5)
West        ``op_*``, ``rst_n``, ``scan_*`` 165   0.46 um    48 nm (M4)
East        none
=========== =============================== ===== ========== =====================

Every edge has at least four tracks for each pin. Array pins are in the
array's column order, with column 0 at the west end. Column i carries bits
32i to 32i+31 of the A, B and partial-sum buses in its sixteenth of the south
edge, 96 pins in 19 um. Cache data and mask pins follow the same byte order
along the north edge, so byte j of a line lies over byte j of a row. The pin
order file written by the floorplan script places the few control pins on each
edge. ``clk``, ``cache_rsp_valid`` and ``cache_st_ready`` sit at the centre of
the north edge, because each drives enables along the whole edge.

Every signal port but ``clk`` has its own buffer, placed at its pin by the
detailed placement stage, and the net between the pin and the buffer is held
(``dont_touch``) through the later repairs. The timing-driven global
placement, whose buffering would otherwise take those nets, runs with them
held. A neighbour's driver therefore sees one buffer's input. Since the
north and south pins stand 0.25 and 0.20 um apart, the legalizer spreads
the buffers along the edge, up to about 30 um from an input pin and 50 um
from an output pin on release 4.1's layouts.

Power grid
~~~~~~~~~~

The grid uses M1 and M2 rails, M5 straps over each SRAM to reach its M4 supply
pins, and M8 (horizontal) and M9 (vertical) straps. M8 and M9 carry the current
and are the block's supply pins, and M1 to M7 carry signals. The core's bumps
feed the grid, 50 um apart for each rail, on the M9 straps under each pad.

At about 3 W/mm2 (*estimate*) the block draws about 70 mW over its 0.023 mm2,
of which the SRAMs take 16 x 1.5 = 24 mW. That is far denser than a stock
block, so M9 stacks reach the rails every 20 um or less. Static IR drop must
stay within 3% on each rail, judged from the bumps at the workload's power.

Spare cells
~~~~~~~~~~~

The block carries spare cells, so that a fault found late can be mended in
the metal masks alone. They come in clusters of 17 cells, each in one row
stretch of 7.6 um.

============== ======================== ===== ==========================
Kind           Cell                     Count Inputs
============== ======================== ===== ==========================
Scan flop      ``SDFHx1_ASAP7_75t_R``   2     D, SE and SI on the low tie
NAND2          ``NAND2x1_ASAP7_75t_R``  3     High tie
NOR2           ``NOR2x1_ASAP7_75t_R``   2     Low tie
AOI22          ``AOI22x1_ASAP7_75t_R``  1     High tie
OAI22          ``OAI22x1_ASAP7_75t_R``  1     Low tie
Inverter       ``INVx1_ASAP7_75t_R``    2     High tie
Inverter       ``INVx3_ASAP7_75t_R``    1     High tie
Buffer         ``BUFx2_ASAP7_75t_R``    1     Low tie
Buffer         ``BUFx4_ASAP7_75t_R``    1     Low tie
XOR2           ``XOR2x1_ASAP7_75t_R``   1     Low tie
Tie low        ``TIELOx1_ASAP7_75t_R``  1     Drives the cluster's low tie
Tie high       ``TIEHIx1_ASAP7_75t_R``  1     Drives the cluster's high tie
============== ======================== ===== ==========================

There are 77 clusters, 1,309 cells or about 2% of the placed cells. A base
grid of 13 by 4 clusters (pitches of 23.5 by 19.0 um) covers the whole core,
so no point lies more than 15.1 um from a grid point. Denser grids add 25
clusters where the control registers sit: 3 by 3 at the west end (x 0 to 40
um), beside the op queue and rename, 4 in the west half of the north band (x
40 to 120 um), beside the sequencer, and a row of 12 along the south edge (y
up to 10 um), beside the lane controls and the sequencer's lane-valid copies.
Each cluster takes the free row stretch nearest its grid point in a row within
15 um of it, and keeps 5 um clear of every SRAM pin edge, whose pin access
needs the room. Every control register (op queue, rename, sequencer and the
lanes' valid pipeline, with their copies) must have at least one spare flop
and four spare gates within 20 um, which ``make spare-report`` checks on the
routed layout.

The spares are inserted by a flow stage after scan insertion and before
global placement, under the name ``spare_cNN_KIND_K`` (ties ``spare_cNN_tielo``
and ``spare_cNN_tiehi``, tie nets ``spare_cNN_lo`` and ``spare_cNN_hi``). They
are placed fixed, and the gates, the ties and the tie nets are held, so no
repair, copy, clock tree or ECO step sizes, moves, buffers or removes them.
Every input is tied through the cluster's tie cells and every output is open.
The spare flops clock on the free-running tree as ordinary sinks, so a flop
taken by a change needs no clock wire. They cannot be held, because the tree
builder refuses a held sink, but with tied inputs and an open output they are
on no timing path that a repair could act on. Their SE and SI are tied low,
so they are on no scan chain and are counted apart in the gating figures. A
change that uses a spare flop and must keep it scanned rewires SE to
``scan_en`` and splices SI and QN into a chain, also in metal.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change starts from a released layout, whose masks are taken as
fixed, and adds, moves and resizes no cell. We rebuild the start from the
release's commit
(``eco/base.sh``, ``make base``) and hold it to the checksums of the final DEF
and netlist recorded at that release, so the start is the released layout
and not a new build of it. The change itself is a patch file under ``eco/``:
the spare gates that it takes, each with its inputs, its output net and the
cell or place it stands beside, and the existing pins that move to another
net. The stage ``flow/metal_eco.tcl`` picks the nearest unused spare of each
kind, rewires the spares and the moved pins, and routes.

The patch is written by hand from the old netlist and the new RTL, since no
tool derives a functional patch. The equivalence check then proves the
routed netlist against the new RTL's synthesis, and the RTL check against the
new RTL. Two rules keep the change small:

- Where the new logic replaces what one gate drives, the new gate takes over
  that gate's output net and the old gate's output is lifted off it. The net's
  wire to its loads stays as it was.
- The router keeps every wire that still serves. New nets route on M2 and M3,
  and an existing net may add wire only up to its own top layer. The stage
  fails if a cell changed, if a net that it drives has other than one
  driver, or if router violations or wiring faults remain.

``make eco-report`` lists the metal and via layers that carry a change, net
by net, against the start DEF, and sign-off's frozen check holds the layers
above them, the cells and their places, the pins and the outline unchanged.
Release 1.3.1 is such a change (op ``ZEROALL``, section Ops and dispatch): nine
spare gates, three moved pins, and a change on M1 to M4 and V1 to V3 only.

Derivative trf-dense
~~~~~~~~~~~~~~~~~~~~

``trf-dense`` is trf's RTL and constraints at 1.4 GHz in a die of trf's
width and at most 90% of its area, for a denser core floorplan. ``make
GRADE=trf-dense`` builds it in ``build/trf-dense`` with
``flow/settings_trf-dense.tcl`` read after the common settings, and every
stage of the flow runs for it as for ``trf-1500``. Records 031 and 032 give
the measurements and the runs behind the figures here.

================================= ===================== =====================================
Item                              Value                 Basis
================================= ===================== =====================================
Die                               305.64 x 68.58 um     254 rows of 0.27 um, 20,960.8 um2 of
                                                        at most 21,018.5
Core                              305.64 x 68.04 um     one empty row at each edge, 20,795.7 um2
Free rows                         15,031 um2            core less the SRAMs (4,494 um2), their
                                                        halos and the pair gaps (1,271 um2)
Start, scan netlist and SRAMs     68.0% of the core     (9,643 + 4,494) / 20,796
Start, scan netlist               64.2% of free rows    9,643 / 15,031
Routed cells                      78.3% of free rows    11,764 um2 (trf 68.5%)
Middle band                       34.2 um               33.6 um SRAM plus 0.3 um each side
North band                        11.84 um              35% of 68.04 - 34.2 um, as in trf
South band                        22.0 um               the rest
Slices, channels                  as trf                eight slices of 35.83 um, 15.3 um
                                                        channels between pin-side halos
SRAM halo, pin edges              1.5 um                as trf, room for the inputs' hold
                                                        buffers (1,049 sit there)
SRAM halo, top and bottom         0.35 um               the SRAM grid's 0.3 um halo must
                                                        clear every row
Placement density                 0.70                  as trf
Router adjustments                as trf                M2 0.5, M3 0.3, M4 to M6 0.2, M7 0.3
================================= ===================== =====================================

Every 0.27 um row across the die is 82.5 um2, and 7.83 um of depth is
2,393 um2 of free rows, all taken from the bands and the west end. At
trf's settings the cells fill 79% of the free rows at global route and the
long write and store paths (100 to 170 um) cannot be repaired there, so
the floorplan gives rows back where no pin needs them. The SRAMs' top and
bottom edges carry no pins, and a halo of 0.35 um there instead of 1.2 um
returns 270 um2, 1.9 points of density. The pin-side halos stay, since the
SRAM inputs' hold buffers and pin access need them.

The band split stays at trf's rule. The coarse rotator's nets longer than
a slice need about 38 full-length tracks against 498 usable in the 11.84 um
north band and 420 on M6 over the SRAMs, so the length does not bind, and
the placer evens density across the bands whatever their split. A 45% north
band and a placement density of 0.80 were both worse at global route
(record 032). The lanes, rotator and store are placed by the placer, as in
trf, with no fence: the lanes fall under their array columns in the south
band, the rotator's merge registers in the north band and most of its
coarse registers in the channels.

Routed, the adder's round stage (r4) comes out 46 ps faster than on trf's
layout, so the stages' worst paths lay 108 ps apart against the 80 ps
allowed. The ECO stage of ``trf-dense`` times the five accumulate stages
before its repairs and swaps the paths of every stage whose worst slack
lies more than 70 ps below the fastest stage's to SLVT cells of the same
footprint, slowest cell first, as trf-1500's threshold plan does for
setup (``stage_spread_target``). On release 4.0's layout, with the SRAM
read clock's lead, it took 6 cells and left the stages 67.7 ps apart.
Nothing else in ``trf-dense`` uses SLVT, and ``make check-slvt`` holds the
share under 25%.

The north and south pins keep trf's x positions, widths and layers, so the
cache's and the array's columns line up as with trf. The west edge keeps
trf's order (``west_pin_reference``, from ``views/trf.lef``), 165 pins
spread over 68.58 um (0.41 um apart). The supply grid has trf's straps and
pitches. The bumps keep their 50 um pitch, centred on the shorter core, so
each rail's two bump rows stand at y 9.29 and 59.29 um. The spare cells keep
release 1.3's plan, with the north band's dense box at this die's north
band (y 57.37 um up).

Long-span control registers
---------------------------

Rows cross the short side, but the byte rotator, the row write enables, the
lane controls and the enables of the 512-bit register banks span the length.
Their control registers are cloned after global placement by a scripted
stage, each clone driving at most 32 sinks, counted through buffers and
inverters, within 150 um. The clones are placed at their sinks and then scanned
like the rest.

- Rotate amounts. A coarse or fine rotate bit selects 512 mux bits over 285
  um, so it needs at least 16 clones, one for each 4 bytes (about 18 um).
- Group selects. The read group mux of the lanes and of the store buffer has
  512 bits per select.
- Lane valids, write enables and bank enables. A bank enable, such as the
  capture enable of a read data register or of the sum port register, reaches
  eight gates up to 266 um apart, so it needs at least two clones to stay
  within 150 um.
- Shape masks. Registers that hold ``colsb`` and feed a 64-byte compare span
  the length in the same way.

Speed grade trf-1500
--------------------

The 1.5 GHz grade, ``trf-1500``, is a second layout of the same RTL at 666 ps,
with the outline, pins, pin order, SRAM places, supply grid, scan chains,
clock gating and spare cells of ``trf``. Its port budgets are the same in
picoseconds, so the op port keeps 256 ps inside the block after the
uncertainty and the cache port 346 ps. ``make GRADE=trf-1500`` runs every
stage of the flow for it in ``build/trf-1500``, with
``constraints/trf-1500_func.sdc`` and ``flow/settings_trf-1500.tcl`` read
after the common settings. Synthesis, placement, cloning, the clock tree,
repair, routing and the ECO stage run as for ``trf``.

Threshold plan
~~~~~~~~~~~~~~

Synthesis and every repair use RVT and LVT cells only, as for ``trf``. SLVT
cells are allowed on the 1.5 GHz grade in two places, and only there:

- Clock gates whose enable comes from an input port. The gating check of
  such a gate takes its setup time out of the port's budget, 57 ps for an
  RVT gate at SS against 34 ps for SLVT, and the gate's clock pin arrives
  earlier than the registers' mean, from which the budget counts. These
  19 gates (those of the eight response slices and the eight store port
  slices, the store port's meta gate, the load request gate and the op port
  gate) become SLVT in the clock tree stage before the tree is built, so
  that the tree balances their branches with the faster gate.
- Cells of paths that still miss after a setup repair. After each setup
  repair from the clock tree on (``swap_to_slvt`` in the clock tree, global
  route and ECO stages), every endpoint under the grade's margin (5 ps, and
  the ECO's 10 ps in that stage) has its worst path's cells swapped to the
  SLVT cell of the same footprint, slowest cell first, until the gain
  expected of them (30% of an RVT cell's delay, 15% of an LVT cell's) covers
  the miss. The paths are timed again and the step repeats for what still
  misses. Cells keep their places and wires. Clock gates, tree cells, spare
  cells and macros are never swapped.

The SLVT share is limited to 25% of the final netlist's cells (``make
check-slvt``). A cell on a path that meets the margin keeps its threshold,
so the share follows the paths that need SLVT.

Clock tree
~~~~~~~~~~

The grade's tree puts a repeater at least every 80 um on long branches
(``clock_buffer_distance``). Routed, the branches of the read address and
write-back valid gates, whose registers span 100 to 140 um, come out slower
than the builder's estimate and set the registers' spread. The repeaters
cost trf's accumulate stages their balance (record 021), but this grade's
stages lie within 40 ps of each other, so it keeps them.

Sizes and margins
-----------------

Port budgets
~~~~~~~~~~~~

Each interface keeps the outside delay given by the specification, and the
block has the rest of the 714 ps cycle less 20 ps of setup uncertainty.

============================ ======= ======== ==========================================
Path                         Outside Inside   Covers
============================ ======= ======== ==========================================
Op port in and out           390 ps  304 ps   Pin to port register or register to pin, within 19 um
``rst_n``, ``scan_*``        390 ps  304 ps   As the op port
Cache port in and out        300 ps  394 ps   Pin to byte-sliced port register
``cache_req_ready``          300 ps  394 ps   Gate enable of the 58 request address flops and the request valid, beside its pin
``cache_st_ready``           300 ps  394 ps   Gate enables of the store port bank, about 310 ps after gate setup and derate
Array port in and out        285 ps  409 ps   Pin to port register in the south band
Every port in ``shift``      2.0 ns  2.98 ns  5.0 ns period
============================ ======= ======== ==========================================

``cache_st_ready`` has the longest of these paths. From the centre of the
north edge it reaches the nine gates of the store port bank, which lie up to
about 150 um away, and the buffer's head pointer. The gate's enable setup of
about 40 ps and the derate on the clock to the gates leave about 310 ps for
about 150 um of buffered wire (*estimate*).

SRAM read stage
~~~~~~~~~~~~~~~

The SRAM's clock-to-output is 218 ps in its abstract model, which has a
typical view only (0.7 V, 25 C). We take it to each corner by the ratio of a
comparable clocked cell of the kit, ``DFFHQNx1_ASAP7_75t_R``, at the first
point of its clock-to-QN tables:

====== ============== ============== ========================
Corner Rise           Fall           Ratio to TT, rise / fall
====== ============== ============== ========================
TT     46.9 ps        45.4 ps        1.00 / 1.00
SS     68.9 ps        68.9 ps        1.47 / 1.52
FF     33.8 ps        32.2 ps        0.72 / 0.71
====== ============== ============== ========================

We take the larger ratio at SS and the smaller at FF and put the 5% derate of
every cell on top. The constraints (section SRAM derates) therefore derate
the SRAM's delay arcs by 1.52 x 1.05 = 1.60 late at SS and by
0.71 x 0.95 = 0.67 early at FF, and its setup check (50 ps) by 1.60 at SS.

The hold check takes its ratio from the flop's hold table, the fall
constraint of ``hold_rising`` on D. Its first row (data slew 5 ps, clock slew
5 to 320 ps) stays positive at every corner and reads 11.1 to 49.9 ps at TT
and 16.6 to 69.2 ps at SS, 1.23 to 1.50 times. Its rise constraint crosses
zero and gives no ratio. We take the largest ratio of that row, at its first
point as for the delay, and the 5% on top, so the SRAM's hold check (50 ps)
is derated by 1.50 x 1.05 = 1.58 at SS, to 79 ps. At FF the same row reads
0.63 to 0.90 times TT, so the hold check keeps its typical 50 ps there, which
is the longer choice. The other sides keep the 10% of a typical-only model
(1.10 late at FF, 0.90 early at SS). A session that holds both corners, as
the flow's do, takes the slow figures late and the fast ones early: 1.60
late, 0.67 early and a hold check of 50 ps. Hold at SS with the 79 ps check
is therefore judged in sessions of one corner, as sign-off times it. The
hand-off SDC carries the same table, picked by ``timing_corner``.

=========================================== ===============
Item                                        ps (*estimate*)
=========================================== ===============
SRAM clock to output, derated at SS         349
SRAM read clock ahead of the registers      -130
Wire to the channel or to the lanes         40
Group mux                                   25
Setup and uncertainty                       60
Total                                       344 of 714
=========================================== ===============

The A, B and store reads stop at the read data register in the channel and
leave most of the cycle free. The C read carries on through the shape mask,
unpack and exponent compare in the same cycle, and has about 370 ps for them.

Store buffer
~~~~~~~~~~~~

Store rows are read on credits into a buffer, so a stall of ``cache_st_ready``
can never overflow it. A row's entry is held from its grant (cycle -1) through
the read pipeline (cycles 0 to 2) into the buffer, for the cycle in which it
moves to the port register, and for one more cycle while the registered ready
frees the credit. That is the read pipeline's depth of four plus two, so six
entries keep one row per cycle.

Flops and chains
~~~~~~~~~~~~~~~~

The estimate counts about 14,700 flops: lanes 3,400, load 3,200, array port
1,500, read registers 1,500, store 1,900, write path 1,700 and control 1,500.
With the clones this gives 16 chains of about 950. The store path as written
holds six entries of data, address and ``colsb`` besides its port register,
about 4,300 flops, so the count and the chains grow by about 16% unless the
entries shrink. The first synthesis sets both.
