First placement on the designed floorplan
=========================================

The synthesized netlist was taken through floorplan, power grid, pins, scan
swap, global placement, cloning, stitching and detailed placement
(``make place``, 8 threads, about 90 s).

Floorplan
---------

- Die 305.64 by 76.41 um (4.00:1), 62.1% utilization of the scan netlist and
  SRAMs, 65.6% after placement with repair.
- West end 19 um, south band 26.3 um, middle band 36 um, north band 14.1 um,
  slices 35.83 um.
- 16 chains of 1,070 or 1,071 flops, every end within 13.2 um of the west edge.
- 33 registers cloned into 544 copies, the worst copy at 32 sinks and 55.8 um
  (``wb_valid[0]`` alone had 1,430 sinks over 280 um before cloning).

Timing
------

Ideal clocks, SS, functional constraints with derates and uncertainty:

================ =========== =========
Stage            WNS (ps)    TNS (ps)
================ =========== =========
Global placement 0.0         0.0
Detailed placement +16.4     0.0
================ =========== =========

The worst path is the lane's align and add stage, lane 13 ``r1_shift[1]`` to
``r2_sum[15]``, 635 ps of data against 652 ps required. No RTL change was
needed for placement.

What the checks found
---------------------

- The fanout check found a rotate clone (``coarse_rot[0]_clone27``) with 77
  loads. The cloning stage followed only BUF, INV and HB cells, so it counted a
  CKINVDCx16 that repair had inserted as one sink. The stage now follows CKINV
  and CKBUF cells too.
- Thirteen registers had exactly 32 functional loads and reached 33 after
  stitching added the next flop's scan input. Cloning now aims at 31.
- The stage-balance check read an 80.6 ps spread against 80 ps on placed
  timing (R2 698.2, R1 694.1, write 692.4, R3 636.3, R4 617.5 ps). An earlier
  placement of the same RTL read 54.5 ps, so this figure moves with placement.

Not checked here
----------------

Hold, the clock tree and the shift mode were not timed at this stage.
