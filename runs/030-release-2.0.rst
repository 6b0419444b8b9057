Release 2.0: release runs of both grades
========================================

Release 2.0 is commit 376d341: run 029's build with the trf-1500 rows of
``runs/signoff.csv`` and the pending rows read again on its layout. In the
clean clone of run 029, beside the lock, after ``git pull`` of that commit
(which changed nothing a layout is built from), ``signoff run --release -j 8``
ran for each grade side by side, from 19:05 to 19:46::

    SIGNOFF FAIL trf-1500 (not signed off): 29 passed; failed: rtl, drc; not applicable: antenna, levels, faults
    SIGNOFF FAIL trf (not signed off): 29 passed; failed: rtl, drc; not applicable: antenna, levels, faults

The release bars let no pending row stay open, so the two ``tool:`` rows of
each grade fail, as they did for releases 1.2.1 to 1.3.1 (records 020, 023
and 026):

- drc: M4.S.2, 230 markers on trf-1500 and 254 on trf, inside the SRAM
  abstract (``make drc-sram-check`` in run 029, each grade).
- rtl: 5,746 of 17,142 next states on trf-1500 with the ``array_b_row``
  outputs, and 5,712 of 17,144 on trf, on the unpaired register copies
  (``make equiv`` proves both final netlists).

Every other check passed on both: lock, rebuilt (6 of 6 each), record (16 of
16 each, within 2% of ``runs/signoff.csv``), slack (36 of 36), clocks, sdc,
constrained, exceptions, power, ir, lvs, routing, gatesim, equiv, bench,
coverage, mutants, and frozen: 3 of 3 on trf-1500 against trf's final DEF,
14 of 14 on trf against release 1.3's. The check lines of both runs are in
``runs/reports/030-release.txt``.

CI (``.ci/run`` in a clean clone with an empty home folder) passed 25 of 25
steps on commit 584aa74, which holds this record, in 26 minutes; on the
release commit itself it was not run, and on 2f09618 it passed 24 of 25
(record 029).
