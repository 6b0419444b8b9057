Release 1.2.1: gated copies, control fanout and port registers; full sign-off
=============================================================================

Release 1.2 (record 017) left three items of its own targets and aims
behind: the control register fanout check failed (40 loads and 158 um
against 32 and 150), 93.2% of the final netlist's flops sat behind a clock
gate against the 95% aimed at, and the functional port registers lay
16.8 ps from the mean against 15.1 ps in release 1.1. This record covers the
changes made for them and the full sign-off of the result.

Changes
-------

RTL (commit 081da50). The 555 register copies that the layout makes were
the ungated flops of the final netlist that release 1.2 added to the
synthesized ones, and 504 of them were copies of the rotate amounts
(``u_load.u_rotator.coarse_rot``, ``merge_fine``, ``fine_rot``) and of the
write-back valids (``u_sequencer.wb_valid``), which loaded on every cycle.
The rotate amounts now load on the gates of the merge and coarse registers
that they belong to. The write-back valids get a gate of their own that
opens on a write, while one is valid and in reset, so they hold only where
they would load the zeros they already have. The copies share their
originals' gated clocks. The specification's section Clocking and clock
gating lists the change and the new figures.

Flow (commits 13a6fab and c3d1638):

- The cloning step runs in passes until no control register is over its
  limits. Cloning ``a_group_s2`` in release 1.2 spread its loads, so that
  ``a_group_s1``, which feeds every copy, reached 158 um of net. A second
  pass now clones ``a_group_s1`` and ``b_group_s1`` and a third
  ``a_group_s0`` and ``b_group_s0`` (``runs/reports/019-clone.rpt``: 20
  registers, 566 copies, 3 passes).
- Copies are cut at 26 sinks instead of 31. The setup repairs rebuild logic
  after the cloning step and added up to 9 loads to one copy of
  ``c_group_s1`` in release 1.2; its copies now hold about 15 sinks each.
- The port register alignment in the clock tree step also covers the port
  registers on the free-running clock (``u_store.buffer_ready`` and
  ``head_ptr`` lay 42 ps behind the mean on one leaf in the first build),
  through the leaf buffer that clocks them. It no longer takes a clock
  gate's enable for a port register, and it moves a gate or leaf buffer to
  the net of the free-running tree within 25 um whose arrival brings it
  nearest the mean. It runs once after the tree and again after the tree
  step's timing repair, which moved ``u_load.g_rsp_slice[2]`` from inside
  the limit to 24 ps behind the mean in another build. Held nets (the SRAM
  clock nets) are never taken (c3d1638, after a scratch build of the
  ungated RTL stopped on one). Rebuilt with c3d1638, this design's final
  DEF is byte-identical to that of 2d7eeff.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
2d7eeff (the changes above and the views of their layout) with an empty
build folder. The final DEF was byte-identical to the scratch build of the
same commit. It took 76 minutes, the sign-off command 63 of them on 8 jobs.

::

    SIGNOFF FAIL trf (not signed off): 27 passed; failed: rtl; open: drc;
    not applicable: frozen, antenna, levels, faults, record

drc is open on its ``tool:`` row (260 M4.S.2 markers inside the SRAM
abstract, every one a pin and stripe edge by ``make drc-sram-check``). The
RTL check failed; the row ``trf:rtl`` was added to ``signoff/pending``
after this run from what it found (below), so the release run reads it.

====================== ==============================================================================
Check                  Result
====================== ==============================================================================
slack                  36 of 36; setup +14.6 ps at SS, hold +11.2 ps at FF, shift setup +1,173 ps at SS
clocks                 10 of 10; port registers within 14.7 ps of the mean in func (35.7 allowed), 63.3 ps in shift (250 allowed); skew 78.7 ps
ir                     VDD 2.52% (17.6 mV), VSS 2.01% (14.1 mV)
power                  182.4 mW on the workload, 147.2 mW of it in the SRAMs
routing, lvs           0 router violations; 7 of 7
rtl                    5 of 6: 5,748 of 17,138 register next states reported as differing (below)
equiv, gatesim         6 of 6, 24 of 24
bench, coverage        15 of 15; 100% of lines and branches
mutants                29 of 30, 20 of 20 in control (the same survivor, ``u_rename.t_mapped_q``)
rebuilt, lock          6 of 6 committed views; the locked limits are the project's copies
size                   51,417 synthesized cells, 69,092 placed, 69.0% of the core with the SRAMs
====================== ==============================================================================

Own checks
----------

::

    CHECK slvt 0.00 25 PASS
    CHECK pipeline_a_read_to_port 3 4 PASS
    CHECK pipeline_c_read_to_write 6 9 PASS
    CHECK stages 45.5 80 PASS
    CHECK fanout_loads 23 32 PASS
    CHECK fanout_net_length 110.8 150 PASS
    CHECK scan 16 16 PASS
    CHECK xcheck_rtl 0 0 PASS
    CHECK xcheck_netlist 0 0 PASS
    CHECK views_liberty_SS 1.7 2 PASS
    CHECK views_liberty_FF 0.6 2 PASS
    CHECK views_sdc_func_signoff 0.30 1 PASS
    CHECK views_sdc_shift_signoff 0.39 1 PASS
    CHECK sram_m4_markers 0 0 PASS
    outline: PASS, no shape beyond the die

All 38 bad inputs of the own checks were rejected. The fanout table is
``runs/reports/019-fanout.rpt``: 699 control registers, 566 of them copies,
none over.

The RTL check
-------------

Sign-off's RTL check, which passed 7 of 7 on release 1.2, leaves 450 of the
566 copies without a partner: every copy of the rotate amounts, and the
copies of ``c_group_s1``, ``c_valid_s1``, the A and B group and valid stages
and ``rd_capture``. It then reports 5,748 next states as differing, first
the SRAM write registers that read the rotator's output (``sram_wdata``,
``sram_wmask``, ``sram_waddr``, ``sram_wen``), and leaves 4,412 registers
unmatched. It pairs the gated copies of ``wb_valid``.

To see whether the gating or the flow's new passes cause it, commit 081da50
was reverted in a scratch clone of 2d7eeff with c3d1638's flow, so the
rotate amounts and write-back valids stood on the free-running clock again,
and the layout was built to the GDS. ``signoff run --only rtl`` on it passed
7 of 7 (12 of 55,573 compare points rest on random cycles). The flow's new
cloning passes are in both netlists, so the failure comes with the gated
copies. The checker's register pairing was met before (record 009), and the
design is not changed to suit it. What stands in:

- ``make equiv`` proves the final netlist equal to the RTL, both jobs
  (against the RTL and with the copies), on a rebuild whose final DEF is
  byte-identical to this run's.
- Sign-off's equiv proves the final netlist equal to the synthesized one
  (6 of 6), and gatesim passes all 24 bench runs on both netlists.

The scratch build of the ungated RTL had setup +1.3 ps after the ECO in the
flow; it was not taken further.

Gating
------

================================== ============= ============= ===============
Flops behind a gate                1.1 (run 013) 1.2 (run 017) 1.2.1 (run 019)
================================== ============= ============= ===============
Synthesized netlist                78.0%         96.1%         96.2%
Final netlist                      75.3%         93.2%         96.2%
Clock gates                        215           295           296
Register copies                    593           555           566
Ungated flops, final               4,239         1,172         656
================================== ============= ============= ===============

(``tests/power/gating.py`` on each netlist; ``runs/reports/019-gating_*.rpt``.)

Power
-----

================ ============= ============= =============== ========
Unit (mW)        1.1 (run 013) 1.2 (run 017) 1.2.1 (run 019) vs 1.1
================ ============= ============= =============== ========
Lanes            6.58          6.87          6.87            +0.29
Groups           4.02          3.97          4.00            -0.02
Load             3.58          1.71          1.71            -1.87
Rotator          3.54          3.58          3.27            -0.27
Store            1.89          1.71          1.71            -0.18
Op queue         1.13          0.12          0.12            -1.01
Rename           0.38          0.38          0.38            0
Sequencer        2.23          1.20          1.09            -1.14
Array port       1.93          1.85          1.86            -0.07
Top level        1.50          1.24          1.19            -0.31
Clock tree       8.78          8.69          8.11            -0.67
Buffers          5.03          5.10          4.91            -0.12
Logic            40.6          36.4          35.2            -13.3%
================ ============= ============= =============== ========

(Unit rows from ``tests/power/units.py`` on each run's
``power/instances.tsv``, ``runs/reports/019-units.rpt``; buffers are the
port, hold and repair buffers and the other cells outside the units; logic
is sign-off's total less its SRAM power.)

================================ ============= ============= ===============
Figure (mW)                      1.1           1.2           1.2.1
================================ ============= ============= ===============
Workload: total                  187.8         183.6         182.4
Workload: logic                  40.6          36.4          35.2 (-13.3%)
Workload: sequential             20.4          16.4          15.9
Workload: combinational          11.4          11.4          11.2
Workload: clock network          8.8           8.7           8.1
Stores run: total                165.0         158.8         156.8
Stores run: logic                18.3          12.1          10.1 (-44.8%)
Stores run: sequential           8.8           3.8           2.9
Stores run: combinational        3.8           3.7           3.5
Stores run: clock network        5.7           4.6           3.7
================================ ============= ============= ===============

The stores run (``+test=stores``, 7,355 ns of activity) was the workload of
a ``signoff run --only power`` on this layout (a build of 2d7eeff whose
final DEF is byte-identical to run 019's) with sign-off's other power
settings; ``runs/reports/019-units_stores.rpt`` has its units. The logic
leaks 26 uW at the power corner, so Vt was again left alone. The final
netlist has no SLVT cell and 15.8% of its cell area in LVT, most of it in
the clock tree and the lanes (``runs/reports/019-vt_final.rpt``; 1.1 had
14.3%).

The clock network draws 0.6 mW less on the workload than in release 1.2:
the 504 copies of the rotate amounts and write-back valids see no clock on
the cycles that move no line or write. Skew across the whole tree rose from
63.9 to 78.7 ps; its source was not traced. The shift mode, in which every
register is a port register, follows it (63.3 ps against 250 allowed).

Not done
--------

- Clock tree cells were not resized by hand; the tree builder's buffers
  (BUFx4 to BUFx12, LVT) stand.
- Gate copies by slice (record 016) were not tried again.
- The release run needs the ``trf:rtl`` row to stay open, and release bars
  let no row stay open, so it fails on the two ``tool:`` rows, as releases
  1.0 and 1.1 did.
