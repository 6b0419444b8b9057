Release 1.3.1: ZEROALL in metal on release 1.3; full sign-off
=============================================================

Release 1.3.1 adds op ``ZEROALL`` (0x6) and makes it on release 1.3's
layout in spare cells and wiring alone. Record 024 gives the RTL, the bench,
the patch and the routing; this record gives the clean sign-off.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
3498381 with an empty build folder. It synthesized the new RTL (the netlist
that sign-off's equiv and gatesim read), rebuilt release 1.3 from commit
2f2d59b and matched the checksums of its final DEF and netlist, applied the
metal-only change (22 seconds), wrote the GDS, the views and the clock
reports, and ran the sign-off command and every own check. It took
86 minutes, the sign-off command 70 of them on 8 jobs, with the CI run of
the same commit beside it for the first 33; the first clean
run, on 86f1a98, was stopped when gatesim found no synthesized netlist,
which the metal-only flow no longer built (fixed in 3498381). The final DEF
(sha256 4487cc79...) and netlist (2c6e120e...) are byte-identical to those
of the working build and of the CI run of the same commit.

::

    SIGNOFF OPEN trf (not signed off): 28 passed; open: rtl, drc;
    not applicable: antenna, levels, faults, record

Both open items are the ``tool:`` rows of ``signoff/pending``, brought to this
run's figures: 254 M4.S.2 markers inside the SRAM abstract (``make
drc-sram-check`` passes), and the RTL check, which leaves the same 447
register copies without a partner as in run 022 and reports 5,712 of 17,144
next states as differing. None of the registers that the change touches is
among its points not proved, and ``dispatch_q`` is unmatched as in run 022,
so the cause is the one of run 019 and the row stands.

====================== ==============================================================================
Check                  Result
====================== ==============================================================================
frozen                 14 of 14: no cell added, removed, resized or moved; 27 nets rerouted; base layers, pins, pin order, outline and V4 to M9 unchanged against release 1.3's DEF
slack                  36 of 36; setup +12.9 ps at SS, hold +9.6 ps at FF, shift setup +926 ps at SS
clocks                 10 of 10; port registers within 16.6 ps of the mean in func, 30.6 ps in shift; skew 51.4 ps; clock pin slew 31.1 ps at TT
ir                     VDD 2.52% (17.6 mV), VSS 2.26%
power                  183.8 mW on the workload, 8.40 mW in the clock network
routing, lvs           0 router violations; 7 of 7
structure, equiv       7 of 7; 6 of 6 against the new RTL's synthesis
rtl                    5 of 6: 5,712 of 17,144 next states reported as differing (the ``tool:`` row)
gatesim                24 of 24
bench, coverage        15 of 15; 100% of lines and branches
mutants                30 of 30, 20 of 20 in control (the ``t_mapped_q`` mutant caught by the cases run)
rebuilt, lock          6 of 6 committed views; the locked limits are the project's copies
size                   51,324 synthesized cells, 71,978 placed (1,309 of them spare, 9 used), 70.6% of the core
====================== ==============================================================================

Against release 1.3 (run 022) every timing, clock, drop and power figure
above reads the same to the digits given. The clock's mean insertion delay
moved by 1.4 fs and the workload's power by 0.5 uW. The wire grew by 125 um
(M2 +55 um, M3 +69 um, M4 +0.2 um, M5 to M7 unchanged) and by 104 vias. The
patch's paths have 30.8 ps of setup slack at SS in the flow's timing (the
head entry's ``cfg_ok_q`` through the four new rename gates to
``dispatch_q``) and 62 ps of hold slack at FF.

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

All 47 bad inputs of the own checks were rejected, among them the four of
this release: a spare that is still tied listed as used, a wrong checksum
of release 1.3, a patch gate driving a net that keeps its driver, and a
moved pin named on a net it is not on. The checks of earlier stages (the
floorplan check, the placed flow check, the scan chains' stitch report and
the bad inputs made from the placed DEF) read release 1.3's build, which is
the placed design of this release too. ``make equiv`` on the byte-identical
working build: both jobs equivalent, for the synthesized and the final
netlist.

The metal-only change
---------------------

``runs/reports/025-metal_eco_*.rpt`` are the stage's reports of this run
(``flow/metal_eco.tcl`` and ``make eco-report``): the spares used and where,
the nets whose pins changed, the layers each changed on, and the flow's
timing summary. ``runs/reports/025-spares.rpt`` is ``make spare-report``::

    gate                   kind       spare                          place (um)  beside
    opcode_bits_2_1        NOR2x1     spare_c13_nor2_0           11.77   28.62  u_op_queue._1687_, 0.59 um
    port_clear             INVx3      spare_c55_inv3_0            8.75   38.07  u_op_queue._1684_, 8.59 um
    clear_term_n           INVx3      spare_c41_inv3_0           60.86   66.42  59.3,66.4, 1.58 um

    layer    nets changed
    V1                 27
    M1                 27
    V2                 20
    M2                 27
    V3                  6
    M3                 20
    M4                  6
    layers changed: V1 M1 V2 M2 V3 M3 M4

    kind   sdfh  nand2  nor2  aoi22  oai22  inv1  inv3  buf2  buf4  xor2  tielo  tiehi   all
    cells   154    231   154     77     77   154    77    77    77    77     77     77  1309
    used      0      2     3      1      0     1     2     0     0     0      0      0     9
    left    154    229   151     76     77   153    75    77    77    77     77     77  1300

With the nine spares taken, every control register still has a spare flop
within 13.3 um and four spare gates within 20 um (16 at the fewest, at the
sequencer's read address copies, as in run 022). The picture of the changed
nets over the west end is ``runs/images/trf_eco_1.3.1.png``.

Not done
--------

- The masks from V1 to M4 change. M4 and V3 carry short jogs and one
  trimmed end on 6 nets, which spares nearer the long nets' low wires might
  have avoided; the clusters are fixed in release 1.3's layout, and none
  lies nearer.
- The clock aims that release 1.3 missed (spread 51.4 ps against 40 ps,
  clock power 8.40 mW) and the hold margin under the ECO stage's 11 ps stay
  as they were: the change does not touch the clock tree or those paths.
- The stores run was not repeated on this release's layout.
