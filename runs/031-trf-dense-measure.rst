trf-dense: trf's layout measured and a first floorplan at 254 rows
==================================================================

The derivative keeps trf's width (305.64 um) in at most 90% of its area, so
the die is 254 rows deep (68.58 um) against 283. Before choosing its
floorplan we measured trf's release 1.3.1 layout and ran one trial of the
unchanged design and flow at 254 rows, with trf's band rule scaled: the
same SRAM row, halos, west end and slices, and the north band at 35% of the
depth beside the SRAM row (11.21 um against 13.95). The trial is commit
e3ad142, ``make GRADE=trf-dense grt``. Its global-route stage stops at its
own guard (setup under -35 ps), after it has written its DEF and reports;
the database read below was saved by running ``flow/grt.tcl`` by hand with
the same settings.

The tables come from ``flow/band_report.tcl`` (``make band-report``), which
splits the core into the west end, the south band, the eight slice channels
between SRAM pairs and the north band, and counts free rows (sites outside
the SRAMs, their halos and the gaps between back-to-back SRAMs), cells by
unit, hold buffers by the pin they finally feed, and the global router's
congestion entries. Full reports: ``reports/031-trf-bands.rpt`` (trf, final),
``reports/031-trf-grt-bands.rpt`` (trf, global route, release 1.3's build)
and ``reports/031-trial-grt-bands.rpt`` (trial, global route).

Free rows and density
---------------------

=================== ========== ========== ========== ========== ===========
Region              trf rows   trf cells  trf final  trial rows trial, grt
                    um2        grt, um2   density    um2        density
=================== ========== ========== ========== ========== ===========
west end            1,400.8    796.3      57.9%      1,252.0    78.9%
south band          7,429.7    5,063.4    68.9%      5,959.2    77.1%
channels 0 to 7     4,343.7    3,045.7    70.8%      4,343.7    80.4%
densest channel     546.8      438.3      80.4% (5)  546.8      85.6% (5)
north band          3,979.7    2,720.9    69.2%      3,205.8    80.4%
core                17,153.9   11,626.3   68.5%      14,760.7   79.0%
=================== ========== ========== ========== ========== ===========

The SRAMs take 4,494 um2, and their halos and pair gaps another 1,541 um2
in both dies. The 7.83 um of depth cost 2,393 um2 of free rows, all of it
from the bands and the west end. The placer spreads the cells evenly, so
every region of the trial sits at 77 to 80% where trf's sit at 57 to 71%.

Cell area by unit
-----------------

trf, final (um2, by the region of the cell's centre):

===================== ======== ======== ======== ======== ========
Unit                  West end South    Channels North    Total
===================== ======== ======== ======== ======== ========
lanes                 3.1      2,163.1  449.9    0.1      2,616.2
groups                13.1     355.9    707.7    0.1      1,076.9
load and rotator      211.7    0        305.4    1,389.3  1,906.4
store                 118.1    870.4    551.4    465.1    2,005.1
op queue and rename   261.0    0        162.9    118.5    542.3
sequencer             0        134.8    233.4    254.7    622.8
array port            40.7     701.4    0.1      0        742.2
spare cells           18.3     65.0     37.0     38.0     158.3
hold buffers          78.2     360.6    241.8    258.0    938.6
other flow cells      67.4     465.2    384.6    228.7    1,145.9
total                 811.5    5,116.5  3,074.0  2,752.4  11,754.4
===================== ======== ======== ======== ======== ========

"Other flow cells" are the repair, port and clock tree buffers and the
unnamed glue logic. In the trial the store moves 300 um2 from the south
band into the channels (847 against 551 um2) and the rotator 130 um2 from
the north band into the channels.

Hold buffers
------------

========================= ================ ================ ================
Final load                trf, final       trf, grt         trial, grt
========================= ================ ================ ================
scan input (hop)          6,208 / 479.8    5,203 / 402.5    5,560 / 434.6
register data             4,432 / 368.3    3,905 / 328.2    4,110 / 351.1
SRAM input                1,001 / 79.6     929 / 74.3       1,494 / 115.4
ports, scan enable, other 141 / 10.8       82 / 6.6         404 / 31.0
total (count / um2)       11,782 / 938.6   10,119 / 811.5   11,568 / 932.1
========================= ================ ================ ================

The SRAM input buffers all sit in the channels. Hold buffers are 8% of the
cell area. A one-off trace (not part of the flow) took each scan hop of the
trial back to its two flops' clock arrivals at FF: 13,806 of the 17,136 hops
join flops whose clocks
arrive within 2.5 ps of each other (the same leaf), and 2,449 of those still
carry a buffer, against 959 of the 1,251 hops where the capture clock comes
5 ps late. Most hop buffers therefore come from the hold requirement, the
10 ps uncertainty and the repair's margin, not from skew, and a clock plan
can remove only the few hundred on skewed hops. Repair puts one buffer on
nearly every endpoint under the margin, whatever delay it needs, so the
smaller lever is the buffer's size.

The coarse rotator's wires
--------------------------

=============================== ========== ========== ==========================================
Figure                          trf        trial      Note
=============================== ========== ========== ==========================================
north band depth, um            13.95      11.21
usable horizontal tracks, north 586.9      472.2      M2, M4, M6 less the router's adjustments
usable M6 tracks over the SRAMs 420.0      420.0      the SRAMs block M1 to M4
rotator nets over a slice       158        223        longer than 35.83 um in x
as full-length tracks           25.7       41.0       summed span over 286.64 um
merge slice outputs among them  87         113
=============================== ========== ========== ==========================================

Only a fraction of the coarse rotator's 512 inputs is longer than a slice.
The long nets need about 26 to 41 tracks
against 472 usable in the trial's north band and 420 more on M6 over the
SRAMs, so the track count along the length does not bind. What binds is the
crowding where they meet, over channels 4 and 5 and the north band between
x 180 and 230.

Congestion at global route
--------------------------

Overflow of the real capacity was 0 in both. Entries over the adjusted
capacity, by band (``congestion.rpt``), and the router's own figures by
layer for its first pass (``grt.log``):

================ ============ ============ ============ ============
Region           trf entries  trf excess   trial        trial excess
================ ============ ============ ============ ============
north band       479          802          598          992
over the SRAMs   257          263          284          295
channels         5            6            17           18
south band       0            0            49           58
total            780          1,091        1,033        1,446
================ ============ ============ ============ ============

===== ============= ============ ============= ============
Layer trf usage     trf crowded  trial usage   trial crowded
===== ============= ============ ============= ============
M2    32.9%         459          42.2%         667
M3    35.4%         20           40.8%         33
M4    43.2%         220          52.0%         338
M5    24.5%         2            28.6%         9
M6    43.1%         860          52.1%         1,003
M7    25.0%         0            29.1%         6
===== ============= ============ ============= ============

The picture ``images/031-trial-grt-congestion.png`` (``make
GRADE=trf-dense grt-image``) shows the router's usage: the load unit's
cluster over channels 4 and 5 and the north band above them are the
hottest, as in trf. ``images/031-trial-units.png`` colours the trial's cells
by unit.

Timing
------

=========================== =========== ============
Stage, setup at SS          trf (1.3)   trial
=========================== =========== ============
clock tree                  -2.0 ps     +0.5 ps
global route, before repair -144.7 ps   -170.2 ps
global route, after repair  +8.2 ps     -141.1 ps (TNS -20,670 ps)
hold at FF after repair     +9.9 ps     +3.9 ps
=========================== =========== ============

By class, from a fresh global route of each database
(``make path-classes CLASS_STAGE=grt``, ``reports/031-*-path-classes.rpt``):

=========== ============ ============ ================ =========================
Class       trf WNS      trial WNS    trial failing    trial worst path
=========== ============ ============ ================ =========================
write       -22.4        -184.4       367, -18,339     coarse slice 0 to group 1 slice 0 write data, 170 um
store       +20.2        -95.3        301, -5,510      store head pointer to port mask, 100 um in the north band
read_regs   +59.7        -66.4        4                write-back valid copy to a write gate
load        +25.6        -24.5        11               rotator merge to mask
r1          +23.8        -20.9        6                SRAM read to lane
sequencer   +39.4        -18.7        5
r2          +7.3         -13.6        9
=========== ============ ============ ================ =========================

Before repair the two are alike. The trial's repair could not recover the
write and store paths: they run 100 to 170 um along the length through the
crowded region, and the cells that repair would upsize or add have no room
at 80%.

Conclusions
-----------

- The 7.8 um come out of the bands, as planned, but at trf's settings the
  free rows fill to 79% at global route and the long write and store paths
  cannot be repaired. The floorplan has to give rows back and the design
  has to shed cells it does not need.
- Rows: the SRAM halos on the pinless top and bottom edges are 1.2 um deep,
  where the SRAM grid's own 0.3 um halo is all that needs clearing. At
  0.35 um they return about 270 um2 of rows. The pin-side halos (1.5 um)
  carry the SRAM inputs' hold buffers and stay.
- Cells: about 11,600 hold buffers, 930 um2. Clock skew causes few of them,
  so a smaller delay cell (HB1xp67, 0.058 against 0.073 um2 for BUFx2)
  reserved for hold repair is the lever.
- Rotator: the tracks along the length suffice. The band split is kept at
  trf's rule, and no separate rotator placement is needed.
- Density settings alone do not help: the trial's settings with a placement
  density of 0.80 read -176.2 ps at global route, and with the north band at
  45% as well -213.6 ps (scratch runs, not kept).
