Release 1.2.1: release run
==========================

``signoff run signoff/trf.toml --release -j 8`` was run in a clean clone of
commit 42825c0, beside the locked limits, on the build of run 019 (the
design, flow and views of 2d7eeff; 42825c0 adds c3d1638's flow change, after
which a rebuild gives a byte-identical final DEF, ``runs/signoff.csv`` and
the pending list with the ``trf:rtl`` row). It took 52 minutes on 8 jobs.

::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      6 of 6 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 5748 of 17138 registers' next states differ from the RTL ... [open: tool: ...]
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 260 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    PASS  clocks       10 of 10 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL trf (not signed off): 28 passed; failed: rtl, drc;
    not applicable: frozen, antenna, levels, faults

The release bars let no item stay open, so both ``tool:`` rows fail here:
the M4.S.2 markers inside the SRAM abstract, and the RTL check, which does
not pair the register copies on gated clocks (record 019). Every other
check passed, lock and record included. The figures are those of run 019.
Release 1.2.1 is commit 42825c0 with this record and the README's releases
row added after it. It is not signed off.
