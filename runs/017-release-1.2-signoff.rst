Release 1.2: full sign-off and record from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
a021cf7 (the gated RTL of record 016 on release 1.1's flow) with an empty
build folder. The final DEF was byte-identical to the scratch build of
record 016. The sign-off command took 62 minutes on 8 jobs beside two other
runs.

Verdict
-------

::

    SIGNOFF OPEN trf (not signed off): 28 passed; open: drc;
    not applicable: frozen, antenna, levels, faults, record

Only drc is open, on its ``tool:`` row (254 M4.S.2 markers inside the SRAM
abstract, all pin and stripe edges by ``make drc-sram-check``). Sign-off's
RTL check passed, 7 of 7, and noted that nothing fails under the pending
row ``trf:rtl`` any more; the row was removed after this run. ``make
signoff`` itself ended with an error, because one own check failed (below).

====================== ==============================================================================
Check                  Result
====================== ==============================================================================
slack                  36 of 36; setup +14.2 ps at SS, hold +10.1 ps at FF, shift setup +1,331 ps at SS
clocks                 10 of 10; port registers within 16.8 ps of the mean in func (35.7 allowed), 45.5 ps in shift (250 allowed); skew 63.9 ps
ir                     VDD 2.52% (17.6 mV), VSS 1.92% (13.4 mV)
power                  183.6 mW on the workload, 147.2 mW of it in the SRAMs
routing, lvs           0 router violations; 7 of 7
rtl, equiv, gatesim    7 of 7, 6 of 6, 24 of 24
bench, coverage        15 of 15; 100% of lines and branches
mutants                29 of 30, 20 of 20 in control
rebuilt, lock          6 of 6 committed views; the locked limits are the project's copies
size                   50,991 synthesized cells
====================== ==============================================================================

Own checks
----------

::

    CHECK slvt 0.00 25 PASS
    CHECK pipeline_a_read_to_port 3 4 PASS
    CHECK pipeline_c_read_to_write 6 9 PASS
    CHECK stages 58.3 80 PASS
    CHECK fanout_loads 40 32 FAIL
    CHECK fanout_net_length 158.0 150 FAIL
    CHECK scan 16 16 PASS
    CHECK xcheck_rtl 0 0 PASS
    CHECK xcheck_netlist 0 0 PASS
    CHECK views_liberty_SS 1.3 2 PASS
    CHECK views_liberty_FF 0.5 2 PASS
    CHECK views_sdc_func_signoff 0.05 1 PASS
    CHECK views_sdc_shift_signoff 0.06 1 PASS
    CHECK sram_m4_markers 0 0 PASS
    outline: PASS, no shape beyond the die

All 38 bad inputs of the own checks were rejected.

The fanout check fails on the sequencer's C group select and A group
select::

    register                                   loads  scan longest_um
    u_sequencer.c_group_s1$_DFF_P__clone3         40     1       17.9
    u_sequencer.c_group_s1$_DFF_P_                39     1       27.1
    u_sequencer.c_group_s1$_DFF_P__clone2         38     1       15.5
    u_sequencer.c_group_s1$_DFF_P__clone1         36     1       20.0
    u_sequencer.c_group_s1$_DFF_P__clone7         33     1       14.7
    u_sequencer.c_group_s1$_DFF_P__clone14        33     1       18.1
    u_sequencer.a_group_s1$_DFF_P_                 9     1      158.0

The cloning step gives each copy at most 31 sinks within 150 um, counted
at global placement, and ``c_group_s1``'s copy 3 had 31 there (30 and its
own scan input). In the final database it drives 40: nine of them are
``remapN`` cells that the timing repairs' remapping move made later, which
rebuilds a gate as several, each reading the register. A scratch build
that turned off the repairs' gate copying and tightened the cloning span
to 120 um gave the same netlist, so neither is the cause. Release 1.1 met
both bars (29 loads, 115.9 um). A scratch build with the remapping move
turned off in every repair (``-skip_remap``) stopped at global route with
setup at -64.3 ps, beyond the flow's -35 ps bar, so the move cannot simply
go. A recount and a further copy after the repairs, or remapping kept off
these nets only, remain to be tried; the miss is not closed in this
release.

Power against release 1.1
-------------------------

================ ============= ============= ========
Unit (mW)        1.1 (run 013) 1.2 (run 017) Change
================ ============= ============= ========
Lanes            6.58          6.87          +0.29
Groups           4.02          3.97          -0.05
Load             3.58          1.71          -1.87
Rotator          3.54          3.58          +0.04
Store            1.89          1.71          -0.18
Op queue         1.13          0.12          -1.01
Rename           0.38          0.38          0
Sequencer        2.23          1.20          -1.03
Array port       1.93          1.85          -0.08
Top level        1.50          1.24          -0.26
Clock tree       8.78          8.69          -0.09
Buffers          5.03          5.10          +0.07
Logic            40.6          36.4          -10.2%
================ ============= ============= ========

(Unit rows from ``tests/power/units.py`` on each run's
``power/instances.tsv``; logic is sign-off's total less its SRAM power.)

An idle-heavy case
------------------

The store run of the bench (``+test=stores``) was taken as the workload in
two ``signoff run --only power`` runs with sign-off's other power settings
unchanged, one on each release's layout (7,355 ns of activity each):

================ ============= ============= ========
Figure (mW)      1.1           1.2           Change
================ ============= ============= ========
Total            165.0         158.8         -3.8%
Logic            18.3          12.1          -33.9%
Sequential       8.8           3.8           -56.9%
Combinational    3.8           3.7           -1.4%
Clock network    5.7           4.6           -19.8%
================ ============= ============= ========

Most of that run's cycles move no data, so the gated banks hold and their
flops and subtrees see no clock.
