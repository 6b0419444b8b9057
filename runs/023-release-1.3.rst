Release 1.3: release run
========================

``signoff run signoff/trf.toml --release -j 8`` was run in a clean clone of
commit 2f2d59b, beside the locked limits, on the build of run 022 (the
design, flow and views of ce5847a; 2f2d59b adds ``runs/signoff.csv`` and the
pending list brought to run 022's figures). Its output went to a folder of
its own, so the build's sign-off folder of run 022 was kept. It took 50
minutes on 8 jobs.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 254 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    FAIL  rtl          5 of 6 items passed
            fail registers: 5720 of 17142 registers' next states differ from the RTL ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL trf (not signed off): 28 passed; failed: rtl, drc;
    not applicable: frozen, antenna, levels, faults

The release bars let no item stay open, so both ``tool:`` rows fail here, as
in release 1.2.1 (record 020): the M4.S.2 markers inside the SRAM abstract,
and the RTL check, which does not pair the register copies on gated clocks
(records 019 and 022). Every other check passed, lock and record included,
and the figures are those of run 022. Release 1.3 is commit 2f2d59b; the
records, documents and the spare report's table came after it. It is not
signed off.
