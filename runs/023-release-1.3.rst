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

Layout checksums
----------------

The build of run 022, which this release run read, has these files
(``sha256sum``, paths under ``build/trf``). A rebuild of commit ce5847a or
later at the flow's fixed thread counts gives the same final DEF (the CI
build of 57c3be8 did) and the same netlists. The GDS carries the time it
was written, so its checksum holds for this build alone.

::

    a7d108c185744c9248b3eb645d3748b3649111ff35b3fb189446f79a38833f49  final/trf.def
    bd662ab74e7cca29f1f6df711b463e96a68d981385433a30caf0f0ba03573d7b  final/trf.v
    b77470c18a902eb4b68abb65e32f55d16a0eebf9e12443ed046240c39ae9db24  final/trf.gds
    6616e2ff5df0b1898562bbfa7f609513c4c96b682737c11b63a53eb2f891f99d  synth/trf.v
    68bee293c99050ed8ec9849ba8ba90b8d0c3bb71fde1340d4149f1065486fc8d  spares/spares.csv
