Release 2.0: clean sign-off of both grades
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit
2f09618 with an empty home folder, from 17:22 to 19:03 (100 minutes). It
built and signed off ``trf`` (release 1.3 rebuilt from its commit and the
metal-only change of release 1.3.1) and then ``trf-1500``, and wrote both
grades' rows of ``runs/signoff.csv``::

    SIGNOFF OPEN trf (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN trf-1500 (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record

trf's final DEF (4487cc79...) and netlist (2c6e120e...) are those of runs 025
and 026, and every trf figure equals run 025's. The final DEF of trf-1500
(b8d7b0dd...) is byte-identical to the build of record 028 with the clock
repeaters and to the one CI built from the same commit. Its committed views
equal the rebuilt ones (sign-off's rebuilt check, 6 of 6).

trf-1500
--------

============================== ========================================
Check or figure                Result
============================== ========================================
slack                          36 of 36: setup +14.1 ps (func, SS), hold +9.7 ps (FF), shift setup +994.7 ps
clocks                         10 of 10: spread 56.0 ps, port registers 18.4 ps (func, SS) and 37.6 ps (shift)
frozen                         3 of 3 against trf's final DEF: pins, pin order, outline unchanged
power                          195.2 mW on the workload at 0.666 ns (SRAMs 155.9 mW)
ir                             VDD 2.67%, VSS 2.61%
drc                            OPEN: M4.S.2, 230 markers, all inside the SRAM abstract (``tool:`` row)
rtl                            OPEN: 4 of 6, 452 registers unpaired, 5,746 next states (``tool:`` row)
equiv, gatesim                 6 of 6, 24 of 24
coverage, mutants              100% lines and branches, 30 of 30 and 20 of 20
placement, routing, lvs        pass, 0 router violations, 7 of 7
sdc, constrained, exceptions   20 of 20, 19 of 19, pass
============================== ========================================

The synthesized netlist has 52,203 cells and the final one 73,588 placed
cells (11,852 um2, 71.0% of the core with the SRAMs), 19 of them SLVT
(0.03%): the 19 clock gates enabled from input ports. The SLVT swap after
each setup repair found no path under its margin on this build::

    SLVT swap round 1: 0 paths under 5.0 ps, 0 cells swapped, setup 6.4 ps     (clock tree)
    SLVT swap round 1: 0 paths under 5.0 ps, 0 cells swapped, setup 5.6 ps     (global route)
    SLVT swap round 1: 0 paths under 10.0 ps, 0 cells swapped, setup 10.2 ps   (ECO)

Every own check passed on trf-1500 except the view checks: stages 37.2 ps
apart (limit 80), control registers 29 loads and 101.4 um (32, 150), SLVT
0.03%, pipeline depths 6 and 3, 16 chains shifted, X-check on RTL and
netlist, spare report, outline, floorplan and flow checks, the grade
comparison (footprint, 2,933 pins and 1,544 pin order entries equal to
trf's) and its bad inputs, and ``drc-sram-check`` on the 230 markers. The
clock trace of the final layout is ``runs/reports/029-trf-1500-clock-trace.rpt``,
and ``runs/reports/029-trf-1500-path-classes.rpt`` gives the setup by class of
path, read on the identical build of record 028: every class meets, the
adder's second stage with the least (+9.7 ps).

View checks
-----------

The Liberty check of trf-1500 failed in this run by one period on every
port group (``CHECK views_liberty_FF 48.5 2 FAIL``), and the SDC check on
the committed constraints by 48 ps, because both still read trf's limits
and constraints. With that fixed (commit 3dab840) they passed on the same
build, in the same clone (Liberty 1.4 and 0.5 ps against 2, SDC 0.0 and
0.19 ps against 1). Two of their bad inputs were trf's alone: the short
period looked for ``-period 714.0000`` and the scaled arc changed only
``op_valid``'s arcs, which moved trf-1500's op class by 0.7 ps. Both now
derive from the view they spoil (commit 91841f3) and were rejected on both
grades, trf-1500's on an identical layout with this run's sign-off report.

CI on commit 2f09618 (clean clone, empty home folder): 24 of 25 steps
passed, the trf-1500 view checks failed as above; the run took 30 minutes.

Power
-----

================================ ============== =================
Power on the workload            trf, 1.4 GHz   trf-1500, 1.5 GHz
================================ ============== =================
Total                            183.8 mW       195.2 mW
SRAMs                            147.2 mW       155.9 mW
Sequential                       16.2 mW        17.2 mW
Combinational                    12.1 mW        13.2 mW
Clock network                    8.4 mW         8.8 mW
Logic leakage (RVT, LVT, SLVT)   8.6, 19.5, 0   8.5, 21.5, 0.5 uW
================================ ============== =================

The leakage split comes from ``tests/power/units.py`` on each grade's power
table; ``runs/reports/029-trf-1500-units.rpt`` has trf-1500's by unit.

Not run here: the release runs, which record 030 gives.
