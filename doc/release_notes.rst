Palembang-TRF release notes
===========================

RTL freeze is declared at commit 55dd44b with the outline that 62% gave: a
die of 305.64 by 76.41 um, 23,354 um2. From there an RTL change needs a
reason from a report, a review or a failing test. Three have been made
since: the clock gating of release 1.2, for the gating coverage of record
015, the gating of the rotate amounts and write-back valids of release
1.2.1, for release 1.2's final-netlist gating report (record 017), and op
``ZEROALL`` of release 1.3.1, at the request to clear every accumulator in
one op (commit 7903de6), made in metal on release 1.3's layout. Release 4.0
changes the rename unit and the sequencer so that an accumulator in its
source's group moves also while passes on it are in flight (record 035),
and lays out all three levels afresh. Release 4.1
changes the sequencer so that such moving passes run at half rate again
(record 037), and release 4.2 so that the pass after a move has one late A
row of at most 10 cycles at every row count (record 039). Each lays out the
three levels afresh. The die is
fixed in the flow's settings. The core is inset by one row at the north and
south edges (305.64 by 75.87 um, 23,189 um2): the scan netlist and SRAMs
fill 62.6% of it when it is planned (release 1.1's netlist), and the routed
cells and SRAMs 70.6% (runs 022 and 025), the spare cells included. Release
2.0 (trf-1500) changes no RTL: the 1.5 GHz grade closed at release 1.3.1's
RTL, so it needed no RTL option to add a register, and its routed cells and
SRAMs fill 71.0% of the core (run 029). Release 3.0 (trf-dense) changes no
RTL either and puts the same design in a 305.64 by 68.58 um die.

The RTL is at full size (``LANES`` = 16), with 51,762 synthesized cells in
release 4.2 and 78,790 placed in trf, the spare cells among them. The testbench with
its reference model (12 runs) passes at 16, 8 and 4 lanes, and coverage and
mutants (30 of 30 and 20 of 20 control mutants caught) include the SRAM
accesses that the SRAM model counts.

Each release is named by its commit on ``main``. The releases table, with
the sign-off and release run of each, is in Palembang-TRF, section
Releases.

Release 4.2
-----------

Release 4.2 is the commit that adds run 040's rows of ``runs/signoff.csv``
(sign-off run 040 on commit 7ce5f00; the README's releases table names it).
It changes the RTL and the flow that all three levels are built from, and
lays out each level afresh from synthesis. The outline, pins and pin order
of every level are those of release 4.1 (their LEFs and pin orders are
byte-identical).

- Late row after a move (record 039). A pass that reads A and C from one
  group also holds its last A row while more than 10 - 2 x 16/``LANES`` of
  its C reads are due on that group. The passes after a move then have at
  most one late A row, at most 10 cycles after the row before, at every row
  count (worst 10, 9 and 7 cycles at 16, 8 and 4 lanes, against 12, 13 and
  15 on release 4.1 at 11, 6 and 3 rows). Moving passes of 16 rows keep 26,
  52 and 115 cycles, and those of R rows below 16 stay within 2 x R x
  16/``LANES`` cycles, which short moves at 8 and 4 lanes now use (a 2-row
  move at 4 lanes spans 15 cycles instead of 4). Kernel 2 keeps 0.855 C
  rows per cycle at 16 lanes.
- Documents. The interface's Throughput paragraph gives the bound below 16
  rows, the wait of the last row and the late row that falls in the second
  pass after the move with few rows. The specification's Read and write
  ports subsection gives the reasons for both bounds.
- Bench. The review run adds the single move from reset at every row count
  from 1 to 16, which fails on release 4.1's RTL.
- Flow. Port register alignment in the clock tree stage lists the tree's
  nets again after each move, since two leaf buffers moved in one round
  could close a clock loop. trf-dense makes its 19 input-port clock gates
  SLVT before the tree, as trf-1500 does, which its store port's gating
  check needed.

The figures below come from the clean sign-off of the three levels at
commit 7ce5f00 (run 040). Figures marked (e) rest on the SRAM's
typical-only model.

=========================================== =============== =============== =================
Figure (sign-off unless noted)              trf             trf-1500        trf-dense
=========================================== =============== =============== =================
Setup slack, functional, SS (e)             +9.8 ps         +10.8 ps        +13.9 ps
Hold slack, FF (e)                          +9.9 ps         +9.2 ps         +8.1 ps
Hold slack, SS, SRAM check at 79 ps (e)     +33.4 ps        +21.1 ps        +27.9 ps
Setup slack, shift, SS (e)                  +1,099.7 ps     +1,171.5 ps     +1,033.0 ps
Port registers from the mean, func / shift  33.8 / 33.8 ps  20.3 / 41.0 ps  22.5 / 42.2 ps
Register clock spread, SS (clock report)    52.6 ps         70.9 ps         84.7 ps
Power on the workload (e)                   185.2 mW        196.3 mW        186.1 mW
Clock network power (e)                     8.47 mW         8.62 mW         8.34 mW
Static drop, VDD (e)                        2.53%           2.68%           2.87%
Synthesized cells                           51,762          53,575          51,762
Placed cells                                78,790          80,463          79,815
Cell area                                   12,291 um2      12,369 um2      12,374 um2
Utilisation                                 72.9%           73.2%           81.6%
SLVT cells (own)                            0               84              19
Wire length                                 525,879 um      532,740 um      545,334 um
=========================================== =============== =============== =================

Open at release 4.2
~~~~~~~~~~~~~~~~~~~

- No level is signed off. drc M4.S.2 (260, 224 and 234 markers inside the
  SRAM abstract) and sign-off's RTL check (437, 440 and 441 gated layout
  copies unpaired) stand as ``tool:`` rows of each level, with ``make
  drc-sram-check`` and ``make equiv`` standing in. Release 4.2's release
  runs were not made.
- The register clock spread is 52.6, 70.9 and 84.7 ps at SS against the
  40 ps aimed at. trf's port registers lie 33.8 ps from the mean and the
  shift port registers of trf-1500 and trf-dense 41.0 and 42.2 ps, against
  the project's 30 ps (sign-off's bars are met).
- Hold at FF is +9.9, +9.2 and +8.1 ps, under the ECO stage's own 11 ps
  margin on every level (sign-off's bar is met).
- The SRAM clock taps miss their aimed lead of 50 ps on some write clocks;
  on trf-dense the least lead after the ECO stage is 3.7 ps at SS and -2.4
  ps at FF in the flow's own figures. Hold is met at every corner.
- trf-dense's VDD drop is 2.87%, 0.02 points over the 2.85% aim.
- The kernel sections class moving passes by their gaps, so their check of
  the pass after a move cannot fail (record 039).
- A ``LOAD`` into the group of a pass's C holds back the pass's start even
  when the ``LOAD`` is younger. The interface states it; it is not repaired.

Release 4.1
-----------

Release 4.1 is the commit that adds run 038's rows of ``runs/signoff.csv``
(sign-off run 038 on commit c946588; the README's releases table names it).
It changes the RTL, the constraints and the flow that all three levels are
built from, and lays out each level afresh from synthesis. The outline,
pins and pin order of every level are those of release 4.0 (their LEFs and
pin orders are byte-identical).

- Moving passes (record 037). A pass that reads A and C from one group, a
  move or a fallback, runs at half rate again: 16 rows within 2 x 15 x
  16/``LANES`` cycles (30, 60 and 120 at 16, 8 and 4 lanes), also right
  after another such pass. The sequencer no longer holds such a pass's last
  A row until its C delay line is empty. It holds the pass's first A row
  while a C read reserved by an earlier pass is still due on the read port
  of its A group. Moving passes of 16 rows span 26, 52 and 115 cycles in the
  bench (37, 63 and up to 126 on release 4.0), the pass after a move has one
  late A row (6, 9 and 7 cycles), and kernel 2 of the review run's kernel
  sections sends 0.855 C rows per cycle over passes 3 to 16 at 16 lanes
  (0.83 on release 4.0). The accumulator move of release 4.0 stays.
- Documents. The interface's Throughput paragraph and the specification's
  Group choice and Read and write ports subsections give half rate again,
  with the counting argument for the bound, and a moving pass's wait for
  the C reads of the pass before it. Review row A7 is answered by the
  bench's half-rate checks.
- Bench. The review run holds every moving pass to the bound and adds a
  single move from reset, a mix of moving and shared passes back to back,
  and a lone C read, which holds the pass after it to exactly
  ``ARRAY_LATENCY`` + 3 + S cycles (record 037).
- SRAM hold check. The constraints derate the SRAM's hold check by 1.58 at
  SS (79 ps against the typical 50 ps), from the fall constraint of the
  kit's ``DFFHQNx1_ASAP7_75t_R`` hold table, and keep 50 ps at FF and TT
  (specification, section SRAM read stage).
- Flow. The SRAM clock taps are chosen by the driver's distance to the
  pin, setup is repaired again after hold at global route, and detailed
  routing runs a second time where violations are left (record 037). The
  detailed placement stage times the SRAM read stage with the clock leads
  that the tree gives it, and every signal port keeps its own buffer near
  its pin (record 038).

The figures below come from the clean sign-off of the three levels at
commit c946588 (run 038). Figures marked (e) rest on the SRAM's
typical-only model.

=========================================== =============== =============== =================
Figure (sign-off unless noted)              trf             trf-1500        trf-dense
=========================================== =============== =============== =================
Setup slack, functional, SS (e)             +11.6 ps        +10.4 ps        +9.7 ps
Hold slack, FF (e)                          +11.6 ps        +10.3 ps        +9.9 ps
Hold slack, SS, SRAM check at 79 ps (e)     +16.7 ps        +26.0 ps        +21.7 ps
Setup slack, shift, SS (e)                  +1,119.2 ps     +995.3 ps       +1,061.0 ps
Port registers from the mean, func / shift  29.8 / 56.8 ps  19.0 / 32.9 ps  19.9 / 44.3 ps
Register clock spread, SS (clock report)    80.2 ps         54.1 ps         67.6 ps
Power on the workload (e)                   184.6 mW        196.2 mW        186.2 mW
Clock network power (e)                     8.29 mW         9.05 mW         8.60 mW
Static drop, VDD / VSS (e)                  2.53% / 1.98%   2.73% / 2.12%   2.86% / 2.03%
Synthesized cells                           51,802          54,137          51,802
Placed cells                                76,528          77,620          78,682
Cell area                                   12,137 um2      12,123 um2      12,296 um2
Utilisation                                 72.2%           72.1%           81.2%
SLVT cells (own)                            0               25              0
Accumulate stage spread (own) (e)           67.6 ps         38.5 ps         48.0 ps
Wire length                                 519,099 um      525,293 um      550,775 um
=========================================== =============== =============== =================

Open at release 4.1
~~~~~~~~~~~~~~~~~~~

- No level is signed off. drc M4.S.2 (230, 260 and 234 markers inside the
  SRAM abstract) and sign-off's RTL check (446, 442 and 448 gated layout
  copies unpaired) stand as ``tool:`` rows of each level, with ``make
  drc-sram-check`` and ``make equiv`` standing in. Release 4.1's release
  runs were not made.
- The register clock spread is 80.2, 54.1 and 67.6 ps at SS against the
  40 ps aimed at, and the shift port registers lie 56.8, 32.9 and 44.3 ps
  from the mean against the project's 30 ps (sign-off's 250 ps is met).
  The latest registers are the read address copies; the cause was not
  traced further.
- Hold at FF on trf-1500 and trf-dense is +10.3 and +9.9 ps, under the ECO
  stage's own 11 ps margin (sign-off's bar is met). trf's +11.6 ps meets it.
- The SRAM clock taps miss their aimed lead of 50 ps on some write clocks
  (least lead at SS after the ECO stage 12.6, 31.0 and 11.5 ps in the
  flow's own figures). Hold is met at every corner on every level.
- trf-dense's VDD drop is 2.86%, 0.01 points over the 2.85% aim.
- A ``LOAD`` into the group of a pass's C holds back the pass's start even
  when the ``LOAD`` is younger. The interface states it; it is not repaired.
- The kernel sections judge moves from the array port alone, and the
  half-rate checks have the weaknesses that record 037 lists.

Release 4.0
-----------

Release 4.0 is the commit that adds run 036's rows of ``runs/signoff.csv``
(sign-off run 036 on commit f43a2dd; the README's releases table names it). It changes
the RTL and the constraints that all three levels are built from, and lays
out each level afresh from synthesis. ``trf`` is no longer release 1.3's
layout with a metal-only change: it is placed and routed from this RTL
with the flow of the other levels. Its outline, pins and pin order are
those of earlier releases (its LEF and pin order are byte-identical), so
trf-1500's frozen check and trf-dense's pin references hold as before.

- Accumulator moves (record 035). The rename unit moves a C that lies in
  A's group on its next ``MMA`` also while passes on that C are in flight,
  since same-C chaining already orders each row's read after the earlier
  write-back. Before, the move waited for no pass in flight, which never
  happened with two accumulators alternating, so every pass ran in place
  at half rate (0.31 C rows per cycle over kernel 2's passes 3 to 16,
  now 0.83 with the two moving passes counted).
- Moving passes. A pass that reads A and C in one group holds its last A
  row until its C pipeline is empty, so the pass after it has at most one
  late A row (2, 3 and 7 cycles after the one before at 16, 8 and 4
  lanes). A moving pass of 16 rows spans at most 29 x 16/``LANES`` + 21
  cycles (37 at 16 lanes in the bench, 26 before the hold).
- SRAM derates. The SRAM's typical view is taken to each corner by the
  ratio of the kit's ``DFFHQNx1_ASAP7_75t_R`` clock-to-QN tables: 1.60
  late on delay and setup check at SS, 0.67 early at FF, the 5% derate
  included, and the hold check kept at its typical 50 ps (specification,
  section SRAM read stage). The SRAM's clock to output at SS goes from 240
  to 349 ps. The hand-off SDC carries the table, picked by
  ``timing_corner``.
- SRAM read clock. The read clock now leads the registers that drive the
  SRAM by 130 ps (the write clock by 50 ps as before), which gives the
  accumulate stage r1 its time back. The lead is bounded by hold on the
  SRAM outputs in the flow's two-corner session.
- Documents. The interface's Throughput paragraph gives the bursts and span
  of a moving pass, the row spacing that makes short passes leave gaps, the
  read slots that a B phase needs, and that a ``LOAD`` into the group of a
  pass's C holds back its start. The Array port rules add that B phases do
  not overlap. Review rows A6 and A7 hold the two faults.
- Bench. The review run ends with kernel sections that drive two kernels
  after ``ZEROALL``, eight ``ZERO`` ops or a ``CFG`` and judge each pass's
  A rows at the array port.

The figures below come from the clean sign-off of the three levels at
commit f43a2dd (run 036). Figures marked (e) rest on the SRAM's
typical-only model.

=========================================== =============== =============== =================
Figure (sign-off unless noted)              trf             trf-1500        trf-dense
=========================================== =============== =============== =================
Setup slack, functional, SS (e)             +16.1 ps        +9.3 ps         +10.8 ps
Hold slack, FF (e)                          +9.2 ps         +8.4 ps         +9.9 ps
Setup slack, shift, SS (e)                  +1,210.4 ps     +940.6 ps       +912.2 ps
Port registers from the mean, func / shift  23.3 / 62.2 ps  26.5 / 35.4 ps  26.9 / 43.4 ps
Register clock spread, SS (clock report)    83.9 ps         59.7 ps         68.9 ps
Power on the workload (e)                   184.2 mW        198.2 mW        186.4 mW
Clock network power (e)                     8.08 mW         10.43 mW        9.41 mW
Static drop, VDD / VSS (e)                  2.52% / 2.05%   2.70% / 2.25%   2.86% / 2.20%
Synthesized cells                           51,751          52,564          51,751
Placed cells                                74,258          79,652          76,668
Cell area                                   11,910 um2      12,387 um2      12,132 um2
Utilisation                                 71.2%           73.3%           80.4%
SLVT cells (own)                            0               25              6
Accumulate stage spread (own) (e)           63.4 ps         32.3 ps         67.7 ps
Wire length                                 526,503 um      536,208 um      549,404 um
=========================================== =============== =============== =================

Open at release 4.0
~~~~~~~~~~~~~~~~~~~

- No level is signed off. drc M4.S.2 (260, 260 and 234 markers inside the
  SRAM abstract) and sign-off's RTL check (445, 445 and 441 gated layout
  copies unpaired) stand as ``tool:`` rows of each level, with ``make
  drc-sram-check`` and ``make equiv`` standing in. Release 4.0's release
  runs were not made.
- The register clock spread is 83.9, 59.7 and 68.9 ps at SS against the
  40 ps aimed at, more than on release 3.0's layouts, and the shift port
  registers lie 62.2, 35.4 and 43.4 ps from the mean against the project's
  30 ps (sign-off's 250 ps is met). The latest registers are the read
  address copies; the cause was not traced further.
- Hold at FF is +9.2, +8.4 and +9.9 ps, under the ECO stage's own 11 ps
  margin (sign-off's bar is met).
- trf-dense's VDD drop is 2.86%, 0.01 points over the 2.85% aim.
- A ``LOAD`` into the group of a pass's C holds back the pass's start even
  when the ``LOAD`` is younger (68 cycles in the review run's kernel
  sections). The interface states it; it is not repaired.
- The kernel sections judge moves from the array port alone; record 035
  lists their weaknesses.

Release 3.0
-----------

Release 3.0 is commit 9bbc368 (sign-off run 033 on commit a4041f9, release
run 034). It adds ``trf-dense``, a third layout of release 1.3.1's RTL and
constraints at 1.4 GHz in a die of trf's width and 90% of its area, for a
denser core floorplan: 305.64 by 68.58 um, 254 rows, 20,960.8 um2 against
the goal of at most 21,018.5. ``trf`` (release 1.3.1) and ``trf-1500``
(release 2.0) are unchanged and rebuilt from main byte for byte, and one
``make signoff`` builds and signs off all three.

Record 031 measured trf's layout and a trial of the unchanged design at 254
rows before any fix. The 7.83 um of depth cost 2,393 um2 of free rows, and
at trf's settings the cells filled 79% of the free rows at global route
against 68% on trf, and the long write and store paths missed by up to
184 ps. The coarse rotator's long nets need about 26 to 41 tracks along
the length against 472 in the trial's north band and 420 on M6 over the
SRAMs, so the tracks did not bind. Record 032 closed it at the same RTL:

- The SRAM halo on the pinless top and bottom edges is 0.35 um instead of
  1.2 um, the least that clears the SRAM grid's own halo. It gives back
  270 um2 of rows, and setup at global route went from -141.1 to -2.1 ps.
- The west pins keep trf's order, read from trf's LEF, and the north and
  south pins keep trf's x positions, widths and layers.
- The ECO stage balances the adder's stages: the round stage came out
  46 ps faster than on trf, 108 ps from the add stage against the 80 ps
  allowed, and 650 cells (0.9%) on the slower stages' paths became SLVT of
  the same footprint, which left them 70.6 ps apart.
- A smaller hold cell, a denser placement and a deeper north band were
  tried and not kept.

The derivative fills 78.3% of its free rows routed (trf 68.5%), with
router violations 0. The specification's subsection Derivative trf-dense
gives the floorplan and its arithmetic, and the integration notes' section
Derivatives its pins and views. Its layout, coloured by unit, is
``runs/images/trf-dense_units.png`` (``make GRADE=trf-dense
layout-units-image``).

The figures below come from the clean sign-off of the three levels at
commit a4041f9 (run 033), whose final DEFs are those of commit 6dc1111.

=========================================== =============== =================
Figure (sign-off unless noted)              trf, 1.3.1      trf-dense, 3.0
=========================================== =============== =================
Die                                         305.64 x 76.41  305.64 x 68.58 um
Die area                                    23,354 um2      20,960.8 um2
Start, scan netlist and SRAMs over the core 61.0%           68.0%
Routed cells over the free rows (own)       68.5%           78.3%
Setup slack, functional, SS                 +12.9 ps        +16.5 ps
Hold slack, FF                              +9.6 ps         +8.9 ps
Synthesized cells                           51,324          51,324
Placed cells (standard cells, no fill)      71,978          72,557
Cell area                                   11,754 um2      11,764 um2
RVT, LVT, SLVT share (flow summary)         79.6, 20.4, 0%  80.1, 19.0, 0.9%
Register clock spread at SS                 51.4 ps         55.7 ps
Port registers from the mean, functional    16.6 ps         21.4 ps
Accumulate stage spread (own check)         61.3 ps         70.6 ps
Static IR drop, VDD and VSS                 2.52%, 2.26%    2.84%, 2.31%
=========================================== =============== =================

Power on the workload, from sign-off's power check at 1.4 GHz, and the
leakage by threshold from ``tests/power/units.py`` on its power table, at
the kit's typical corner:

=================================== ============== =================
Power                               trf            trf-dense
=================================== ============== =================
Total                               183.8 mW       183.8 mW
SRAMs (with the limits' 1.5 mW)     147.2 mW       147.2 mW
Logic (total less SRAMs)            36.7 mW        36.7 mW
Sequential                          16.2 mW        16.2 mW
Combinational                       12.1 mW        12.5 mW
Clock network                       8.4 mW         8.0 mW
Logic leakage, typical              28.2 uW        34.0 uW
of which RVT                        8.6 uW         8.7 uW
of which LVT                        19.5 uW        18.4 uW
of which SLVT                       0              6.9 uW
=================================== ============== =================

The derivative draws the same power as trf. Its 650 SLVT cells leak
6.9 uW, a fifth of the logic's leakage, and it has 900 fewer LVT cells.
The drop on VDD rises by 0.3 points, since the same current comes from the
same bumps over a shorter die; the worst point sits at the east end's
last SRAM.

Open at release 3.0
~~~~~~~~~~~~~~~~~~~

- trf-dense's register clock spread is 55.7 ps at SS against the 40 ps
  aimed at, and its port registers lie 32.6 ps from the mean in shift, over
  the project's 30 ps (21.4 ps in the functional mode, where the target
  applies). Its tree is built as trf's.
- trf-dense's hold at FF is +8.9 ps, under the ECO stage's own 11 ps
  margin, on a cache response input (sign-off's bar is met).
- DRC M4.S.2 and sign-off's RTL check stand in ``signoff/pending`` as
  ``tool:`` rows of trf-dense too (234 markers, 446 unpaired copies), each
  read again on its layout, with ``make GRADE=trf-dense drc-sram-check``
  and ``make GRADE=trf-dense equiv`` standing in.
- The open items of release 2.0 stand for trf and trf-1500.

Release 2.0
-----------

Release 2.0 is commit 376d341 (sign-off run 029 on commit 2f09618, release
run 030). It adds the 1.5 GHz grade ``trf-1500`` beside ``trf``, which stays
release 1.3.1's layout and is rebuilt from main byte for byte (final DEF
4487cc79..., as in runs 025, 026 and 029). Both grades are built and signed
off by one ``make signoff``.

``trf-1500`` is a second layout of release 1.3.1's RTL at 666 ps, in the
same outline with the same pins in the same order, SRAM places, supply
grid, scan chains, clock gates and spare cells. Record 027 measured the
design and flow at that period: after the tree the worst paths were the
port gates' enables (-50 ps), the adder's second stage (-23 ps), the op
port and the dispatch logic, and routed the design missed by 12.7 ps.
Record 028 closed it at the same RTL, so no RTL option was needed:

- A threshold plan. SLVT cells go only where paths need them: the 19 clock
  gates whose enables come from input ports, swapped before the tree, and
  the cells of paths that still miss after each setup repair, slowest
  first (``swap_to_slvt``). The final netlist holds 19 SLVT cells, all of
  them those gates, because the repeaters on the clock tree left no path
  for the swap. The specification's section Speed grade trf-1500 gives the
  plan.
- Repeaters every 80 um on the clock tree's long branches, which trf does
  not use (record 021): the mean insertion delay fell from 329 to 301 ps on
  this grade and hold repair added 4,000 fewer buffers.
- Its own synthesis at 666 ps, placement, cloning of the long-span control
  registers from its own placed timing, scan stitching, tree, repair,
  routing and ECO stage.

Sign-off reads on trf-1500 as on trf (run 029: OPEN on the same two
``tool:`` rows). Sign-off's frozen check and ``make GRADE=trf-1500
grades-check`` hold it to trf's footprint, pins and pin order. Its views are
in ``views/trf-1500/``, and CI builds and checks it as far as the early
sign-off. Its final layout, coloured by unit, is
``runs/images/trf-1500_units.png`` (``make GRADE=trf-1500
layout-units-image``, the layout of run 029).

=========================================== =============== =================
Figure (sign-off unless noted)              trf, 1.3.1      trf-1500, 2.0
=========================================== =============== =================
Period at SS                                714 ps          666 ps
Setup slack, functional, SS                 +12.9 ps        +14.1 ps
Hold slack, FF                              +9.6 ps         +9.7 ps
Synthesized cells                           51,324          52,203
Placed cells (standard cells, no fill)      71,978          73,588
Cell area                                   11,754 um2      11,852 um2
RVT, LVT, SLVT share (flow summary)         79.6, 20.4, 0%  77.1, 22.9, 0.03%
Register clock spread at SS                 51.4 ps         56.0 ps
Mean register insertion delay at SS         304.1 ps        300.4 ps
Port registers from the mean, functional    16.6 ps         18.4 ps
Accumulate stage spread (own check)         61.3 ps         37.2 ps
Static IR drop, VDD and VSS                 2.52%, 2.26%    2.67%, 2.61%
=========================================== =============== =================

Power on the workload is 183.8 mW for trf at 1.4 GHz and 195.2 mW for
trf-1500 at 1.5 GHz, of which 147.2 and 155.9 mW are in the SRAMs. SRAM
timing, power and IR drop rest on the SRAM's placeholder Liberty, which has
one typical corner, so those figures are estimates. The drop analysis gives
each SRAM its placeholder's power plus the 1.5 mW of the limits.

The power table comes from sign-off's power check of run 029, each grade at
its own clock with the bench's workload run at that period:

=================================== ============== =================
Power                               trf, 1.4 GHz   trf-1500, 1.5 GHz
=================================== ============== =================
Total                               183.8 mW       195.2 mW
SRAMs (with the limits' 1.5 mW)     147.2 mW       155.9 mW
Logic (total less SRAMs)            36.7 mW        39.2 mW
Sequential                          16.2 mW        17.2 mW
Combinational                       12.1 mW        13.2 mW
Clock network                       8.4 mW         8.8 mW
Logic leakage, typical              28.2 uW        30.6 uW
of which RVT                        8.6 uW         8.5 uW
of which LVT                        19.5 uW        21.5 uW
of which SLVT                       0              0.5 uW
=================================== ============== =================

Power grows by 6.2%, close to the clock's 7%. The logic leaks 2.4 uW (8%)
more than trf's: more LVT cells from the repairs at the shorter period
(16,856 against 14,667) and 0.5 uW in the 19 SLVT gates. The leakage rows
come from ``tests/power/units.py`` on sign-off's power table of each grade
(run 029), at the kit's typical corner, which sign-off's power check uses.

Open at release 2.0
~~~~~~~~~~~~~~~~~~~

- trf-1500's register clock spread: 56.0 ps at SS (run 029) against the
  40 ps aimed at and release 1.3's 51.4 ps. The read address gates'
  branches (56 registers over about 200 um each) arrive at 317 to 338 ps,
  every other register at 283 to 319 ps. Copies of the far gates at their
  registers brought a layout to 48.0 ps but could not be proved equal to
  the RTL, since the equivalence checker pairs no clock gates, and were
  not kept (record 028). The port registers of trf-1500 lie 37.6 ps from
  the mean in shift, over the project's 30 ps (sign-off's bar is 250 ps).
- trf-1500's hold at FF is +9.7 ps, under the ECO stage's own 11 ps margin
  (sign-off's bar is met), as trf's +9.6 ps.
- DRC M4.S.2 (``signoff/pending``, ``tool:``, a row for each grade): 254
  markers in runs 022, 025 and 029 on trf and 230 on trf-1500 (260 in run
  019; the deck samples 50 of 248 windows), every one between a signal pin
  and a supply stripe inside the SRAM's own LEF abstract (24 nm against
  40 nm). Only a corrected abstract can clear them. ``make
  drc-sram-check`` shows that every marker is an edge of such a pin and
  stripe pair. The design's own access wires end flush with the pins and
  put no metal in the gap. Tried again with sign-off 1.6d.
- Sign-off's RTL check (``signoff/pending``, ``tool:``, a row for each
  grade, back since release 1.2.1): on trf-1500 it leaves the same copies
  and the four ``array_b_row`` port registers unpaired (5,746 next states,
  run 029), and ``make GRADE=trf-1500 equiv`` proves its final netlist. On
  trf, on the final netlists of runs 022 and 025 it leaves 447 of the
  568 register copies without a partner, all copies of the rotate amounts
  among them, and reports 5,720 and 5,712 next states as differing, as in
  run 019; none of the registers that release 1.3.1 changed is among them.
  The same flow on the RTL with the rotate amounts and write-back valids on
  the free clock passed 7 of 7 (record 019), so the failure comes with the
  gated copies.
  ``make equiv`` stands in: it proves the final netlist equal to the RTL.
  The design was not changed back to suit the check.
- The release runs fail on the ``tool:`` rows, which the release bars do
  not let stay open: release 1.2 on M4.S.2 alone (record 018), releases
  1.2.1, 1.3 and 1.3.1 on M4.S.2 and the RTL check (records 020, 023 and
  026), and release 2.0 on both rows of each grade (record 030).
- Clock aims of release 1.3 missed (record 021): the registers spread over
  51.4 ps against the 40 ps aimed at, limited by the write-back valid, read
  address and write-back gates, whose registers span 93 to 141 um; and the
  clock network draws 8.40 mW on the workload against release 1.2.1's
  8.11 mW. Copies of those gates at their registers were tried on
  trf-1500 (record 028) and not kept.
- trf's hold at FF is +9.6 ps, under the ECO stage's own 11 ps margin
  (sign-off's bar is met).

Release 1.3.1
-------------

Release 1.3.1 is commit 96accb1 (sign-off run 025 on commit 3498381,
release run 026). It adds op ``ZEROALL`` (0x6), which marks all eight tiles
zero in op order without waiting for earlier ops, and makes it on release
1.3's layout, in spare cells and wiring alone, since release 1.3's masks are
taken as fixed. The RTL sets the op queue entry's ``cfg_ok`` flag for it and
unmaps every tile on the dispatch of an op that carries the flag, so no
register is added (commit 7903de6). ``make base`` rebuilds release 1.3 from
commit 2f2d59b and holds its final DEF and netlist to the checksums of
release run 023. The patch ``eco/zeroall.tcl`` takes 9 of the 1,309 spare
cells (3 NOR2, 2 NAND2, an AOI22, an INVx1 and 2 INVx3; 1,300 are left, the
154 flops among them) and moves three pins. The op queue's flag net and the
rename table's clear net get new drivers, so their wires to the loads stay,
and the shape table's clock gate keeps its old enable. 27 nets change, 9 of
them new, on M1 to M4 and V1 to V3 only. Sign-off's frozen check holds the
cells and their places, fill included, the pins, their order, the outline
and the layers V4 to M9 unchanged against release 1.3's DEF: no cell added,
removed, resized or moved (run 025). Record 024 has the patch and the
routing that kept the change off the upper masks; the first versions
changed all 13 layers from V1 to M7. Setup, hold, clocks, drop and power
read as in release 1.3 to the digits given, and the wire grew by 125 um on
M2 to M4 (run 025).

Sign-off's frozen check passes 14 of 14, and the routed netlist is proved
equal to the new RTL. The bench's new cases fail on release 1.3's RTL (5 of
12 runs) and pass on the new one (record 024). The routed layout is in
``runs/images/trf_routed.png``, and the nets that the change touched, over
the west end, in ``runs/images/trf_eco_1.3.1.png`` (``make eco-image``).

Release 1.3
-----------

Release 1.3 is commit 2f2d59b (sign-off run 022 on commit ce5847a, release
run 023). It readies the layout for a late change made in the metal masks
alone and rebuilds the clock tree, at the RTL, bench, outline, pins, supply
grid and targets of 1.2.1. 77 clusters of spare cells (1,309 cells, 158.3
um2, 0.68% of the core) are placed and fixed before the logic: two scan
flops, eleven gates and a tie of each level each, on a grid over the core
and denser beside the control logic. They cost 0.16 uW of leakage and
0.26 mW in the spare flops' clock pins on the workload, with about
0.05 mW more in the tree for their pin load (estimate). The clock tree's
spread was traced to its sources (record 021): the SRAM clock taps, which
hung their wires on the registers' own tree nets, and the routed delay of
gates whose registers span far. The taps now take nearby nets of the
free-running tree, and the tree also uses ``BUFx16f`` cells. The registers'
spread fell from 78.7 to 51.4 ps and the insertion delay from 321.0 to
304.1 ps, while the clock network's power rose from 8.11 to 8.40 mW and hold
at FF fell from +11.2 to +9.6 ps (record 022).

Each control register has a spare flop and four spare gates within 20 um
(``make spare-report``, record 022).

Power from release 1.1 to 1.3, with sign-off's settings:

================================== ============= ============= =============== ============= ==========
Power, sign-off's settings         1.1 (run 013) 1.2 (run 017) 1.2.1 (run 019) 1.3 (run 022) 1.3 vs 1.1
================================== ============= ============= =============== ============= ==========
Workload: total                    187.8 mW      183.6 mW      182.4 mW        183.8 mW      -2.1%
Workload: logic (total less SRAMs) 40.6 mW       36.4 mW       35.2 mW         36.7 mW       -9.6%
Workload: sequential               20.4 mW       16.4 mW       15.9 mW         16.2 mW       -21%
Workload: combinational            11.4 mW       11.4 mW       11.2 mW         12.1 mW       +6%
Workload: clock network            8.8 mW        8.7 mW        8.1 mW          8.4 mW        -4.5%
Stores run: logic                  18.3 mW       12.1 mW       10.1 mW         11.5 mW       -37%
Stores run: sequential             8.8 mW        3.8 mW        2.9 mW          3.2 mW        -64%
Stores run: clock network          5.7 mW        4.6 mW        3.7 mW          4.4 mW        -23%
Flops behind a gate, synthesized   78.0%         96.1%         96.2%           96.2%
Flops behind a gate, final         75.3%         93.2%         96.2%           96.2% (1)
Clock gates                        215           295           296             296
Logic leakage, typical             25 uW         27 uW         26 uW           28 uW
================================== ============= ============= =============== ============= ==========

(1) The 154 spare flops, which clock on the free-running tree, are counted
apart.

The stores run (``+test=stores``) is idle for most of its cycles. Its
figures come from ``signoff run --only power`` with that run as the
workload, on the layouts of runs 013, 017, 019 and 022 (records 017, 019
and 022). The final netlist meets the 95% aimed at for gating. Of its 658
flops on the free clock, 635 are the synthesized ones that the
specification lists with their reasons, and 23 are the layout's copies of
the ungated valids ``c_valid_s1``, ``a_valid_s2`` and ``b_valid_s2`` and of
the read captures. Vt was not changed: the logic leaks 28 uW at the power
corner. Release 1.3's logic draws 1.5 mW more than 1.2.1's on the workload:
0.3 mW in the clock network, 0.3 mW in the spare flops and 0.9 mW in
combinational cells, most of it hold buffers.

Release 1.2.1
-------------

Release 1.2.1 is commit 42825c0 (sign-off run 019 on commit 2d7eeff,
release run 020). It completes the clock gating of release 1.2. Release
1.2's final netlist had 93.2% of its flops behind a gate, because the
layout's copies of the rotate amounts and write-back valids, 504 flops,
stood on the free clock with their originals. Those registers now load on
clock gates, and the copies share them (commit 081da50). The cloning step
works in passes and leaves room for the repairs' rebuilt logic, so the
control register fanout is met again, and the clock tree step brings the
port registers nearer the mean (record 019). Function, outline, pins and
the supply grid are those of release 1.2.

Release 1.2
-----------

Release 1.2 is commit 306f4fb (sign-off run 017 on commit a021cf7, release
run 018). It recovers logic power with clock gating throughout. Record 015
measured release 1.1 first: 12,938 of 16,584 flops (78%) sat behind the 215
gates, and whole register files (the tag memory, the op queue entries, the
delay tokens) loaded on a free-running clock. Every bank that holds its
value on some cycles now has a gate of its own load enable, and the hold
muxes in front of those banks are gone (record 016). What stays ungated is
listed with its reason in the specification. Function, clock, outline, pins
and flow are those of release 1.1.

Release 1.1
-----------

Release 1.1 is commit 3000880 (sign-off run 013 on commit 4e67d49, release
run 014). It fixes the one physical defect of 1.0: the core is inset by one
row at the north and south edges, so no shape on any layer lies beyond the
outline (``make outline-check``, which fails on the layout of 1.0). The die,
the pins' edges and order and the SRAMs' slices are unchanged. Re-closing
the inset layout also brought back the scan shift margin, which the first
clean run of the inset showed at +95 ps (record 012), by timing ``scan_en``
in the flow, and the ECO stage now keeps 11 ps of hold.

Release 1.0
-----------

Release 1.0 is commit 3d5b914 (sign-off run 010 on commit e69b7e8, release
run 011), the first hand-off, at the RTL and die frozen at commit 55dd44b.

Flow targets
------------

=============================== ================================================
Target                          What it does
=============================== ================================================
``make synth``                  Synthesis, with the cell count by module
``make base``                   Release 1.3's layout rebuilt from its commit and held to its checksums (6 minutes)
``make route``                  The metal-only change of release 1.3.1 on that layout (``metal_eco``), final DEF, netlist and GDS
``make eco-report``             Metal and via layers that the change touched, net by net (``metal-eco-bad`` for bad inputs)
``make eco-image``              The changed nets and the spares taken, over the west end
``make place``                  With ``FINAL_STAGE=eco``: floorplan, grid, pins, scan swap, placement, cloning, stitching
``make route FINAL_STAGE=eco``  Every stage on this RTL: clock tree, repair, routing, ECO, final DEF, netlist and GDS
``make checks``                 The project's own checks (below); ``make checks-bad`` shows each fails on a bad input
``make floorplan-check``        Placed design against the floorplan and scan targets
``make flow-check``             Unconstrained endpoints, unmatched constraints, macros, supplies, routing and slack
``make equiv``                  Equivalence of the synthesized and the final netlist to the RTL
``make signoff``                From a clean build, the three levels one after the other: synthesis, release 1.3 and the metal ECO for trf, every stage for trf-1500 and trf-dense, GDS, views, the sign-off command, every own check
``make GRADE=trf-1500 ...``     Any target above for the 1.5 GHz grade in ``build/trf-1500``: ``route`` runs every stage, ``signoff-grade`` signs off that grade alone
``make GRADE=trf-dense ...``    The same for the 90%-area derivative in ``build/trf-dense``
``make grades-check``           With ``GRADE=trf-1500``: its LEF and pin order against trf's; with ``GRADE=trf-dense``: north and south pins, west order and width against trf's (``grades-check-bad`` for bad inputs)
``make path-classes``           Setup at SS by class of path on one stage's database (``CLASS_STAGE``), each class's worst path split into launch, cells, wires, skew and capture; at ``grt`` the global routes are made again
``make band-report``            Free rows, cell area by unit, hold buffers by load, the rotator's long wires against the tracks, and with ``BAND_CONGESTION`` the router's congestion, by band and channel of one stage's database (``BAND_STAGE``; ``band-report-bad`` for bad inputs)
``make grt-image``              The layout after global routing, with the router's congestion map
``make views``                  Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC
``make views-check``            Each view against the layout it came from (``views-check-bad`` for bad inputs)
``make clock-report``           Clock entry point and insertion delay at SS and FF
``make clock-trace``            Every register's clock path at SS, by gate, leaf net and stage
``make spare-report``           Spare cells against their insertion record, and their distance to each control register
``make drc-sram-check``         Every M4.S.2 marker of the last sign-off run lies inside an SRAM abstract
``make outline-check``          No shape of the GDS, on any layer, beyond the DEF's die (``outline-check-bad`` for a bad input)
``make layout-units-image``     The placed layout with its cells coloured by unit (``doc/images/trf_units.png``)
=============================== ================================================

``tests/run_bench.sh 8`` and ``tests/run_bench.sh 4`` run the bench at the
other accepted lane counts on a copy of the RTL.

Hand-off views
--------------

``make views`` writes the views of the final layout into
``build/trf/views``. The small ones are committed under ``views/``, each
naming its generator on its first line, and sign-off holds each committed
copy to the rebuilt one: the LEF, the array-edge pin order, the Liberty
views at SS and FF and the SDC of each mode. The GDS, the SPEF, the final
netlist and the database are built by ``make route`` and ``make views`` and
are not committed. The integration notes say what the views do not.
``make GRADE=trf-1500 views`` writes the 1.5 GHz grade's views into
``build/trf-1500/views`` with the same names, and its small ones are
committed under ``views/trf-1500/`` and held the same way. Its LEF and pin
order equal trf's, and ``make GRADE=trf-1500 grades-check`` compares them.
``make GRADE=trf-dense views`` does the same for the derivative into
``build/trf-dense/views``, committed under ``views/trf-dense/``. Its stage
and fanout reports are ``build/trf-dense/checks/stages.rpt`` and
``fanout.rpt`` (``make GRADE=trf-dense checks CHECK_STAGE=final``), and its
database ``build/trf-dense/final/trf.odb``.

Own checks
----------

The sign-off command does not measure these targets, so the project checks
them itself (``tests/checks.mk``):

================== ==============================================================
Check              Target
================== ==============================================================
``check-slvt``     SLVT at most 25% of cells on the final netlist
``check-pipeline`` C row read to write-back at most 9 cycles, A row read to array port at most 4
``check-stages``   Every accumulate stage's worst path within 80 ps of the slowest
``check-fanout``   Datapath control registers at most 32 loads and 150 um of net
``check-scan``     A pattern shifted through each of the 16 chains of the netlist
``check-xcheck``   No control output unknown after reset, in four-state simulation
================== ==============================================================

The stage, fanout and pipeline checks also write their tables to
``build/trf/checks``. ``make views-check`` holds the LEF to the final DEF and
the pin order, each Liberty view to flat timing of the routed block at its
corner (2 ps), the delivered SDC to sign-off's slack on sign-off's
parasitics (1 ps), and the netlist and SPEF to the final ones.
``make drc-sram-check`` reads the sign-off deck's markers, and ``make
spare-report`` holds the spare cells to their insertion record (masters,
places, ties) and every control register to a spare flop and four spare
gates within 20 um, counting only the spares that are left. The metal-only
change holds itself: ``make base`` fails unless the rebuilt release 1.3
matches the checksums of its final DEF and netlist, and the ``metal_eco``
stage fails if a cell changed, if a net that it drives has other than one
driver, or if router violations or wiring faults remain (``make
metal-eco-bad`` shows a wrong checksum and two wrong patches rejected).
``make signoff`` runs all of these after the sign-off command, with their
bad inputs.

The block is one flat level, so its flat timing is the level's own timing and
no separate flat-timing script exists.
