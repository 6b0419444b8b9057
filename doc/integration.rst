Palembang-TRF integration notes
===============================

``trf`` is one flat hard macro with one clock, placed between the core's data
cache on its north edge and the matrix array on its south edge, with the op
port on its west edge. Both neighbours abut it. The outline is a rectangle
four times longer than deep, 305.64 by 76.41 um, set from the first synthesis
at 62% utilization and frozen with the RTL. Its ports and their behaviour are given
in the interface specification, and its design in the specification.

Views
-----

``make views`` builds every hand-off view from the routed database into
``build/trf/views``. The outline is 305.64 by 76.41 um.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - View
     - Content
     - File
   * - GDS
     - The block, with each SRAM as a black box of its LEF pins (the kit has
       no SRAM layout)
     - ``trf.gds``
   * - LEF
     - Outline, 2,931 signal pins on M4 and M5, M1 to M7 blocked, the M8 and
       M9 supply pins
     - ``trf.lef``
   * - Liberty, SS
     - Timing model at 0.63 V and 100 C, functional mode
     - ``trf_SS.lib``
   * - Liberty, FF
     - Timing model at the fast corner, for hold
     - ``trf_FF.lib``
   * - Netlist
     - Final Verilog netlist with scan chains and clones, without fill
     - ``trf.v``
   * - SPEF
     - Parasitics extracted from the final layout (one set of rules, named
       for each corner)
     - ``trf_SS.spef``, ``trf_FF.spef``
   * - SDC, functional and shift
     - Clock, uncertainty, derates and port budgets for each mode,
       self-contained
     - ``trf_func.sdc``, ``trf_shift.sdc``
   * - Array-edge pin order
     - Every south-edge pin from west to east with its x position
     - ``pin_order.txt``
   * - SRAM simulation model
     - Behaviour of ``fakeregfile_128x64`` with the pins of its LEF
     - ``tb/models/fakeregfile_128x64.sv``

The Liberty views carry the functional mode only. ``scan_en`` has no arcs
there, and the op bits that no format names have none either. The views
include the 5% and 10% derates of the SDC, so a top that applies its own
on-chip variation to them counts it twice.

The SRAM's Liberty model has one typical corner with flat tables, so the
SRAM arcs in both Liberty views are estimates. The kit's behavioural model of
the SRAM has other pin names than its LEF, so a simulation of the netlist
needs the model delivered with the block.

Port budgets
------------

The block is timed to these budgets at SS, with 20 ps of setup and 10 ps of
hold uncertainty. Each budget is the time outside the block, from the clock edge
at the neighbour's register to the block's pin or back.

=================================================== ========== ====== ==============================
Ports                                               Functional Shift  Notes
=================================================== ========== ====== ==============================
``op_*``                                            390 ps     2.0 ns Issue logic sits farther away
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   390 ps     2.0 ns As the op port
``cache_*``                                         300 ps     2.0 ns Cache abuts the north edge
``array_*``                                         285 ps     2.0 ns Array abuts the south edge
=================================================== ========== ====== ==============================

The budgets assume that:

- every input is driven by a ``BUFx4_ASAP7_75t_R`` and every pin sees a 4 fF
  load,
- the chip's clock reaches the neighbours' port registers at the mean
  arrival of the block's own clock at its port registers,
- both ready inputs, ``cache_req_ready`` and ``cache_st_ready``, arrive
  within the 300 ps budget like any other input, since each decides its port
  register's hold in the same cycle.

Clocking and reset
------------------

``clk`` enters at the centre of the north edge. It runs at 1.4 GHz in
functional mode and at 200 MHz in shift mode, and the block has no other
clock, no divided clock and no generated clock. The clock tree inside the
block is built with the block, and its insertion delay is part of the Liberty
views.

``rst_n`` is synchronous and active low. The internal reset follows it by
three cycles, and ``rst_n`` must stay low for at least four cycles. The cache
and the array must be reset with the block. The cache then forgets its
outstanding requests and the array its B buffers. The first op may be offered
in the cycle after ``rst_n`` rises and is taken once ``op_ready`` rises.

Scan
----

The block has 16 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``,
of about 950 flops each (*estimate*). ``scan_en`` high selects shift and also
enables every clock gate. It must be held low in functional mode. Every chain
is built of ``SDFHx1`` flops, which have only an inverting output, so each
chain inverts at every flop. The length of each chain and the polarity seen at
its output will be listed with the netlist. The chains contain no lockup
latches, so a lockup latch between this block and a neighbour's chain is the
chip's to add.

Power
-----

VDD and VSS are on the M8 and M9 straps, which are the block's supply pins.
The block expects the core's bumps to feed its M9 straps, 50 um apart for each
rail. It draws about 70 mW (*estimate*, about 3 W/mm2), of which the 16 SRAMs
take 24 mW at 1.5 mW each. The block has one supply and no power gating.

The block's share of the static IR-drop budget is 3% on each rail, measured
from the bumps down to the cell rails. The package and bumps lie outside that
share and must come from the chip's own, because the drops add.

The array's obligations
-----------------------

- Return the 16 sums of each A row exactly ``ARRAY_LATENCY`` cycles after the
  row is on the port. The block's parameter must equal the array's latency
  (8 by default).
- Take an A row and a B row in every cycle, since neither channel has a
  ready.
- Keep two B buffers, load row ``array_b_row`` of buffer ``array_b_buf`` from
  each B row, and keep a buffer's rows until they are reloaded.
- Rely on the block's buffer rules, and on no others (the interface
  specification, section Array port). In particular a B row reaches a buffer
  only after the sums of every A row that named it have returned.
- Place its pins in the order of the array-edge pin order file, column 0 at
  the west end.

The cache's obligations
-----------------------

- Serve line requests and store rows as one stream, in the order in which it
  accepts them.
- Return each requested line one or more cycles after accepting the request,
  in request order, at most one line per cycle. Responses have no
  back-pressure and the block always takes them. The block keeps up to 32
  requests outstanding.
- Place store rows itself. ``cache_st_data`` is not aligned to
  ``cache_st_addr``, and ``cache_st_mask`` marks the bytes to write.
- Forget its outstanding requests when the block is reset. The block drops a
  response that arrives while it has no request outstanding.
