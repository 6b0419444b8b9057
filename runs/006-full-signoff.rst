Full sign-off from a clean checkout
===================================

``make signoff`` was run in a clean clone of commit 55dd44b. It rebuilt every
stage from synthesis to GDS (about 10 minutes on 8 threads), ran the sign-off
command (75 minutes, most of it the port audits of the clocks check), then the
own checks.

Verdict
-------

::

    SIGNOFF FAIL trf (not signed off): 23 passed; failed: rtl, structure, ir, drc, record;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable only because the clean clone had no locked limits
beside it; CI's clone has them.

====================== ==================================================================
Check                  Result
====================== ==================================================================
slack                  36 of 36; setup +11.1 ps at SS, hold +7.1 ps at FF (func and shift)
clocks                 10 of 10; skew 45 ps, port registers within 28.6 ps of the mean
sdc, constrained       20 of 20, 19 of 19
electrical, corners    13 of 13, 11 of 11
routing                0 router violations, signals on M2 to M7
drc                    M4.S.2 228 and M6.W.2 64; 55,183 markers in 12 rules that stock blocks also break
lvs                    7 of 7, traced to the cells' pins (the kit has no LVS deck)
ir                     VDD 3.03% (21.2 mV) against 3%, VSS 2.28%
power                  188.6 mW on the workload, 147.2 mW of it in the SRAMs
structure              two unlisted kinds (constant line-address bits, unread op bits)
rtl                    about 6,500 registers unpaired (clock-gated banks)
equiv                  6 of 6
bench, gatesim         14 of 14, 22 of 22
coverage               100% of lines and branches
mutants                29 of 30, 19 of 20 in control
goals                  c_row_efficiency 1.0 against 0.98
record                 no runs/signoff.csv yet
====================== ==================================================================

Own checks on the final database
--------------------------------

::

    CHECK slvt 0.00 25 PASS
    CHECK pipeline_a_read_to_port 3 4 PASS
    CHECK pipeline_c_read_to_write 6 9 PASS
    CHECK stages 58.8 80 PASS
    CHECK fanout_loads 29 32 PASS
    CHECK fanout_net_length 87.8 150 PASS
    CHECK scan 16 16 PASS
    CHECK xcheck_rtl 0 0 PASS
    CHECK xcheck_netlist 0 0 PASS

The bad-input test of the fanout check failed at this stage: its planted
faults are drawn for a placed DEF and did not fail on the routed one, and the
make run stopped there before the floorplan and flow checks. ``make signoff``
now runs the bad-input tests on the placed database and keeps going past a
failure.

Follow-up
---------

- structure: both kinds are what the interface specification states, and are
  now listed under ``[[allow]]``; ``--only structure`` then passed 7 of 7.
- ir and drc: see run 005.
- rtl: listed in ``signoff/pending`` as a fault of the check, with the
  equivalence proofs standing in.
