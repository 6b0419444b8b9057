Palembang-TRF design review
===========================

The plan was reviewed against the statement of work before design work began,
by working concrete cases through it. Every row below is a fault shown with a
failing case, and the specification now carries its fix. No target was eased.
Rows R1 to R12 come from that review. Rows A1 to A7 are faults found later
in the hazard and placement rules, each with its failing case. Rows D1 to D4
come from the review of the plan for the derivative ``trf-dense`` (90% of
trf's area at trf's width).

The last column names the testbench run (by its plusargs) or the layout or
script check that covers each case. The testbench checks every run against
its reference model and its models of the cache and the array.

.. list-table::
   :header-rows: 1
   :widths: 5 7 34 30 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - High
     - Every ``MMA`` sent its B rows and then its A rows through group 0's one
       read port. Sixteen passes sharing one B took about 500 cycles for 256
       rows, half the required rate.
     - The array keeps two B buffers, named on every row. The sequencer tags
       each buffer with its physical B tile and skips the B phase on a match.
       Freeing the tile clears the tag.
     - ``test=workload`` (``c_row_efficiency``). ``test=review``, which
       changes B between passes and sends a zero B.
   * - R2
     - High
     - With the role bit taken from a tile's last use, ``ZERO`` of a fresh
       accumulator put it in group 0 beside its A, so the whole chain ran at
       half rate. A tile name used by turns as C and as A fell back every time.
     - ``ZERO`` only marks the tile zero, and the first ``MMA`` allocates C
       opposite A. A ``LOAD`` follows the role bit or an ``MMA`` in the queue
       that names its tile as C.
     - ``test=workload``, from reset with zeroed accumulators.
       ``test=review``, which uses one tile name as C, then as A, then as C.
   * - R3
     - High
     - A ``LOAD`` into a group that a running pass writes back (an initial C
       loaded under the last pass, or a half-rate pass) met the C write-backs
       on the one write port. Neither can wait, so rows were lost.
     - A ``LOAD`` sends no request for a group with write-backs still due, and
       no pass starts writing a group with load rows outstanding.
     - ``test=review``, which loads an accumulator under a pass and loads
       under a half-rate pass.
   * - R4
     - High
     - ``STORE T0`` then ``MMA T0,...``: the in-place write-back overtook the
       store's reads and the store sent the new sums. ``MMA T0,T3,T0`` after
       ``MMA T0,...`` read its B rows before their write-back.
     - An ``MMA`` writes C in place only when no earlier op has rows of that
       tile left to read. Same-C chaining covers the C operand only, and A or B
       on a C being written waits for that ``MMA``.
     - ``test=review``, with a store then an ``MMA`` on one tile and
       ``MMA C,A,C`` after ``MMA C,...``.
   * - R5
     - High
     - ``LOAD T1`` with a slow cache, then ``ZERO T1``. The physical tile had
       no reader, so it was freed at once and given to another tile, and the
       late load rows overwrote it.
     - A tile is freed only when its writer has finished and its last reader
       is done.
     - ``test=review``, with a cache latency of 150 to 180 cycles:
       ``LOAD T``, ``ZERO T``, then allocations that would reuse the tile.
   * - R6
     - High
     - C reads are tied to their A rows, but A reads had the first claim on a
       read port. An ``MMA`` with A in group 1 took the earlier pass's C read
       slots and dropped 11 sums. A 6-row C on back-to-back passes was read in
       the cycle of its own write-back.
     - C read and write-back slots are reserved when the A row issues, and no
       later read takes them. Passes on one C are spaced by the write-back
       depth plus one.
     - ``test=review``, with passes of 1 to 9 rows back to back on one C,
       and an ``MMA`` with A in group 1 behind a pass that writes group 1.
   * - R7
     - High
     - With ``cache_req_ready`` registered, the port register moved on last
       cycle's ready. A line was sent twice (17 lines for a 16-row load, every
       later row shifted) or dropped. The safe alternative halves the request
       rate.
     - Each ready pin drives its own port register's hold directly. Registered
       copies feed only the sequencer and the counters.
     - ``test=ready``, with toggling, random and burst ready patterns on
       both channels. Placed timing of both ready paths.
   * - R8
     - Medium
     - A two-entry store buffer overflowed with the 4 to 5 rows in the read
       pipeline when ``cache_st_ready`` fell.
     - Store rows are read on credits into a buffer of the read depth plus
       two, six rows.
     - ``test=stores``, with ``cache_st_ready`` stalls in mid-store and
       across a whole store.
   * - R9
     - Medium
     - Bands of 20, 34 and 20 um put the lanes at 75% before repair and hold
       cells. Eight slices of 38 um left 1 um for the west-end control.
     - Bands of about 14, 36 and 26 um, slices of 35.7 um and a 19 um west
       end, set again from the first synthesis.
     - Layout check: density and congestion maps of the first placement, and
       the layout picture.
   * - R10
     - Medium
     - Chains stitched by location ended at the east end, where ``scan_out``
       in functional mode needed 370 to 410 ps against 304 ps.
     - Every chain starts and ends within about 120 um of the west edge.
     - Script check on the placed design (chains). Placed functional timing of
       the scan ports.
   * - R11
     - Medium
     - The enables of the clock gates of 512-bit banks reached gates 266 um
       apart from one register, over the 150 um limit, and were not on the
       clone list.
     - Every bank-enable register joins the clone stage.
     - Script check of fanout and net length on the routed database.
   * - R12
     - Medium
     - A goal of 0.98 C rows per cycle could never be met at 8 or 4 lanes,
       which the statement of work accepts.
     - The figure is C rows per cycle times 16/``LANES``
       (``c_row_efficiency``).
     - ``test=workload``, at 16 lanes only. The testbench does not
       override parameters, so 8 and 4 lanes are not run.
   * - A1
     - High
     - ``MMA T4,T1,T0`` leaves T0's tile tagged in a B buffer.
       ``MMA T0,T2,T3`` rewrites T0 in place. ``MMA T5,T1,T0`` then finds the
       tag, skips its B phase and uses the old B.
     - A tag equal to an ``MMA``'s C is cleared when that ``MMA`` starts its A
       phase, before any of its write-backs.
     - ``test=cases``, case (a).
   * - A2
     - High
     - With passes on one C spaced 7 cycles apart, a first pass at half rate
       reads A row r in cycle 2r and a second pass at full rate reads it in
       cycle 7 + r. From row 1 on, the second pass reads the C row in or before
       the cycle of the first pass's write-back.
     - The spacing is kept per row. A row r is read no earlier than the cycle
       after the earlier pass's last write-back of that row.
     - ``test=cases``, case (b), on a 4-row C.
   * - A3
     - High
     - A ``LOAD`` and a younger ``MMA`` that reads the loaded tile and writes
       the same group. The ``LOAD`` waited for every dispatched ``MMA`` with
       write-backs due in its group, and the ``MMA`` waited for the ``LOAD``'s
       rows, so neither moved.
     - The write-port rule counts only passes that have started, so an older
       ``LOAD`` never waits for a younger ``MMA``.
     - ``test=cases``, case (c), with a cache latency of 80 to 120 cycles.
   * - A4
     - Medium
     - An accumulator loaded from memory while no ``MMA`` in the queue names
       it, and with its role bit clear, goes to group 0 with its sources. Its
       passes write it in place, so it stays there and every pass on it runs at
       half rate for the whole kernel.
     - Accumulator migration. An ``MMA`` that finds C in A's group renames C to
       a free tile of the other group, so only that pass runs at half rate.
     - ``test=cases``, case (d), which also checks that every later A row
       follows the previous one by 16/``LANES`` cycles.
   * - A5
     - High
     - A B phase reloaded a buffer while the array still held A rows that
       named it, so those rows' sums used the new B.
     - A B row goes to a buffer only after the sums of every A row that named
       it have returned (the interface specification, section Array port).
     - ``test=cases``, case (e), short passes that each bring a new B.
   * - A6
     - High
     - Two accumulators alternating over sources loaded into their own group
       (a kernel after ``ZEROALL``, whose role bits put the first sources in
       group 1 and the accumulators in group 0). The move waited for no pass
       in flight on C, and the previous pass on the same C was always in
       flight, so every pass from the third on ran in place at half rate.
     - The move no longer waits for passes in flight. Same-C chaining orders
       each row's read of the old C after its write-back.
     - ``test=review``, its kernel sections, at 16 and 4 lanes, with
       ``ZEROALL``, eight ``ZERO`` ops or a ``CFG`` between the kernels.
   * - A7
     - Medium
     - Both accumulators of that kernel moved back to back. The second moving
       pass ended on 10 A rows back to back, and the pass after it met their
       10 C reads and sent one row 11 cycles after the one before.
     - A moving or fallback pass sends its first A row only once no C read
       of an earlier pass is due on its A group's port. It then keeps half
       rate, and the next pass meets only the C reads of its last burst.
     - ``test=review``, its kernel sections, which check the pass after each
       moving pass and hold each moving pass to half rate, and its sections
       of a single move from reset and of moving and fallback passes back to
       back, at 16, 8 and 4 lanes.
   * - D1
     - High
     - The plan gave about 72% routed density over the core less the SRAMs.
       The SRAM halos and pair gaps block about 1,500 um2 more, so the scan
       netlist fills about 69% of the free rows at placement (trf 59%)
       against a placement density of 0.70, and the routed cells about 80%
       (trf 69%).
     - The budget is stated on free rows. The area comes from the floorplan
       (SRAM halos on the pinless edges) and from cells the design does not
       need, with density and routability settings set from measured maps.
     - Record 031: free rows, cell area by unit and hold buffers by region
       on trf's layout, and a trial at 254 rows through global route (79% of
       free rows, setup -141 ps). Record 032: halos cut to 0.35 um on the
       pinless edges (+270 um2 of rows), the routed layout at 78.3% of free
       rows with router DRC 0, and sign-off's slack, placement and routing
       checks on it (run 033).
   * - D2
     - High
     - The plan called trf's south band sparse. Trf's bands are 85 to 87%
       covered and its slice channels 78 to 94% in the unit picture. Taking
       7.8 um from north and south puts both near 75%, and the north band's
       horizontal tracks for the coarse rotator's 512 wires fall from about
       590 to about 470.
     - Measure cell area by unit in each band and channel on trf's layout,
       budget the rotator's wires against the north band's tracks plus free
       M6 over the SRAMs, and set the bands from that.
     - Record 031: cell area by unit in each band and channel
       (``make band-report``), the rotator's long nets (158 in trf, 223 in
       the trial, 26 to 41 full-length tracks) against 587 and 472 usable
       tracks plus 420 on M6 over the SRAMs, the congestion map and entries
       by band at global route. Record 032: the same for the final layout.
   * - D3
     - Medium
     - The floorplan check held the die at 305.64 x 76.41 um, the aspect at
       4:1 and the start at 61 to 70%, so it failed every correct
       derivative (4.46:1, about 70% start).
     - Project checks take each level's own die and start figures, with no
       aspect target for ``trf-dense``.
     - ``make GRADE=... floorplan-check`` for each level: it passes on each
       level's floorplan and rejects a turned SRAM, a pin on the wrong
       edge, a row on the die's edge and, for ``trf-dense``, a die one row
       taller and one site wider, and for ``trf`` and ``trf-1500`` a die that
       is not 4:1. ``make GRADE=trf-dense grades-check grades-check-bad``
       holds the north and south pins and the west order to trf's.
   * - D4
     - Low
     - The width goal of 305.6 to 305.7 um accepted a die one site too wide
       (305.694 um), and the area cap sat 0.4 um2 above 90% of trf's.
     - Width 305.63 to 305.65 um and area at most 21,018.5 um2 in the locked
       limits.
     - ``signoff validate`` of ``signoff/trf-dense.toml``, and sign-off's
       goals check on ``trf-dense`` (run 033).
