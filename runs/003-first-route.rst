First route: SRAM pin access and strap spacing
==============================================

The placed design was taken through the clock tree, global routing, detailed
routing, fill and the ECO stage (``make route``, 8 threads).

First detailed route
--------------------

The router left 1,953 violations, most of them M4 spacing at the pin edges of
6 of the 16 SRAMs. In every failing case an M5 track ran over the SRAM's pin
column, and the via dropped there met the supply stripes 24 nm inside the
macro.

- Fix: the floorplan now picks each SRAM's x site so that its pin column
  clears the M5 tracks. 28 violations were left.
- The 28 were all VDD to VSS spacing between 1.6 um M8 straps 0.9 um apart.
  The technology LEF asks for 1.0 um beside straps wider than 1 um, so the M8
  strap width went to 1.5 um. The router then left none.

================================ ======== ========
Detailed route                   Before   After
================================ ======== ========
Router violations                1,953    0
Of them at SRAM pin edges        most     0
M8 strap spacing                 28       0
================================ ======== ========

Stale parasitics
----------------

The first reports after detailed routing read +37.2 ps setup and -22.7 ps
hold at FF (TNS -1,772 ps). They came from estimated wires: extraction alone
does not reach the timer in this tool, so the stages now write the SPEF and
read it back. With extracted wires the same layout read +5.2 ps setup and
+7.0 ps hold. The port budgets' reference register was also picked before any
wire was known, so the constraints are now read again once wires are
estimated. One input path moved from -4.5 ps to +8.9 ps with that.

Figures
-------

Setup at SS, hold at FF, with the functional constraints:

====== ============== =========== ========= ====== ============
Stage  Setup WNS (ps) Hold (ps)   Overflow  DRC    Cell area
====== ============== =========== ========= ====== ============
cts    +2.2           +9.6        n/a       n/a    11,357 um2
grt    +3.1           +10.7       0         n/a    11,556 um2
drt    +7.3           +7.0        0         0      11,556 um2
eco    +7.3           +7.0        0         0      11,556 um2
====== ============== =========== ========= ====== ============

The clock tree has 2,082 buffers, a latency of 319 to 365 ps at SS, and the
2,896 registers on port paths lie within 17.9 ps of the mean arrival. The
SRAM clock pins lead their drivers by 47.5 ps at SS and 26 ps at FF, which
met the SRAM's 50 ps hold with no hold buffer on its inputs.

Not checked here
----------------

The ECO stage had nothing to fix on this layout. Its repair path was run on a
scratch copy with 72 critical cells set to RVT and 120 flops to SLVT, where
setup went from -179 ps to +2.1 ps and hold from -6.1 ps to +7.1 ps.
