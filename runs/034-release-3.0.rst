Release 3.0: release runs of the three levels
=============================================

Release 3.0 is commit 9bbc368: run 033's builds with trf-dense's rows of
``runs/signoff.csv``, its pending rows naming the final layout, and the
documents. In each of run 033's clean clones, beside the lock, after ``git
pull`` of that commit (which changed nothing a layout is built from),
``signoff run signoff/LEVEL.toml --release -j 8`` ran on the level the
clone had built: trf and trf-dense side by side from 00:49 to 01:19, and
trf-1500 after them, from 01:19 to 01:48, since three sign-off runs
at once had outgrown the machine's memory in run 033::

    SIGNOFF FAIL trf-dense (not signed off): 29 passed; failed: rtl, drc; not applicable: antenna, levels, faults
    SIGNOFF FAIL trf (not signed off): 29 passed; failed: rtl, drc; not applicable: antenna, levels, faults
    SIGNOFF FAIL trf-1500 (not signed off): 29 passed; failed: rtl, drc; not applicable: antenna, levels, faults

The release bars let no pending row stay open, so the two ``tool:`` rows of
each level fail, as they did for releases 1.2.1 to 2.0 (records 020, 023,
026 and 030):

- drc: M4.S.2, 234 markers on trf-dense, 230 on trf-1500 and 254 on trf,
  inside the SRAM abstract (``make drc-sram-check`` in run 033, each
  level).
- rtl: 5,878 of 17,141 next states on trf-dense, 5,746 of 17,142 on
  trf-1500 with the ``array_b_row`` outputs, and 5,712 of 17,144 on trf,
  on the unpaired register copies (``make equiv`` proves the final
  netlists; trf-dense's in run 033).

Every other check passed on all three: lock, rebuilt (8 of 8 on trf-dense,
the stage and fanout reports of its final layout among them, 6 of 6 on the
others), record (15 of 15 on trf-dense, 16 of 16 on trf, 16 of 16 on
trf-1500, within 2% of ``runs/signoff.csv``), goals (4 of 4 on trf-dense:
die width and area), slack (36 of 36), clocks, sdc, constrained,
exceptions, power, ir, lvs, routing, gatesim, equiv, bench, coverage,
mutants, and frozen: 1 of 1 on trf-dense (pin order against trf's final
DEF), 3 of 3 on trf-1500 and 14 of 14 on trf against release 1.3's. The
check lines of the three runs are in ``runs/reports/034-release.txt``.

``make signoff``
----------------

Run 033 ran each level's part of ``make signoff`` in a clone of its own.
``make signoff SIGNOFF_FLAGS=--record`` itself, the three levels one after
the other in one clean clone of commit 9bbc368 with an empty home folder,
ran from 01:19 to 03:13 (114 minutes, beside the release runs and CI) and
gave the same::

    SIGNOFF OPEN trf (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN trf-1500 (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record
    SIGNOFF OPEN trf-dense (not signed off): 28 passed; open: rtl, drc; not applicable: antenna, levels, faults, record

with the same final DEFs (4487cc79..., b8d7b0dd17cd..., 182acc720fa8...),
``runs/signoff.csv`` unchanged, every own check passing and 152 bad inputs
rejected over the three levels.

CI
--

CI was not run on the release commit itself. On commit 7e261fb, which
holds this record without its last two sections, ``.ci/run`` in a clean
clone with only ``PATH`` and an empty home folder in its environment
passed 34 of 34 steps in 27 minutes, trf-dense's flow, checks, views,
grade comparison, band report and early sign-off among them.
