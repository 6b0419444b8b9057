Release 1.3.1: release run
==========================

``signoff run signoff/trf.toml --release -j 8`` was run in a clean clone of
commit 96accb1, beside the locked limits, with its output in a folder of its
own. Commit 96accb1 adds ``runs/signoff.csv`` and the pending list brought to
run 025's figures to commit 3498381, which run 025 built; nothing that the
layout is built from differs between them.

A first release run, on the build of run 025, was cut off when its machine
was shut down, and that build was lost with it. The build that this run read
came from ``make signoff SIGNOFF_FLAGS=--record`` in the same clean clone of
96accb1, with an empty build folder and an empty home folder, on the machine
that replaced it: it synthesized the new RTL, rebuilt release 1.3 from commit
2f2d59b and matched its checksums, applied the metal-only change, wrote the
GDS, the views and the clock reports, and ran the sign-off command and every
own check in 50 minutes (the CI run of c19eed3 beside it for the first 17).
That sign-off run ended as run 025 did, **SIGNOFF OPEN**, 28 passed, open
rtl and drc, and the ``runs/signoff.csv`` that it wrote is byte-identical to
the committed one. Every own check passed, and every bad input was rejected.
The release run then took 47 minutes on 8 jobs.

::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  frozen       14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 254 of 'Min. horizontal spacing between M4 : 40nm' ... [open: tool: ...]
    FAIL  rtl          5 of 6 items passed
            fail registers: 5712 of 17144 registers' next states differ from the RTL ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed
    PASS  clocks       10 of 10 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF FAIL trf (not signed off): 29 passed; failed: rtl, drc;
    not applicable: antenna, levels, faults

(The excerpt keeps the lines named here; the other 20 checks passed. Every
check line is in ``runs/reports/026-release.txt``.)

The release bars let no item stay open, so both ``tool:`` rows fail here, as
in releases 1.2.1 and 1.3 (records 020 and 023): the M4.S.2 markers inside the
SRAM abstract, and the RTL check, which leaves the same 447 register copies
without a partner as in runs 022 and 025. The frozen check passed, 14 of 14,
against release 1.3's final DEF. Every other check passed, lock and record
included, and every figure equals run 025's (setup +12.9 ps at SS, hold
+9.6 ps at FF, 183.84 mW). Release 1.3.1 is commit 96accb1; the records and
documents came after it. It is not signed off.

Layout checksums
----------------

The build that this release run read has these files (``sha256sum``, paths
under ``build/trf``). The final DEF and both netlists equal those of run 025
and of the CI build of c19eed3. The GDS carries the time it was written, so
its checksum holds for this build alone.

::

    4487cc79d2eab3997ed9943e7150e365fe10889da1a17679375f7ceb967f945c  final/trf.def
    2c6e120e45290a5e8d84f215683b42c1d8a6c068bdb34e5b6ff1e4a3460dcd03  final/trf.v
    dba6d673040ac7219b9ae5648434c87a4b6cd663df1f667c47a4a593abe33fc5  final/trf.gds
    635142c9c00ed39eef522407438fce869c707e0c9794d61088a5cbdb56e493c6  synth/trf.v
    903bf1800aabef6a1d01f4807bb8541de7b398a8e7aa066ab1e94d44767aedf6  metal_eco/spares_used.csv
