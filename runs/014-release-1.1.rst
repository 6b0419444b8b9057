Release 1.1: release run
========================

``signoff run signoff/trf.toml --release -j 8`` was run in a clean clone of
commit 3000880, beside the locked limits, on the build of run 013 (the
design, flow and views of 4e67d49; 3000880 adds ``runs/signoff.csv`` and
the documents). It took 62 minutes on 8 jobs while other runs shared the
machine.

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      6 of 6 items passed
    FAIL  rtl          4 of 6 items passed
            fail outputs: 4 of 1740 outputs differ from the RTL: array_b_row[0], ... [open: tool: ...]
            fail registers: 6438 of 17123 registers' next states differ from the RTL ... [open: tool: ...]
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 254 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  clocks       10 of 10 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL trf (not signed off): 28 passed; failed: rtl, drc;
    not applicable: frozen, antenna, levels, faults

As for release 1.0, the release bars let no item stay open, so the two
``tool:`` rows fail here where run 013 left them open. Every other check
passed, lock and record included: each recorded figure lay within 2% of
``runs/signoff.csv``. The figures are those of run 013. Release 1.1 is
commit 3000880 with this record and the README's releases table added
after it; it is not signed off.
