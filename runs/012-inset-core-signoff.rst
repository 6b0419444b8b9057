Inset core: first full sign-off
===============================

The core was inset by one row at the north and south edges (commit 499bbce)
so that no rail, via stack or strap of the edge rows reaches past the die,
and the ECO stage was made to start a round whenever setup lies under its
own 10 ps margin (05f0062), after the first inset build left +6.2 ps on the
``op_valid`` port paths. ``make signoff SIGNOFF_FLAGS=--record`` was then
run in a clean clone of ddb44d3 with an empty build folder.

Outline
-------

The outline check (``make outline-check``) reads every layer of the
flattened GDS against the DEF's die. On the layout of release 1.0 it failed::

    layer      edge    shapes  past (nm)  worst shape (um)
    19/0       north     1939        9.0  (0,76.401;305.64,76.419)
    50/0       north      183       27.0  (300.191,76.383;300.449,76.437)
    60/0       south      180       27.0  (152.676,-0.027;152.964,0.027)
    outline: FAIL, 50152 shapes beyond the die

(three of its 42 rows). The cells of the edge rows also reach 22 nm past
their rows on their own base layers. On the inset layout it passed in 7 s::

    die 0.000 0.000 305.640 76.410 um, top cell trf spans (0,0;305.64,76.41) um on 43 layers
    outline: PASS, no shape beyond the die

Its bad input, one M5 shape moved 10 nm past the north edge, was rejected.

Verdict
-------

::

    SIGNOFF OPEN trf (not signed off): 27 passed; open: rtl, drc;
    not applicable: frozen, antenna, levels, faults, record

Both ``tool:`` rows were tried again with sign-off 1.6d and still fail as
before: the RTL check leaves the 597 register copies unpaired (6,438 of
17,123 next states and the four ``array_b_row`` outputs), and M4.S.2 gives
254 markers inside the SRAM abstract, all of them pin and stripe edges by
``make drc-sram-check``. The count rose from 228 because the SRAM row now
sits 48 nm lower (y 27.408) and more of the design's access wires end at
pins that lie on such edges.

======================== =============== ===============
Figure                   Run 010         This run
======================== =============== ===============
Setup at SS, func        +8.9 ps         +16.5 ps
Hold at FF               +10.0 ps        +10.5 ps
Setup at SS, shift       +665 ps         **+95 ps**
Port registers, func SS  25.1 ps         13.2 ps
VDD drop                 2.44%           2.60%
VSS drop                 2.06%           1.95%
Stage spread             53.6 ps         59.4 ps
Longest control net      108.7 um        114.8 um
Placed cells             72,009          70,909
======================== =============== ===============

Shift setup regression
----------------------

The worst shift path runs from ``scan_en`` to the test enable of a clock
gate in the rotator, through 25 buffers of 2.65 ns in all::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_load.u_rotator.g_merge_slice[5].u_gate.u_icg
        2.3398 ^ scan_en (in)
        2.4045 ^ scan_en_port_buffer7067/Y (BUFx4_ASAP7_75t_R)
        ...
        4.9737 ^ rebuffer278/Y (BUFx2_ASAP7_75t_R)
        4.9775 ^ u_load.u_rotator.g_merge_slice[5].u_gate.u_icg/SE
                                        0.0951   slack (MET)

The flow timed no setup from ``scan_en`` behind the tree (a false path in
its functional session), so nothing kept the enable's buffer tree fast, and
its depth followed the placement by chance: about 2.1 ns in run 010 and
2.65 ns here. The flow now gives ``scan_en`` a maximum delay of 2,700 ps
from the clock edge, with the 390 ps outside, where the shift mode's budget
is 3 ns inside the block, so the repairs keep about 0.7 ns of it. Sign-off's
constraints are unchanged. The ECO stage also repairs hold below 11 ps now,
the repairs' 10 ps and 1 ps for extraction, since the extracted hold of the
inset build came within a few tenths of run 010's figure. The clean run of
that change is record 013.

Not checked in this run
-----------------------

Nothing was left out of ``make signoff``. Its figures were not committed to
``runs/signoff.csv``, because the layout changed before the release run.
