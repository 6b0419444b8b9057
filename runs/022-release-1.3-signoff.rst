Release 1.3: spare cells and the clock tree; full sign-off
==========================================================

Release 1.3 adds spare cells for metal-only changes and rebuilds the clock
tree for its loads, at the function, clock, outline, pins and targets of
release 1.2.1. The RTL and the bench are those of 1.2.1
(``git diff --stat 42825c0 -- rtl tb`` is empty).

Changes
-------

- Spare cells (commit caf8680). A flow stage between scan insertion and
  global placement places 77 clusters of 17 cells (1,309 cells), fixed, with
  their inputs tied through each cluster's tie cells and their outputs open.
  The specification's floorplan section gives the plan and the integration
  notes how a metal-only change uses them.
- Clock tree (commits f687645 and ce5847a). The SRAM clock taps take nets of
  the free-running tree near each SRAM pin, at most two to a net, the tree
  may use ``BUFx16f`` and has it at the root, and a leaf buffer may drive 32
  registers. Record 021 traces the spread and gives what was tried.
- The scan checks, the gating report and the power report by unit count the
  spare flops apart, and ``make signoff`` also runs ``make spare-report``,
  ``make clock-trace`` and the spare report's bad inputs.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
ce5847a with an empty build folder. It took 71 minutes, the sign-off
command most of them on 8 jobs. The final DEF is byte-identical to that of
the scratch build of the same commit, on which the stores run and
``make equiv`` below were made.

::

    SIGNOFF OPEN trf (not signed off): 27 passed; open: rtl, drc;
    not applicable: frozen, antenna, levels, faults, record

Both open items are ``tool:`` rows of ``signoff/pending``, brought to this
run's figures: 254 M4.S.2 markers, each an edge of a pin and stripe pair
inside the SRAM abstract (``make drc-sram-check`` passes), and the RTL
check, which again leaves the gated copies of the rotate amounts without a
partner (447 of 568 copies, 5,720 of 17,142 next states reported as
differing, the SRAM write registers first). That is the cause that run 019
showed; no spare flop is among the registers it leaves unpaired, so the row
stands. ``make equiv`` proves the final netlist equal to the RTL, both jobs.

====================== ==============================================================================
Check                  Result
====================== ==============================================================================
slack                  36 of 36; setup +12.9 ps at SS, hold +9.6 ps at FF, shift setup +926 ps at SS
clocks                 10 of 10; port registers within 16.6 ps of the mean in func (35.7 allowed), 30.6 ps in shift (250 allowed); skew 51.4 ps; clock pin slew 31.1 ps at TT
ir                     VDD 2.52% (17.6 mV), VSS 2.26% (15.8 mV)
power                  183.8 mW on the workload, 147.2 mW of it in the SRAMs
routing, lvs           0 router violations; 7 of 7
structure, equiv       7 of 7 with the spare cells and no new allowance; 6 of 6
rtl                    5 of 6: 5,720 of 17,142 register next states reported as differing (the ``tool:`` row)
gatesim                24 of 24
bench, coverage        15 of 15; 100% of lines and branches
mutants                29 of 30, 20 of 20 in control (the same survivor, ``u_rename.t_mapped_q``)
rebuilt, lock          6 of 6 committed views; the locked limits are the project's copies
size                   51,417 synthesized cells, 71,978 placed (1,309 of them spare), 70.6% of the core with the SRAMs
====================== ==============================================================================

The hold slack at FF, +9.6 ps with the 10 ps uncertainty, meets sign-off's
bar but not the ECO stage's own margin of 11 ps, which release 1.2.1 kept
(+11.2 ps). The flow's extraction read +10.9 ps after the ECO. The worst
paths are scan hops between store entries and between tag entries of the
load unit (``slice_q`` to ``slice_q``, ``tag_q`` to ``tag_q``). Setup keeps
its margin (+12.9 ps against 10).

Own checks
----------

::

    CHECK slvt 0.00 25 PASS
    CHECK pipeline_a_read_to_port 3 4 PASS
    CHECK pipeline_c_read_to_write 6 9 PASS
    CHECK stages 61.3 80 PASS
    CHECK fanout_loads 23 32 PASS
    CHECK fanout_net_length 99.0 150 PASS
    CHECK scan 16 16 PASS
    CHECK xcheck_rtl 0 0 PASS
    CHECK xcheck_netlist 0 0 PASS
    CHECK views_liberty_SS 1.4 2 PASS
    CHECK views_liberty_FF 0.6 2 PASS
    CHECK views_sdc_func_signoff 0.71 1 PASS
    CHECK views_sdc_shift_signoff 0.23 1 PASS
    CHECK sram_m4_markers 0 0 PASS
    outline: PASS, no shape beyond the die
    spare report: PASS

All 43 bad inputs of the own checks were rejected, the five of the spare
report among them (a flop's master changed, a cell moved by 2 um, three
clusters near the op queue taken out, a gate input moved onto a logic net,
an empty insertion record). ``make equiv`` on the byte-identical scratch
build: both jobs equivalent.

Spare cells
-----------

``runs/reports/022-spares.rpt`` lists every cluster and the distances, and
``runs/reports/022-spare_registers.csv`` gives each control register's
figures (the report script writes that table since fd44761, after this
run, and it was run on this run's layout)::

    kind   sdfh  nand2  nor2  aoi22  oai22  inv1  inv3  buf2  buf4  xor2  tielo  tiehi   all
    cells   154    231   154     77     77   154    77    77    77    77     77     77  1309
    clusters 77, spare cell area 158.3 um2, 0.68% of the core

    figure              op queue  rename  sequencer  lane valids  worst
    registers                655     215       1224           48   2142
    nearest sdfh           10.31   12.40      13.28        11.42  13.28
    flops within 20 um         6       6          2            4      2
    gates within 20 um        35      39         16           26     16

    1309 spares of the record against the DEF and 3850 spare pins checked, 0 mismatched
    0 of 2142 control registers short of 1 flop and 4 gates within 20 um

Every control register has a spare flop within 13.3 um, a spare gate of each
kind within 14.6 um and a tie cell of each level within 15.0 um. The fewest
spares near one register, 2 flops and 16 gates within 20 um, are at the
sequencer's read address copies in the middle band, where the SRAMs leave
room for clusters only in the channels.

============================== ===================================================
Cost                           Release 1.3 (run 022)
============================== ===================================================
Cells                          1,309 of 71,978 placed (1.8%)
Area                           158.3 um2, 0.68% of the core (utilization 69.0% to 70.6% with the SRAMs, the tree's growth included)
Leakage on the workload        0.16 uW (of 2,091 uW, SRAMs included)
Clock power on the workload    0.26 mW in the 154 spare flops' clock pins, and about 0.05 mW in the tree for their 73 fF of pin load (estimate)
============================== ===================================================

Clock tree
----------

=================================== =============== =============
Figure (sign-off)                   1.2.1 (run 019) 1.3 (run 022)
=================================== =============== =============
Register spread at SS               78.7 ps         51.4 ps
Mean insertion delay at SS          321.0 ps        304.1 ps
Port registers from the mean, func  14.7 ps         16.6 ps
Port registers from the mean, shift 63.3 ps         30.6 ps
Clock network power, workload       8.11 mW         8.40 mW
Clock pin slew at TT                26.6 ps         31.1 ps
=================================== =============== =============

Two aims are missed. The spread of 51.4 ps is over the 40 ps aimed at. The
trace of this layout (``runs/reports/022-clock-trace.rpt``, 50.8 ps) puts
the latest registers behind the gates whose registers span far: the
write-back valid gate (128 copies over 141 um, 316.1 to 334.6 ps), the read
address gates (99 um, up to 333.5 ps) and the write-back gate (93 um); 98%
of the registers lie within 26.7 ps (293.4 to 320.1 ps). Gates at their
flops would need copies of those gates, which record 016 tried and took out
for the equivalence check. The clock network draws 8.40 mW against 8.11 mW
in 1.2.1 (+3.5%), from the larger tree cells; the tree has 1,608 cells
against 2,446.

Power
-----

================================ ============= ============= =============== =============
Figure (mW)                      1.1           1.2           1.2.1           1.3
================================ ============= ============= =============== =============
Workload: total                  187.8         183.6         182.4           183.8
Workload: logic                  40.6          36.4          35.2            36.7
Workload: sequential             20.4          16.4          15.9            16.2
Workload: combinational          11.4          11.4          11.2            12.1
Workload: clock network          8.8           8.7           8.1             8.4
Stores run: total                165.0         158.8         156.8           158.2
Stores run: logic                18.3          12.1          10.1            11.5
Stores run: clock network        5.7           4.6           3.7             4.4
================================ ============= ============= =============== =============

Logic power rose by 1.5 mW on the workload: 0.3 mW in the clock network,
0.3 mW in the spare flops (counted as sequential), and 0.9 mW in
combinational cells, most of it in hold buffers (the port, hold and repair
buffers outside the units drew 5.7 mW against 4.9 mW). The stores run
(``+test=stores``) was the workload of a ``signoff run --only power`` on the
byte-identical scratch build (``runs/reports/022-units_stores.rpt``). The
final netlist has 16,494 of its 17,152 flops behind a gate (96.2%), the 154
spare flops counted apart (``runs/reports/022-gating_final.rpt``).

Not done
--------

- The clock spread aim (40 ps) and the clock power aim (8.1 mW) are missed,
  as above, and the hold slack is 1.4 ps under the ECO stage's margin.
- The clock tree's cells were not resized after the tree; the tree builder
  sizes them, now with ``BUFx16f`` among its cells.
- The stores run was not repeated on other layouts of this release.
