Release run
===========

``signoff run signoff/trf.toml --release`` was run in a clean clone of
commit 833c58c, beside the locked limits, on the build of run 010 (the
design, flow and views are those of e69b7e8, and 833c58c adds
``runs/signoff.csv``). It took 75 minutes on 10 jobs.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 228 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    FAIL  rtl          4 of 6 items passed
            fail outputs: 4 of 1740 outputs differ from the RTL: array_b_row[0], ... [open: tool: ...]
            fail registers: 6503 of 17125 registers' next states differ from the RTL ... [open: tool: ...]
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL trf (not signed off): 28 passed; failed: rtl, drc;
    not applicable: frozen, antenna, levels, faults

The release bars let no item stay open, so the two ``tool:`` rows of
``signoff/pending`` fail here where run 010 left them open. Every other
check passed, lock and record included: each recorded figure lay within 2%
of ``runs/signoff.csv``. The figures are those of run 010.

This state, commit 3d5b914, was handed to integration as release 1.0
with that verdict. It is not signed off. The release is known by its
commit, because the repository as handed over holds only branch ``main``
and the annotated tag ``v1.0`` made on it did not travel with it. The two
items need a corrected SRAM abstract from the kit and a sign-off command
whose RTL check pairs the layout's register copies.
