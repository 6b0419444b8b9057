trf-1500: release 1.3.1's design and flow at 0.666 ns
=====================================================

The 1.5 GHz grade starts from release 1.3.1's RTL and the flow as it
stood, with only the period changed: ``constraints/trf-1500_func.sdc`` is
``trf_func.sdc`` at 666 ps, and ``make GRADE=trf-1500 route`` ran every
stage from synthesis to the ECO in ``build/trf-1500`` (the flow of
commit 20ef783, before any setting of the grade). The port budgets stay those of the
specification in picoseconds, so the op port keeps 256 ps after the
uncertainty and the cache port 346 ps.

Figures
-------

Synthesis gave 52,219 cells (release 1.3.1: 51,324), 83.7% RVT and 16.3%
LVT. The stages' own summaries, setup at SS and hold at FF:

================= ============== ========== ========= ======== ======== =======
Stage             Clocks, wires  WNS (ps)   TNS (ps)  Hold FF  Cells    LVT
================= ============== ========== ========= ======== ======== =======
detailed place    ideal, placed  0.0        0         n/a      59,496   29.7%
clock tree        built, placed  -44.4      -1,010    +1.1     68,795   22.8%
global route      built, routed  -29.4      -855      +6.4     70,711   23.2%
ECO (final)       built, routed  -9.3       -155      +7.5     72,163   22.8%
================= ============== ========== ========= ======== ======== =======

Global route read -190.7 ps before its repair. No SLVT cell was used, since
the repairs may not pick one. Overflow was 0 and the router left no
violation.

By class
--------

``flow/path_classes.tcl`` (``make path-classes``) takes the worst path of
every setup endpoint at SS, sorts the endpoints into classes by name and
splits each class's worst path into its launch (clock to output of a
register, the SRAM's access, or the input delay with the port buffer), the
delays of its cells and of its wires, the skew (capture clock arrival,
early, less launch arrival, late, before the reconvergence credit) and the
capture side (setup time and uncertainty less that credit, or the output
delay). It reads one corner, so its WNS differs a little from the stage
summaries, which time both corners in one session. After the clock tree
(placed wires):

========= ===== ======= ======== ======== ====== ====== ===== ====== =======
Class     Ends  Failing WNS (ps) TNS (ps) Launch Cells  Wires Skew   Capture
========= ===== ======= ======== ======== ====== ====== ===== ====== =======
r1        2048  0       +25.6    0        84.8   462.9  7.0   -55.1  30.6
r2        1248  75      -22.6    -636.5   79.5   533.7  1.7   -56.1  17.6
r3        1376  0       +33.4    0        91.6   477.5  1.3   -45.1  17.1
r4        1184  0       +38.6    0        117.2  429.3  1.1   -45.7  34.1
write     2560  0       +28.1    0        103.1  450.6  3.9   -50.8  29.5
op_in     113   2       -20.7    -21.3    430.1  59.1   4.2   -108.6 84.7
cache_in  547   17      -50.1    -436.2   347.3  122.5  50.0  -111.9 84.4
array_in  512   0       +117.6   0        324.5  158.0  0.3   -25.0  40.5
op_queue  1203  0       +0.1     0        429.7  176.1  0.2   -24.8  35.1
rename    431   3       -8.6     -13.9    80.1   513.3  7.9   -50.6  22.8
sequencer 2479  1       -2.3     -2.3     85.7   498.4  6.6   -54.5  23.1
store     8848  0       +9.0     0        70.1   514.5  5.7   -55.4  11.3
load      7206  0       +21.0    0        429.9  154.2  0.2   -27.6  33.1
========= ===== ======= ======== ======== ====== ====== ===== ====== =======

Routed, from the final SPEF:

========= ======= ======== ======== ====== ====== ===== ====== =======
Class     Failing WNS (ps) TNS (ps) Launch Cells  Wires Skew   Capture
========= ======= ======== ======== ====== ====== ===== ====== =======
r1        0       +24.7    0        66.3   472.1  4.8   -54.8  43.3
r2        31      -6.7     -89.9    87.7   522.5  2.6   -47.9  12.1
write     0       +25.4    0        104.2  444.5  5.8   -45.3  40.9
op_in     25      -7.8     -58.4    429.5  172.9  3.4   -25.9  42.3
cache_in  10      -12.7    -89.7    342.6  118.8  21.2  -110.3 85.8
op_queue  1       -1.9     -1.9     429.1  175.8  0.5   -26.9  35.6
rename    1       -1.1     -1.1     77.8   504.9  9.0   -53.6  21.8
sequencer 0       +4.6     0        87.9   495.9  5.6   -48.5  23.5
store     0       +1.8     0        87.9   343.7  9.0   -157.8 65.8
read_regs 1       -0.4     -0.4     430.1  175.4  0.7   -26.6  33.6
reset     1       -0.8     -0.8     429.4  172.1  0.4   -26.7  38.2
========= ======= ======== ======== ====== ====== ===== ====== =======

The whole routed design: 38,655 endpoints, WNS -12.7 ps, TNS -242.1 ps.
The worst routed paths of the classes that miss:

- r2: ``g_lane[10]...r1_shift[3]`` to ``r2_sum[26]``, the exponent
  alignment's shift and the 27-bit add of one lane, 522 ps of cells over
  about 15 levels and 3 ps of wire.
- r1: the SRAM's access is 240 ps of the 473 ps stage at placement; the
  SRAM pins are clocked about 40 ps ahead of the registers (lead SS 39.4 ps),
  which the stage needs and keeps it at +25 ps. Its worst routed path now
  starts at a sequencer copy (``c_mask_s1``), not at the SRAM.
- op_in: ``op_valid`` to the op queue's port gate enable and to
  ``op_idle``. After the 390 ps outside the path has 256 ps less setup and
  skew.
- cache_in: ``cache_rsp_valid`` and ``cache_st_ready`` to the enables of
  the response and store port banks' clock gates. A gate's clock pin is
  timed about 110 ps before the registers' mean arrival, from which the
  port budget counts, so the gating check loses that much.
- rename, sequencer: the dispatch decision (``u_rename.dispatch_q``,
  ``u_sequencer.a_row_free``), 500 ps of cells from the op queue entries.
- op_queue, read_regs, reset: ``scan_in`` and ``rst_n`` to their first
  flop, 390 ps outside and 172 ps of port buffer and wire across the west
  end.
- store: met at +1.8 ps, with 158 ps of skew into the store's read-step
  gate enable.

What can close each class
-------------------------

Every class that misses is short by less than 51 ps after the tree and 13 ps
routed. Wires are under 10 ps in every logic class, so placement has little
to give except for the port gates (50 ps of wire at the tree stage). The
skew column is mostly the 5% derates on a 300 ps insertion delay, the same
for every class but the gates.

- r2, rename, sequencer: logic depth. SLVT on the cells of the paths that
  miss (about 10 to 20% off each cell against LVT), then sizing. The clock
  cannot help, because both ends sit on the same leaf buffers.
- op_in, reset, scan_in paths: cells from the pin. SLVT and sizing of the
  port buffers and the first gates.
- cache_in: the early clock of the port banks' gates. SLVT on the 119 ps of
  cells and a shorter wire from pin to gate close it at the routed 12.7 ps;
  a later gate clock would cost the gated registers' latency.
- r1, write, store: met, with 2 to 25 ps to spare.

No class needs a register: the worst, cache_in and r2, miss by 50 and 23 ps
at the tree and by 13 and 7 ps routed, inside what a threshold swap gives.
Hold at FF was +7.5 ps, under the ECO stage's 11 ps margin.
