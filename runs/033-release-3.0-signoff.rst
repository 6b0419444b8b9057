Release 3.0: clean sign-off of the three levels
===============================================

Each level ran ``make GRADE=LEVEL signoff-grade SIGNOFF_FLAGS=--record``
(what ``make signoff`` runs for each level in turn) in a clean clone of
commit a4041f9 of its own, with an empty home folder. trf and trf-dense
ran side by side from 23:41 to 00:22 (trf ended at 00:20); trf-1500's
first run, started at 23:50 as a third, was stopped by the machine's out-of-memory
killer inside the sign-off command (three sign-off runs at once outgrew
the 47 GB), and ran again in a fresh clone of the same commit from 00:11
to 00:49. Each level's sign-off wrote its rows of
``runs/signoff.csv``; only trf-dense's are new::

    SIGNOFF OPEN trf (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN trf-dense (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN trf-1500 (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record

Commit a4041f9 builds the layouts of commit 6dc1111; the later commits
change the views' make file (the stage and fanout reports of the final
layout, held by trf-dense's rebuilt check) and documents. The final DEFs
are byte-identical to the builds that records 029 and 032 name:

============ ================================= ===========================
Level        Final DEF, SHA-256                Netlist, SHA-256
============ ================================= ===========================
trf          4487cc79d2ea...                   2c6e120e4529...
trf-1500     b8d7b0dd17cd...                   7bec084257c5...
trf-dense    182acc720fa8...                   58ad46a2841a...
============ ================================= ===========================

trf's and trf-1500's rows of ``runs/signoff.csv`` were written again equal
to run 029's, so the file changed only by trf-dense's 13 rows.

trf-dense
---------

============================== ========================================
Check or figure                Result
============================== ========================================
slack                          36 of 36: setup +16.5 ps (func, SS), hold +8.9 ps (FF), shift setup +1,058.1 ps
clocks                         10 of 10: spread 55.7 ps, port registers 21.4 ps (func, SS) and 32.6 ps (shift)
frozen                         1 of 1 against trf's final DEF: pin order unchanged
goals                          4 of 4: die width 305.64 um, die area 20,960.8 um2
power                          183.8 mW on the workload at 0.714 ns (SRAMs 147.2 mW)
ir                             VDD 2.84% (east end's last SRAM), VSS 2.31%
drc                            OPEN: M4.S.2, 234 markers, all inside the SRAM abstract (``tool:`` row)
rtl                            OPEN: 5 of 6, 446 copies and 5 RTL registers unpaired, 5,878 next states (``tool:`` row)
equiv, gatesim                 6 of 6, 24 of 24
coverage, mutants              100% lines and branches, 2 of 2
placement, routing, lvs        pass, 0 router violations, 7 of 7
rebuilt                        8 of 8: the committed views and the stage and fanout reports
sdc, constrained, exceptions   20 of 20, 19 of 19, pass
============================== ========================================

The synthesized netlist has 51,324 cells and the final one 72,557 placed
cells (11,764 um2), 650 of them SLVT (0.90%), wire 540,317 um on M2 to M7
and none on M8 and M9. Both drc and rtl markers are those of the pending
rows' causes, read again here: ``make GRADE=trf-dense drc-sram-check``
passed on this run's 234 markers (every one an SRAM pin and supply stripe
pair inside the abstract), and the check's own list of points has 446
registers only in the final netlist and 5 only in the RTL, as on the
layout of commit 550683e. ``make GRADE=trf-dense equiv``, run in the same
clone after the sign-off, proved the synthesized and the final netlist
equal to the RTL (``rtl`` and ``clones`` jobs EQUIVALENT, each netlist).

Every own check passed on trf-dense: stages 70.6 ps apart (limit 80),
control registers 24 loads and 115.5 um (32, 150), SLVT 0.90% (25),
pipeline depths 3 and 6 (4, 9), 16 chains shifted, X-check on RTL and
netlist, the view checks (Liberty 1.2 and 0.6 ps against 2, SDC 0.07 and
0.32 ps against 1, LEF, netlist and parasitics), the SRAM marker check,
outline (no shape beyond the die), spare report (77 clusters, 158.3 um2),
floorplan and flow checks, and the grade comparison as a derivative
(north and south pins, widths, layers and west order equal to trf's). Each
check's bad inputs were rejected, 54 in all, the derivative's moved north
pin, moved south pin, swapped west pair and wider die among them.

The layout picture ``images/trf-dense_units.png`` was drawn again from
this run's final database (``make GRADE=trf-dense layout-units-image``).

trf and trf-1500
----------------

trf (release 1.3 rebuilt from its commit, then release 1.3.1's metal-only
change) and trf-1500 gave run 029's figures again: trf setup +12.9 ps,
hold +9.6 ps, 28 passed with rtl and drc open; trf-1500 setup +14.1 ps, hold +9.7 ps, 28 passed with rtl and drc
open, its frozen check 3 of 3 against this run's own build of trf.
Every own check passed on both, and their bad inputs were rejected (49 on
trf, 50 on trf-1500).

Not run here: the release runs, which record 034 gives.
