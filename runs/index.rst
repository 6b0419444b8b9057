Runs
====

Each row is one run of the flow at full size, ``LANES`` = 16. Setup is the
worst slack at SS and hold the worst at FF, both in the functional mode with
the locked uncertainty and 5% derates. Placement rows use ideal clocks; rows
from the clock tree on use the built tree, and routed rows use extracted
wires. Area is the standard-cell area without taps and fill.

=== ============================= =========== ======== ======== ========= ========= ======= =============
Run Stage reached                 Commit      WNS (ps) TNS (ps) Hold (ps) Overflow  DRC     Area (um2)
=== ============================= =========== ======== ======== ========= ========= ======= =============
001 synthesis                     4b6984c     -91.9    -18,444  n/a       n/a       n/a     13,207
002 detailed placement            e2b590d     +16.4    0        n/a       n/a       n/a     10,643
003 detailed route (first)        55dd44b     n/a      n/a      n/a       0         1,953   n/a
003 detailed route, SRAM x sites  55dd44b     n/a      n/a      n/a       0         28      n/a
003 ECO, M8 at 1.5 um             55dd44b     +7.3     0        +7.0      0         0       11,556
004 sign-off slack (--only)       55dd44b     +11.1    0        +7.1      0         0       11,556
005 grid change (--only ir)       55dd44b+    +4.2     0        +7.6      0         0       n/a
006 full sign-off, clean clone    55dd44b     +11.1    0        +7.1      0         292     11,556
007 split cuts (--only ir)        55dd44b+    +7.8     0        +8.6      0         62,320  n/a
008 M8 1.9/5.8, M9 2.0 (--only)   04df698+    +8.9     0        +8.4      0         73      n/a
008 same, fills cut (--only)      04df698+    +2.7     0        +10.0     0         0       n/a
008 same, ECO margin 10 (--only)  04df698+    +8.9     0        +10.0     0         n/a     n/a
010 full sign-off, clean clone    e69b7e8     +8.9     0        +10.0     0         0       11,619
011 release run, clean clone      833c58c     +8.9     0        +10.0     0         0       11,619
012 inset core, clean clone       ddb44d3     +16.5    0        +10.5     0         0       11,585
013 full sign-off, clean clone    4e67d49     +14.8    0        +10.5     0         0       11,572
014 release run, clean clone      3000880     +14.8    0        +10.5     0         0       11,572
016 gated RTL (--only)            ab3b48a+    +14.2    0        +10.1     0         n/a     11,404
017 full sign-off, clean clone    a021cf7     +14.2    0        +10.1     0         0       11,404
018 release run, clean clone      306f4fb     +14.2    0        +10.1     0         0       11,404
027 trf-1500 at 666 ps, ECO       20ef783     -9.3     -155     +7.5      0         n/a     11,736
028 trf-1500 SLVT port gates      c680048     +6.2     0        +9.3      0         260     12,178
028 trf-1500 clock repeaters      7d33a93     +9.7     0        +11.0     0         n/a     11,852
029 sign-off trf, clean clone     2f09618     +12.9    0        +9.6      0         254     11,754
029 sign-off trf-1500, clean      2f09618     +14.1    0        +9.7      0         230     11,852
030 release run trf, clean clone  376d341     +12.9    0        +9.6      0         254     11,754
030 release run trf-1500          376d341     +14.1    0        +9.7      0         230     11,852
035 trf, read clock lead 150 ps   56e0693+    +7.4     0        +10.9     n/a       0       12,138
035 trf, read clock lead 115 ps   56e0693+    -107.2   n/a      n/a       910       n/a     n/a
035 trf, read clock lead 130 ps   56e0693     +11.1    0        +10.8     n/a       0       11,910
036 sign-off trf, clean clone     f43a2dd     +16.1    0        +9.2      0         260     11,910
036 sign-off trf-1500, clean      f43a2dd     +9.3     0        +8.4      0         260     12,387
036 sign-off trf-dense, clean     f43a2dd     +10.8    0        +9.9      0         234     12,132
037 trf, kept flow, ECO           7dbe08f     +10.2    0        +11.3     0         0       n/a
037 trf-1500, kept flow, ECO      7dbe08f     +8.2     0        +10.4     0         0       n/a
037 trf-dense, kept flow, ECO     7dbe08f     +7.9     0        +10.4     0         0       n/a
038 sign-off trf, first run       904a21a     +9.6     0        +11.0     0         254     12,112
038 sign-off trf-1500, first      904a21a     +10.9    0        +9.8      0         260     12,188
038 sign-off trf-dense, first     904a21a     +12.4    0        +9.4      0         234     12,410
038 sign-off trf, clean clone     c946588     +11.6    0        +11.6     0         230     12,137
038 sign-off trf-1500, clean      c946588     +10.4    0        +10.3     0         260     12,123
038 sign-off trf-dense, clean     c946588     +9.7     0        +9.9      0         234     12,296
039 trf-dense, RVT port gates     afcf0d0     -49.6    -609     +7.8      0         n/a     12,268
039 trf-dense, SLVT port gates    4a0dbeb     +9.9     0        +11.0     0         0       12,374
040 sign-off trf, clean clone     7ce5f00     +9.8     0        +9.9      0         260     12,291
040 sign-off trf-1500, clean      7ce5f00     +10.8    0        +9.2      0         224     12,369
040 sign-off trf-dense, clean     7ce5f00     +13.9    0        +8.1      0         234     12,374
=== ============================= =========== ======== ======== ========= ========= ======= =============

Synthesis slack is before any repair, with ideal clocks and wires by fanout.
Run 003's first two rows were intermediate layouts whose timing was read
from estimated wires and is not listed. DRC in run 006 is the sign-off deck's
count in rules that stock blocks do not break; earlier rows give the router's
own count, and run 007's the router's. Runs 005 and 007 are 55dd44b with the
grid changes they describe, neither of which was kept. From run 008 on, DRC
is the sign-off deck's count of M6.W.2 only, on the same 50 of 248 windows,
and leaves out the 228 M4.S.2 markers inside the SRAM abstract. Run 008's
rows are the grid changes on the rebuilt design of 04df698 before they were
committed in e181516.
Rows 027 and 028 are the 1.5 GHz grade, trf-1500, at 666 ps. Its row with
the SLVT port gates gives sign-off's slack and DRC count (M4.S.2, inside the
SRAM abstract), the other two the ECO stage's own figures. Run 029 gives
sign-off's figures of both grades, DRC as the M4.S.2 count.
Rows 035 are trf's flow with the new SRAM derates from synthesis, the
ECO stage's own figures (one session with both corners), DRC the router's
count. The 115 ps row stopped at global route with the overflow given, and
its area was not read. Area there is the ECO stage's cell area. Rows 036
give sign-off's figures, DRC as the M4.S.2 count.
Rows 037 are the kept flow's own figures after the ECO stage, DRC the
router's count. Rows 038 give sign-off's figures, DRC as the M4.S.2 count;
the first run's layouts failed two own checks on trf and were replaced.

Records
-------

- ``001-first-synthesis.rst``: cell count by module and the worst paths
- ``002-first-placement.rst``: floorplan figures, placed timing, cloning faults
- ``003-first-route.rst``: SRAM pin access, strap spacing, stale parasitics
- ``004-signoff-timing-comparison.rst``: sign-off slack against the flow's
- ``005-grid-attempt.rst``: M6 width and VDD drop, one grid change measured
- ``006-full-signoff.rst``: the full sign-off from a clean checkout
- ``007-grid-split-cuts.rst``: split via cuts in the SRAM stacks
- ``008-grid-lateral-feed.rst``: the drop split along its path, the kept grid
- ``009-rtl-check-register-copies.rst``: the RTL check against each layout step's netlist
- ``010-clean-signoff.rst``: the full sign-off and record from a clean checkout
- ``011-release.rst``: the release run
- ``012-inset-core-signoff.rst``: the core inset, the outline check, the shift margin lost and why
- ``013-release-1.1-signoff.rst``: the full sign-off and record of release 1.1
- ``014-release-1.1.rst``: the release run of release 1.1
- ``015-power-baseline.rst``: power, clock gating coverage and Vt mix of release 1.1, by unit
- ``016-clock-gating-layout.rst``: the gated RTL's layout and power, and gate copies tried and not kept
- ``017-release-1.2-signoff.rst``: the full sign-off and record of release 1.2, power against 1.1
- ``018-release-1.2.rst``: the release run of release 1.2
- ``019-release-1.2.1-signoff.rst``: gated copies, cloning passes and port register alignment; the full sign-off of release 1.2.1, power against 1.1 and 1.2
- ``020-release-1.2.1.rst``: the release run of release 1.2.1
- ``021-clock-tree-trace.rst``: the registers' clock spread traced to the SRAM taps and the long branches, the changes kept and those tried
- ``022-release-1.3-signoff.rst``: spare cells and the clock tree; the full sign-off of release 1.3, the spares' cost, clock and power against 1.2.1
- ``023-release-1.3.rst``: the release run of release 1.3
- ``024-metal-eco-zeroall.rst``: op ZEROALL in spare cells and metal on release 1.3: the RTL and bench, the start rebuilt from its commit, the patch, the routing steps and the masks each changed, the first sign-off
- ``025-release-1.3.1-signoff.rst``: the full sign-off and record of release 1.3.1, the frozen check, figures against release 1.3
- ``026-release-1.3.1.rst``: the release run of release 1.3.1
- ``027-trf-1500-measure.rst``: grade trf-1500, release 1.3.1's design and flow at 0.666 ns: setup by stage and by class of path, and what can close each class
- ``028-trf-1500-closure.rst``: closing trf-1500 at the same RTL: the threshold swap, SLVT port gates, clock repeaters, and what was tried and not kept
- ``029-release-2.0-signoff.rst``: the clean sign-off and record of both grades for release 2.0, the view checks fixed, power and leakage by Vt
- ``030-release-2.0.rst``: the release runs of both grades of release 2.0
- ``031-trf-dense-measure.rst``: level trf-dense measured first: trf's free rows, cell area by unit and region, hold buffers by load, the rotator's wires against the tracks, and a trial at 254 rows through global route
- ``032-trf-dense-closure.rst``: the trf-dense floorplan kept (pinless SRAM halos, trf's west order), the runs tried and not kept, utilization and density by region of the routed layout
- ``033-release-3.0-signoff.rst``: the clean sign-off and record of the three levels for release 3.0, one clean clone a level, trf-dense's checks and own checks, the layouts' hashes
- ``034-release-3.0.rst``: the release runs of the three levels of release 3.0
- ``035-rename-and-sram-derates.rst``: the accumulator move while passes are in flight, the held last row of a moving pass, the SRAM derates by corner and the read clock's lead
- ``036-release-4.0-signoff.rst``: the clean sign-off and record of the three levels laid out afresh for release 4.0
- ``037-half-rate-moves-and-sram-hold.rst``: moving passes back to half rate, the lone C read section, the SRAM hold check derated at SS, and the layout trials of the three levels
- ``038-release-4.1-signoff.rst``: the two clean sign-offs of release 4.1, the own checks that failed in the first and their fixes in the flow (SRAM clock leads at placement, port buffers near the pins)
- ``039-late-row-at-every-row-count.rst``: the last-row hold of moving passes, the move-rows bench section, the SRAM-read classification refused by sign-off, trf-dense's SLVT port gates and the clock tree loop
- ``040-release-4.2-signoff.rst``: the clean sign-off of the three levels for release 4.2, its first run failing the design check
