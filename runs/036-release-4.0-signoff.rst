Release 4.0: clean sign-off of the three levels
===============================================

Each level ran ``make GRADE=LEVEL SIGNOFF_JOBS=5 signoff-grade
SIGNOFF_FLAGS=--record`` in a clean clone of commit f43a2dd of its own,
with an empty home folder, all three side by side from 22:25 (five sign-off
jobs each, so that three runs fit the machine's 47 GB; the most in use was
40 GB). Each built its level from synthesis to GDS, trf-1500 and trf-dense
building trf first, and wrote its level's rows of ``runs/signoff.csv``::

    SIGNOFF OPEN trf (not signed off): 27 passed; open: rtl, drc; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN trf-1500 (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN trf-dense (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record

trf has no frozen table any more, since it is laid out afresh. The SDC
audit was the longest step of each sign-off; trf's sign-off took 81
minutes. The final DEFs are byte-identical to the builds of record 035
and of the committed views:

============ ================================= ===========================
Level        Final DEF, SHA-256                Netlist, SHA-256
============ ================================= ===========================
trf          cbbfb58aaca3...                   4cb2a41d3286...
trf-1500     1ada22cd9bba...                   98d8ab8f6187...
trf-dense    084e61f6e7e0...                   11cd60721180...
============ ================================= ===========================

Figures
-------

================================ ================ ================ ================
Check or figure                  trf              trf-1500         trf-dense
================================ ================ ================ ================
Setup, func, SS (e)              +16.1 ps         +9.3 ps          +10.8 ps
Hold, FF (e)                     +9.2 ps          +8.4 ps          +9.9 ps
Setup, shift, SS (e)             +1,210.4 ps      +940.6 ps        +912.2 ps
Port registers, func SS, shift   23.3, 62.2 ps    26.5, 35.4 ps    26.9, 43.4 ps
Clock skew (sign-off)            84.2 ps          55.2 ps          67.7 ps
IR drop VDD, VSS (e)             2.52%, 2.05%     2.70%, 2.25%     2.86%, 2.20%
Power on the workload (e)        184.2 mW         198.2 mW         186.4 mW
Placed cells, cell area          74,258, 11,910   79,652, 12,387   76,668, 12,132
Utilisation (sign-off)           71.2%            73.3%            80.4%
DRC M4.S.2 (``tool:`` row)       260              260              234
rtl (``tool:`` row)              4 of 6           4 of 6           5 of 6
frozen, goals                    n/a, 5 of 5      3 of 3, 5 of 5   1 of 1, 4 of 4
sdc, clocks, slack               20, 10, 36 of    20, 10, 36 of    20, 10, 36 of
                                 each             each             each
bench, gatesim                   15, 24 of each   15, 24 of each   15, 24 of each
coverage, mutants                100%, 30 and 20  100%, 30 and 20  100%, 30 and 20
                                 of each          of each          of each
Stage spread (own)               63.4 ps          32.3 ps          67.7 ps
Control loads, net (own)         27, 122.4 um     22, 113.2 um     27, 109.1 um
SLVT share (own)                 0%               0.03%            0.01%
================================ ================ ================ ================

(e) rests on the SRAM's typical-only model, derated to the corner. The
bench's kernel sections gave 0.8327 C rows per cycle over kernel 2's
passes 3 to 16 and two moving passes in kernel 2, none in kernel 1, in
every section; ``c_row_efficiency`` stayed 1.000.

Own checks
----------

Every own check ran after the sign-off in each clone. On trf-1500 and
trf-dense all passed and 50 and 53 bad inputs were rejected. On trf two
checks failed on the new constraints, and their bad inputs were rejected
for the wrong reason:

- The SDC view check read the delivered and committed SDC with
  ``timing_corner`` unset, so both took the FF figure of the SRAM derate
  early at SS and read hold 5.24 ps away from sign-off's SS session
  (``CHECK views_sdc_func_signoff 5.24 1 FAIL``). The check now sets the
  slow corner (commit 59b5071). Run again in trf's clone: 0.17 and 0.33 ps
  against the limit of 1, and its ten bad inputs rejected, the moved slack
  by 2.17 ps.
- The flow check timed the placed design with ideal clocks and no SRAM
  clock lead, -7.0 ps at SS (``FAIL flow_check/placed/setup``). The check
  now gives the SRAM clock pins the leads of ``sram_clock_leads`` (commit
  f4b2fcb). Run again in trf's clone: +4.5 ps placed, +11.1 ps routed.

Both fixes were copied into the three clones before trf-1500's and
trf-dense's own checks ran, so those ran the fixed checks; the clones are
otherwise commit f43a2dd. ``make equiv`` on trf's layout (same DEF, in the
working tree) proved the synthesized and final netlists equal to the RTL,
both jobs; CI's equivalence steps cover trf-1500 and trf-dense.

The ``tool:`` rows of each level were read again on these layouts: the
M4.S.2 markers are all SRAM pin and supply stripe pairs inside the abstract
(``make drc-sram-check`` passed on each), and the RTL check leaves 445, 445
and 441 layout copies unpaired (trf and trf-1500 also the four
``array_b_row`` registers).

Against release 3.0's layouts, setup at SS is +3.2, -4.8 and -5.7 ps and
hold at FF -0.4, -1.3 and +1.0 ps, with the SRAM's clock to output at SS
109 ps longer. The register clock spread grew from 51.4, 56.0 and 55.7 ps to
83.9, 59.7 and 68.9 ps (``make clock-report``), and trf's shift port
registers lie 62.2 ps from the mean against 30.6 ps; the latest are the
read address copies, behind the gates whose tree the SRAM read clock's
taps now share. This was not traced further.

CI
--

``.ci/run`` in a clean clone of commit f4b2fcb, with only ``PATH`` and an
empty home folder, passed 32 of 32 steps from 00:10 to 01:05, among them
``make GRADE=trf-1500 equiv`` and ``make GRADE=trf-dense equiv`` (both jobs
equivalent) and every level's early sign-off. It has two steps fewer than
before, the metal-only change's, and takes 55 minutes against the aim of
30, since trf is now built from synthesis too. A run on commit 985ed4e had
failed its flow check on trf's placed design (-7.0 ps, above) and was
stopped.

Not run: the release runs (``--release``) of release 4.0, for lack of time
in the session; they would fail on the two ``tool:`` rows as every release
run since 1.2.1 did.
