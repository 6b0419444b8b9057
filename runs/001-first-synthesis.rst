First full synthesis
====================

The whole RTL at ``LANES`` = 16 was synthesized at SS with the functional
constraints (``make synth``, RVT and LVT offered, SLVT withheld).

Cell count by module
--------------------

============== ========= ======= =======
Module         Instances Cells   Share
============== ========= ======= =======
trf_fp32_add   16        16,246  29.4%
trf_store      1         7,581   13.7%
trf_load       1         6,273   11.4%
trf (top)      1         6,245   11.3%
trf_sequencer  1         3,612   6.5%
trf_group      2         3,609   6.5%
trf_rotator    1         3,548   6.4%
trf_array_port 1         2,837   5.1%
trf_op_queue   1         2,244   4.1%
trf_rename     1         1,512   2.7%
trf_sram       16        1,312   2.4%
trf_clock_gate 215       237     0.4%
Total                    55,256
============== ========= ======= =======

The total is 16,584 registers and 13,207 um2 of cells, against the plan's
estimate of about 53,000 cells and 14,700 flops. The count is far under the
110,000 at which the sizing parameter may go below its range, so ``LANES``
stays 16.

The difference lies in the store path. Its six-entry row buffer and the
512-bit port register alone hold 3,584 flops, where the estimate allowed 1,900
for the whole path. The lanes come out at about 1,000 cells each, close to
the estimate.

Worst paths
-----------

Before any repair, with ideal clocks and wires by fan-out, the worst slack
was -91.9 ps (TNS -18,444 ps):

=========================================== ==================================== ======
Start                                       End                                  Slack
=========================================== ==================================== ======
SRAM ``rclk`` (group 0, slice 2)            lane 5 ``r1_small_mantissa``         -91.9
``u_sequencer.c_group_s1``                  lane 4 ``r1_big_frac[16]``           -82.9
lane 5 ``r1_shift[0]``                      lane 5 ``r2_sum[23]``                -73.1
``u_op_queue.entry_data[0][9]``             ``u_rename.dispatch_q``              -32.4
=========================================== ==================================== ======

The first two are the C read stage (SRAM access, group mux and exponent
compare). ``c_group_s1`` fans out to every lane and is on the cloning list,
so both were left to placement. Synthesis' own estimate with repair met every
path, the closest at +1.7 ps.

Not checked here
----------------

Equivalence of this netlist to the RTL was proved separately (``make equiv``).
