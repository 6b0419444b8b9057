Release 1.2: release run
========================

``signoff run signoff/trf.toml --release -j 8`` was run in a clean clone of
commit 306f4fb, beside the locked limits, on the build of run 017 (the
design, flow and views of a021cf7; 306f4fb adds ``runs/signoff.csv``, the
documents and the pending list without the ``trf:rtl`` row). It took 56
minutes on 8 jobs.

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 254 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  clocks       10 of 10 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL trf (not signed off): 29 passed; failed: drc;
    not applicable: frozen, antenna, levels, faults

The release bars let no item stay open, so the one remaining ``tool:`` row,
the M4.S.2 markers inside the SRAM abstract, fails here where run 017 left
it open. Every other check passed, lock and record included, and sign-off's
RTL check passes on this netlist. The figures are those of run 017.
Release 1.2 is commit 306f4fb with this record and the README's releases
row added after it. It is not signed off, and the control register fanout
own check fails on it (record 017).
