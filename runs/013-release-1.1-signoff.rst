Release 1.1: full sign-off and record from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
4e67d49 with an empty build folder: the inset core of record 012 with
``scan_en`` timed in the flow, the ECO's 11 ps of hold and the port gate
moves of the clock tree step (none was needed on this design). It rebuilt
every stage to GDS (about 9 minutes on 8 threads), the views and the clock
report, ran the sign-off command on 8 jobs (69 minutes, 60 of them in the
shift mode's port audits), then the own checks and their bad inputs. The
final DEF was byte-identical to the scratch build of the same commit.

Verdict
-------

::

    SIGNOFF OPEN trf (not signed off): 27 passed; open: rtl, drc;
    not applicable: frozen, antenna, levels, faults, record

The two open checks fail only on the two ``tool:`` rows, tried again here
with sign-off 1.6d: the RTL check leaves the 597 register copies unpaired
(6,438 of 17,123 next states and the four ``array_b_row`` outputs), and the
deck gives 254 M4.S.2 markers inside the SRAM abstract, every one a pin and
stripe edge by ``make drc-sram-check``. Record wrote its 14 figures to
``runs/signoff.csv``.

====================== ==============================================================================
Check                  Result
====================== ==============================================================================
slack                  36 of 36; setup +14.8 ps at SS, hold +10.5 ps at FF, shift setup +1,051 ps at SS
clocks                 10 of 10; port registers within 15.1 ps of the mean in func (35.7 allowed), 19.6 ps in shift (250 allowed)
ir                     VDD 2.62% (18.3 mV) at the east-most SRAM's clock buffer, VSS 2.00% (14.0 mV)
power                  187.8 mW on the workload, 147.2 mW of it in the SRAMs
routing, lvs           0 router violations; 7 of 7
drc                    M4.S.2 254 (SRAM abstract, ``tool:``); 56,749 markers in 12 stock rules
equiv, gatesim         6 of 6, 24 of 24
bench, coverage        15 of 15; 100% of lines and branches
mutants                30 of 30, 20 of 20 in control
rebuilt, lock          6 of 6 committed views; the locked limits are the project's copies
goals                  die 23,354 um2, aspect 4.0, core 23,189 um2
====================== ==============================================================================

Own checks
----------

::

    CHECK slvt 0.00 25 PASS
    CHECK pipeline_a_read_to_port 3 4 PASS
    CHECK pipeline_c_read_to_write 6 9 PASS
    CHECK stages 53.5 80 PASS
    CHECK fanout_loads 29 32 PASS
    CHECK fanout_net_length 115.9 150 PASS
    CHECK scan 16 16 PASS
    CHECK xcheck_rtl 0 0 PASS
    CHECK xcheck_netlist 0 0 PASS
    CHECK views_liberty_SS 1.3 2 PASS
    CHECK views_liberty_FF 0.6 2 PASS
    CHECK views_sdc_func_signoff 0.39 1 PASS
    CHECK views_sdc_shift_signoff 0.22 1 PASS
    CHECK sram_m4_markers 0 0 PASS
    outline: PASS, no shape beyond the die

This is the first full ``make signoff`` with the SDC view check as changed
after run 010; it printed 0.39 ps (func) and 0.22 ps (shift) against its
1 ps. Every bad input of every own check was rejected, the outline check's
shape moved past the north edge and the floorplan check's row on the south
edge included.

Figures against run 010
-----------------------

================================ =============== ===============
Figure                           Run 010 (1.0)   Run 013 (1.1)
================================ =============== ===============
Setup at SS, func                +8.9 ps         +14.8 ps
Hold at FF                       +10.0 ps        +10.5 ps
Setup at SS, shift               +665 ps         +1,051 ps
Port registers, func             25.1 ps (1)     15.1 ps
Port registers, shift            25.1 ps (1)     19.6 ps
VDD drop                         2.44%           2.62%
VSS drop                         2.06%           2.00%
M4.S.2 markers (SRAM abstract)   228             254
Stage spread                     53.6 ps         53.5 ps
Longest control net              108.7 um        115.9 um
Placed cells                     72,009          71,235
Routed cells in the core         n/a             69.8%
================================ =============== ===============

(1) Run 010 recorded only the larger of the two modes.

The VDD drop rose by 0.18 points and stays under the 2.85% that this
release holds to. Its worst point is the clock buffer of the east-most SRAM
of group 1, as in run 010. The core lost its two edge rows, so the cells
and the rails stand 0.7% closer together, and the M8 straps moved with the
core's centre.

Not checked in this run
-----------------------

Nothing was left out. The release bars are record 014.
