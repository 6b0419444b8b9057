trf-dense: the floorplan at 254 rows and its closure
=====================================================

Record 031 found the trial at trf's settings 79% full over its free rows at
global route and 141 ps short, with the long write and store paths beyond
repair, and the rotator's tracks not binding. The floorplan kept (commit
550683e) changes two things against the trial and nothing in the RTL, the
constraints or the flow's stages, and an ECO step added later balances the
adder's stages (section Accumulate stages):

- The SRAM halo on the pinless top and bottom edges goes from 1.2 to
  0.35 um (``sram_halo_y``, with ``sram_margin_y`` 0.3 for the row's
  place). The SRAM grid keeps its own 0.3 um halo clear of rows, and the
  grid generator stops on a halo that overlaps a row (PDN-0008 at 0.1 um),
  so 0.35 um is the least that serves. The free rows grow from 14,761 to
  15,031 um2.
- The west pins keep trf's order, read from ``views/trf.lef`` and spread
  over the shorter edge (``west_pin_reference``), as the derivative's pin
  rule asks. The trial and the first runs below placed them by trf's own
  rule (scan ports at their chains' heights), which on a 68.58 um edge
  reorders them against trf.

The band split stays at trf's 35% of the depth beside the SRAM row, the
placement density at 0.70 and the router's adjustments as in trf, since
record 031 showed no track shortage along the length and the placer evens
the density across the regions whatever the split. Every run below is the
unchanged design at 254 rows, from synthesis, with ``make GRADE=trf-dense``.

Runs
----

The first five columns are the flow's own summaries (setup at SS and hold
at FF in one session), the last sign-off's slack check (one corner a run):

==== ====================================== ========= ======== =========== ================= ====================
Run  Change against the trial               grt setup grt over ECO setup,  Sign-off setup,   Kept
                                            (ps)      adjusted hold (ps)   hold (ps)
==== ====================================== ========= ======== =========== ================= ====================
T    none (record 031)                      -141.1    1,033    not routed  not run           no
1    placement density 0.80                 -176.2    1,044    not routed  not run           no
2    density 0.80, north band 45%           -213.6    1,162    not routed  not run           no
3    halo 0.35 um, HB1xp67 for hold         -19.3     559      +9.6, 11.0  not run           no
4    halo 0.35 um                           +3.2      1,171    +10.1, 10.5 not run           no
5    halo, HB1xp67, trf's west order        -8.8      n/a      +0.8, 10.5  -2.7 (15 ends)    no
6    halo, trf's west order                 -2.1      920      +9.2, 11.0  +12.8, +8.9       550683e, replaced
7    run 6 with the stages balanced         -2.1      920      +12.3, 11.0 run 033           yes
==== ====================================== ========= ======== =========== ================= ====================

Runs 1 to 5 were scratch builds with the settings named and are not
committed. Run 6 is the floorplan of commit 550683e, and its final DEF
(4ebf3933...) is byte-identical to the scratch build of the same settings.
Run 7 is run 6 up to the ECO stage, which then balances the stages (final
DEF 182acc72...).

- Density 0.80 packs the load unit's cluster tighter over channels 4 and 5,
  where the congestion already sat, and the write paths grow longer around
  it. A deeper north band moves rows from the south band, which holds the
  lanes and the array port, and loses more than it gains.
- The halo change is what closes timing: 270 um2 of rows, 1.9 points of
  density, and the write class goes from -184 ps to +14 ps at global route
  (run 3).
- HB1xp67 was tried as a hold-only delay cell, since hold repair puts one
  cell on nearly every endpoint under the margin and HB1xp67 is smaller
  (0.058 against 0.073 um2). At the final layout its area gain was 15 um2
  (11,749 against 11,764 um2), because the ECO stage adds more of them, and
  with trf's west order its layout missed sign-off's setup by 2.7 ps on 15
  endpoints: the scan and op inputs into the op queue's port registers,
  whose hold chains of six cells, four of them HB1xp67, take 191 ps at SS. The flow's
  two-corner session read +0.8 ps there. It was not kept, and no repair
  uses an ``xp`` cell.

Accumulate stages
-----------------

Each of the adder's stages must have its worst routed path within 80 ps of
the slowest stage's, which ``make check-stages`` reads as the stages' worst
slacks at SS lying within 80 ps of each other. On run 6 they did not:

===== ============== ============== ==============
Stage trf, run 022   run 6          run 7 (kept)
===== ============== ============== ==============
r1    +24.0          +18.5          +49.2
r2    +10.6          +9.2           +47.0
r3    +67.7          +56.4          +56.4
r4    +71.9          +117.6         +117.6
write +47.8          +47.2          +48.2
range 61.3 ps        108.4 ps       70.6 ps
===== ============== ============== ==============

The round stage (r4) came out 46 ps faster than on trf's layout, and the add
stage (r2) as slow. Slowing r4 would trade nothing for the balance, so the
ECO stage now speeds the slow stages instead (``balance_stages``, set by
``stage_spread_target``): before its repairs it times every stage, and the
paths of each stage whose worst slack lies more than 70 ps below the
fastest stage's get SLVT cells of the same footprint, slowest cell first,
as in the threshold plan of trf-1500. No cell moves and no wire changes. On
run 7 it swapped 166 cells on r1 paths, 482 on r2 paths and 2 on write
paths, 650 cells or 0.9% of the netlist, and the range fell to 70.6 ps.
trf and trf-1500 do not set the target and are unchanged.

The layout kept
---------------

``reports/032-trf-dense-bands.rpt`` and ``reports/032-trf-dense-grt-bands.rpt``
hold the band report of the final and the global-route databases, and
``reports/032-trf-dense-path-classes.rpt`` setup by class on the final
parasitics. The pictures are ``images/trf-dense_units.png`` (cells by unit,
``make GRADE=trf-dense layout-units-image``) and
``images/032-trf-dense-grt-congestion.png`` (``make GRADE=trf-dense
grt-image``).

=========================================== ============ ============
Figure                                      trf (1.3.1)  trf-dense
=========================================== ============ ============
Die                                         305.64 x     305.64 x
                                            76.41 um     68.58 um
Die area                                    23,354 um2   20,960.8 um2
Core (one row inset each side)              23,188.9 um2 20,795.7 um2
Free rows                                   17,153.9 um2 15,030.9 um2
Start, scan netlist and SRAMs over the core 61.0%        68.0%
Start, scan netlist over the free rows      56.2%        64.2%
Placed cells after repair over free rows    60.9%        69.6%
Routed cells over the free rows             68.5%        78.3%
Routed cells over the core                  50.7%        56.6%
Routed cells                                71,978       72,557
Routed cell area                            11,754 um2   11,764 um2
RVT, LVT, SLVT                              79.6, 20.4,  80.1, 19.0,
                                            0%           0.9%
Hold buffers, count and area                11,782, 939  12,755, 1,022
Router violations                           0            0
=========================================== ============ ============

The start figures come from ``floorplan.rpt`` (scan cells 9,643 um2 at the
scan flop's size, SRAMs 4,494 um2), the rest from the band report.

By region, routed (density is cells over free rows):

=============== ========= ========= =========
Region          trf       trial grt trf-dense
=============== ========= ========= =========
west end        57.9%     78.9%     79.9%
south band      68.9%     77.1%     76.5%
channels        70.8%     80.4%     80.0%
channels 4, 5   79.0,     85.4,     86.7,
                80.4%     85.6%     87.0%
north band      69.2%     80.4%     78.8%
=============== ========= ========= =========

At global route the kept layout had 920 gcell edges over the adjusted
capacity (trf 780) and none over the real one, 539 of them in the north
band and 240 on M6 over the SRAMs. Detailed routing left no violation, and
the ECO stage rerouted 4,064 nets. The rotator's nets longer than a slice
are 201 (37.8 full-length tracks) against 498 usable tracks in the north
band, now 11.84 um deep.

Setup by class on the final parasitics is positive in every class, the
rename dispatch (+12.3 ps), the op port (+18.5 ps) and the rotator's write
path (+19.0 ps) the closest. The ECO stage took setup from +12.2 to +12.3 ps
after the stage balance and hold from +4.2 to +11.0 ps.

What was not tried
------------------

- Scan chains reordered by clock arrival after the tree, which could drop
  the few hundred hold buffers on skewed hops (record 031); the flow
  stitches by place before the tree.
- Fences for the lanes or the rotator, and smaller pin-side halos: the
  layout closed without them.
