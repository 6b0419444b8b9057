Full sign-off and record from a clean checkout
==============================================

``make signoff SIGNOFF_FLAGS=--record`` was run in a clean clone of commit
e69b7e8, with an empty build folder. It rebuilt every stage from synthesis
to GDS (about 10 minutes on 8 threads), the hand-off views and the clock
report, ran the sign-off command on 8 jobs (72 minutes, of which the port
audits of the shift mode took 60 on one thread), then the own checks and
their bad inputs. The final DEF was byte-identical to the one of the last
grid build of run 008.

Verdict
-------

::

    SIGNOFF OPEN trf (not signed off): 26 passed; open: rtl, drc;
    not applicable: lock, frozen, antenna, levels, faults, record

Both open checks fail only on the two ``tool:`` rows of ``signoff/pending``.
Record was not applicable because the run wrote its 14 figures to
``runs/signoff.csv``. Lock was not applicable because the clean clone had no
locked limits beside it; ``signoff lock`` in the project passed, and the
release run (record 011) compared them.

====================== ====================================================================
Check                  Result
====================== ====================================================================
slack                  36 of 36; setup +8.9 ps at SS, hold +10.0 ps at FF, shift setup +665 ps
clocks                 10 of 10; skew 57 ps, port registers within 25.1 ps of the mean (35.7 allowed)
sdc, constrained       20 of 20, 19 of 19 (94,658 timed endpoints)
exceptions             3 of 3 (one exception, no excepted endpoint)
electrical, corners    13 of 13, 11 of 11
routing                0 router violations, signals on M2 to M7
drc                    M4.S.2 228 (SRAM abstract, ``tool:``); 56,872 markers in 12 stock rules
lvs                    7 of 7, traced to the cells' pins
ir                     VDD 2.44% (17.1 mV) at the east-most SRAM, VSS 2.06% (14.4 mV)
power                  188.1 mW on the workload, 147.2 mW of it in the SRAMs
rtl                    6,503 of 17,125 register next states and 4 outputs (``tool:``, run 009)
equiv, gatesim         6 of 6, 24 of 24
bench, coverage        15 of 15; 100% of lines and branches
mutants                30 of 30, 20 of 20 in control
rebuilt                6 of 6 committed views equal the rebuilt ones
goals                  c_row_efficiency 1.0, die 23,354 um2, aspect 4.0
====================== ====================================================================

Own checks on the final database
--------------------------------

::

    CHECK slvt 0.00 25 PASS
    CHECK pipeline_a_read_to_port 3 4 PASS
    CHECK pipeline_c_read_to_write 6 9 PASS
    CHECK stages 53.6 80 PASS
    CHECK fanout_loads 29 32 PASS
    CHECK fanout_net_length 108.7 150 PASS
    CHECK scan 16 16 PASS
    CHECK xcheck_rtl 0 0 PASS
    CHECK xcheck_netlist 0 0 PASS
    CHECK views_lef_pins 0 0 PASS
    CHECK views_liberty_SS 1.3 2 PASS
    CHECK views_liberty_FF 0.6 2 PASS
    CHECK views_sdc_func_signoff 1.49 1 FAIL    (0.28 after the change below)
    CHECK views_sdc_shift_signoff 1.28 1 FAIL   (0.49 after the change below)
    CHECK views_netlist_identical 0 0 PASS
    CHECK sram_m4_markers 0 0 PASS

Every bad input of every own check was rejected except one, below. The full reports of the
stage, fanout and pipeline checks are in ``runs/reports/010-*.rpt``.

The delivered SDC missed sign-off's slack by 1.49 ps (func) and 1.28 ps
(shift) against the 1 ps that its check allows, and the check's bad input
that moves sign-off's slack then passed. The SDC counts its port budgets
from the register nearest the mean clock arrival on the flow's parasitics
(``u_sequencer.delay_token[1][12]``), sign-off from its own
(``u_rename.map_phys[3][0]``), and both worst paths are port paths. The
check was changed to shift the port path groups by the difference of the two
registers' arrivals on sign-off's parasitics, and was run again on this
run's layout and report::

    func: 1.49 ps apart as timed, 0.28 ps after the reference shift (limit 1)
    shift: 1.28 ps apart as timed, 0.49 ps after the reference shift (limit 1)
    CHECK views_sdc_func_reference 0 0 PASS
    CHECK views_sdc_shift_reference 0 0 PASS

All ten of its bad inputs were rejected in that run, ``moved_slack``
included. The rest of ``make signoff`` was not repeated for this change.

Figures against the last full run
---------------------------------

================================ =============== ===============
Figure                           Run 006         Run 010
================================ =============== ===============
Setup at SS                      +11.1 ps        +8.9 ps
Hold at FF                       +7.1 ps         +10.0 ps
Port registers from the mean     28.6 ps         25.1 ps
VDD drop                         3.03%           2.44%
VSS drop                         2.28%           2.06%
Non-stock DRC markers            292             228
Stage spread                     58.8 ps         53.6 ps
Longest control net              87.8 um         108.7 um
Mutants, all and control         96.7%, 95%      100%, 100%
Placed cells                     71,072          72,009
================================ =============== ===============
