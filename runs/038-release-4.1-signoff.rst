Release 4.1: clean sign-off of the three levels
===============================================

Two clean sign-offs were run, each level in a clean clone of its own with
an empty home folder, all three side by side with five sign-off jobs each
(``make GRADE=LEVEL SIGNOFF_JOBS=5 signoff-grade SIGNOFF_FLAGS=--record``).
The first, on commit 904a21a, failed two own checks on trf. Their causes
were fixed in the flow (commit c946588), and the second, on that commit,
gives the figures of release 4.1.

First run, commit 904a21a
-------------------------

The sign-off command read the same verdict on every level as on release
4.0 (SIGNOFF OPEN, 27 checks passed on trf and 28 on trf-1500 and
trf-dense, open: rtl, drc as ``tool:`` rows). The mutant check caught all
30 mutants and 20 of 20 control mutants on trf, mutant 13 (the ``c_due``
term) among them, by the review run's new lone C read section. Setup at SS
was +9.6, +10.9 and +12.4 ps and hold at FF +11.0, +9.8 and +9.4 ps.

Two own checks failed on trf, while trf-1500 and trf-dense passed all of
theirs:

- ``FAIL flow_check/placed/setup: -4.0 ps at SS``. The placed design, timed
  with ideal clocks and the SRAM clock leads, missed on one rename path
  (``u_op_queue.g_entry[0].data_q[9]`` to ``u_rename.dispatch_q``). The
  detailed placement stage repaired setup without the leads, so its worst
  paths were SRAM read paths (-9.9 ps) that the tree mends, and repair
  stopped with the rename path still short.
- ``CHECK views_liberty_SS 2.0 2 FAIL``. The SS model read cache input
  hold 2.0 ps more optimistic than the flat timing. A trial layout with the
  first fix alone read 3.1 ps on trf-1500, at ``cache_rsp_data[63]``: the
  model put 22.96 ps on the port's driver against 20.69 ps flat. That port
  had no buffer at its pin. The timing-driven global placement had buffered
  the port nets itself and placed those buffers on the way to the loads,
  57 um from the pin there and up to 128 um on other trials, so the
  neighbour's driver saw a long wire, which the model lumps into the pin
  capacitance.

Fixes (commit c946588):

- The detailed placement stage gives the SRAM clock pins their leads
  (``sram_clock_leads``) before repair, as the placed flow check does.
- The port nets are held (``dont_touch``) during global placement. The
  detailed placement stage then buffers every signal port at its pin and
  holds the net between pin and buffer through the later repairs.

On the new layouts (flow's figures, ps):

=========== ============== ============== ============== ================ ==========
Level       Placed setup   Routed setup   Routed hold    Liberty SS check Router DRC
=========== ============== ============== ============== ================ ==========
trf         -4.0 / +40.2   +10.2 / +10.4  +11.3 / +12.2  2.0 / 1.7        0 / 0
trf-1500    +9.3 / +31.4   +8.2 / +9.1    +10.4 / +11.1  1.4 / 1.4        0 / 0
trf-dense   +10.6 / +39.8  +7.9 / +11.0   +10.4 / +10.8  1.3 / 1.3        0 / 0
=========== ============== ============== ============== ================ ==========

Before / after each pair. The Liberty figure is the largest difference
between model and flat slack at SS over the port groups, against the
check's 2 ps. The farthest first cell of a port lay 85.4 um from its pin on
the first run's trf layout and 77.4 to 112.4 um on the trial layouts with
the first fix alone. After both fixes the farthest input buffer lies 23.7
to 30.2 um from its pin and the farthest output buffer 40.8 to 49.5 um.
The north and south pins stand 0.25 and 0.20 um apart, so the legalizer
spreads their buffers along the edge.

Second run, commit c946588
--------------------------

Each level built itself from synthesis to GDS (trf-1500 and trf-dense
build trf first), ran the sign-off command and every own check, and wrote
its rows of ``runs/signoff.csv``::

    SIGNOFF OPEN trf (not signed off): 27 passed; open: rtl, drc; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN trf-1500 (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN trf-dense (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record

Every own check passed on every level and every bad input was rejected.
The final DEFs are byte-identical to the main build's, from which the
committed views and pictures come:

============ ==========================
Level        Final DEF, SHA-256
============ ==========================
trf          8d7c49ece332...
trf-1500     1f85595cd853...
trf-dense    4fe0fd011b1c...
============ ==========================

================================ ================ ================ ================
Check or figure                  trf              trf-1500         trf-dense
================================ ================ ================ ================
Setup, func, SS (e)              +11.6 ps         +10.4 ps         +9.7 ps
Hold, FF (e)                     +11.6 ps         +10.3 ps         +9.9 ps
Hold, SS (e)                     +16.7 ps         +26.0 ps         +21.7 ps
Setup, shift, SS (e)             +1,119.2 ps      +995.3 ps        +1,061.0 ps
Port registers, func SS, shift   29.8, 56.8 ps    19.0, 32.9 ps    19.9, 44.3 ps
Clock skew (sign-off)            77.3 ps          53.1 ps          69.4 ps
Register clock spread (own)      80.2 ps          54.1 ps          67.6 ps
IR drop VDD, VSS (e)             2.53%, 1.98%     2.73%, 2.12%     2.86%, 2.03%
Power on the workload (e)        184.6 mW         196.2 mW         186.2 mW
Placed cells, cell area          76,528, 12,137   77,620, 12,123   78,682, 12,296
Utilisation (sign-off)           72.2%            72.1%            81.2%
DRC M4.S.2 (``tool:`` row)       230              260              234
rtl (``tool:`` row)              4 of 6           5 of 6           4 of 6
frozen, goals                    n/a, 5 of 5      3 of 3, 5 of 5   1 of 1, 4 of 4
sdc, clocks, slack               20, 10, 36 of    20, 10, 36 of    20, 10, 36 of
                                 each             each             each
bench, gatesim                   15, 24 of each   15, 24 of each   15, 24 of each
coverage, mutants                100%, 30 and 20  100%, 30 and 20  100%, 30 and 20
                                 of each          of each          of each
Stage spread (own)               67.6 ps          38.5 ps          48.0 ps
Control loads, net (own)         27, 110.9 um     25, 119.8 um     26, 132.5 um
SLVT cells (own)                 0                25               0
Liberty model against flat, SS   1.7 ps           1.4 ps           1.3 ps
================================ ================ ================ ================

(e) rests on the SRAM's typical-only model, derated to the corner. Hold at
SS includes the SRAM hold check at 79 ps. The register clock spread is the
late arrival without derates in ``make clock-report``. The bench gave
0.855 C rows per cycle over kernel 2's passes 3 to 16 in every kernel
section, two moving passes in kernel 2 and none in kernel 1, a longest
moving pass of 26 cycles in the single move and the mix, and a start gap
of 12 cycles after the lone C read.

Against release 4.0's layouts (run 036), setup at SS is -4.5, +1.1 and
-1.1 ps and hold at FF +2.4, +1.9 and 0.0 ps. trf's hold at FF now meets
the ECO stage's own 11 ps margin; trf-1500 and trf-dense stay under it by
0.7 and 1.1 ps (sign-off's bar is met). The register clock spread went from
83.9, 59.7 and 68.9 ps to 80.2, 54.1 and 67.6 ps, still over the 40 ps
aimed at, and trf's shift port registers lie 56.8 ps from the mean (62.2
before), against the project's 30 ps. The latest registers are still the
sequencer's read address copies. trf-dense's VDD drop is 2.86%, 0.01
points over the 2.85% aim.

The ``tool:`` rows were tried again with the sign-off command's current
version: the M4.S.2 markers are all SRAM pin and supply stripe pairs inside
the abstract (``make drc-sram-check`` passed on each level), and the RTL
check leaves 446, 442 and 448 registers unpaired, the layout's gated copies
(trf and trf-dense also the four ``array_b_row`` registers).

CI
--

``.ci/run`` in a clean clone of commit a01a62e (the layouts' commit with
the pending rows read again), with only ``PATH`` and an empty home folder,
passed 32 of 32 steps from 09:55 to 10:38, in 43 minutes against the aim of
30.

Not run: the release runs (``--release``) of release 4.1. They would fail
on the two ``tool:`` rows as every release run since 1.2.1 did.
