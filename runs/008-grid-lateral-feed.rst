Supply grid: lateral feed of the east end and split M6 pads
===========================================================

Runs 005 and 007 changed the via stacks over the SRAMs and missed. This
time the drop was taken apart before any change. The layout of 04df698 was
rebuilt on this machine (same figures as run 006) and measured with
``signoff run --only ir,drc,routing``.

Where the drop is
-----------------

Sign-off writes the current of every grid segment and the voltage of every
cell and macro pin, but no node voltages. The VDD grid of sign-off's own
database was exported as a resistor network, every pin and feed point was
fixed at the voltage that sign-off reported, and the inner nodes were
solved for. The voltages along the path to the worst pin, the east-most SRAM
(``u_group_1.g_slice[7]``, x 296.6 to 304.9 um), weighted by the current of
each via layer inside its footprint, give this split. The scripts for this
were scratch work and are not committed.

===================================== =============== =========
Part of the path (VDD)                Grid of 04df698 Kept grid
===================================== =============== =========
Bump to M9, along M9 to the M8 straps 6.83 mV         5.28 mV
M9 to M8 (V8)                         0.11 mV         0.06 mV
M8 from x 265 across to the SRAM      11.00 mV        8.83 mV
Stack M8 to M5 (V7, V6, V5)           1.48 mV         1.25 mV
M5 straps over the SRAM               0.35 mV         0.18 mV
M5 to M4 (V4)                         0.75 mV         0.77 mV
SRAM M4 stripes to its supply node    0.69 mV         0.68 mV
Total at the SRAM                     21.19 mV        17.06 mV
===================================== =============== =========

The nearest VDD bump column is at x 265.3, and nothing feeds the 40 um east
of it but the horizontal M8 straps. The M8 run and the M9 straps that carry
the current from the bump rows to the middle band are 84% of the drop. The
stack that runs 005 and 007 worked on is 7%. The worst standard cell,
beside the same SRAM, follows the same path and adds 1.0 mV in its rails.
VSS peaks at the west end (x 0.8), 40 um from the first VSS bump column,
for the same reason.

Changes
-------

- M9 from 1.6 to 2.0 um, the widest the deck allows, on the same 10 um
  pitch, so the bump columns and feed points are unchanged.
- M8 from 1.5 um on a 5.0 um pitch to 1.9 um on 5.8 um. This gives 0.328
  of the height to each rail in place of 0.300 and keeps the 1.0 um that M8
  needs beside a strap over 1 um wide.
- Every stack from the SRAM straps to M8 is rebuilt after pdngen with its
  M6 pad cut into pieces of at most 0.624 um, one cut left out between
  pieces (15 of 17 cuts on V5 and V6, all 17 on V7). pdngen also fills the
  notches of each stack with one M6 shape as tall as the stack, and that
  fill is cut the same way.
- The M8 and M9 shapes and supply pins are cut back to the die. pdngen ran
  them 9 nm past the north and south edges.

How the widths were chosen
--------------------------

Each candidate was built on the routed database of 04df698 with the grid
ripped up and rebuilt, and its drop solved with sign-off's feed points and
instance powers in the place-and-route tool's own solver. That solver reads
about 10% more VDD drop than sign-off at the SRAM, so only the differences
count.

================================ =========== ===========
Grid (M8 width/pitch, M9 width)  VDD, quick  VSS, quick
================================ =========== ===========
1.5/5.0, 1.6 (04df698)           3.36%       2.28%
1.5/5.0, 2.0                     3.11%       2.16%
2.0/6.0, 1.6                     3.62%       2.11%
2.0/6.0, 2.0                     3.42%       2.00%
1.75/5.5, 1.6                    3.20%       2.22%
1.25/4.5, 2.0                    3.26%       2.18%
1.6/5.2, 2.0                     2.97%       2.09%
1.75/5.5, 2.0                    2.99%       2.06%
1.9/5.8, 2.0 (kept)              2.89%       2.08%
================================ =========== ===========

The 6.0 um pitch, which run 005 also used, is worse for VDD at the SRAM
than its width suggests. The cause was not found. Narrower M9 pitches
(7.14 and 5.56 um) fit the bump columns but disconnected the feed points
in these builds and were dropped.

Results
-------

Sign-off with ``--only ir,drc,routing,slack`` on each full rebuild.

======================== ============== ================= ==============
Figure                   Grid of        First build       Kept grid
                         04df698        (fills not cut)
======================== ============== ================= ==============
VDD drop                 3.03% 21.2 mV  2.44% 17.1 mV     2.44% 17.1 mV
VSS drop                 2.28% 15.9 mV  2.23% 15.6 mV     2.06% 14.4 mV
M6.W.2 markers           64             73                0
M4.S.2 markers           228            228               228
Router violations        0              0                 0
Setup at SS, sign-off    +11.1 ps       +8.9 ps           +2.7 ps
Hold at FF, sign-off     +7.1 ps        +8.4 ps           +10.0 ps
======================== ============== ================= ==============

The deck runs on 50 of the die's 248 windows in every run, so the marker
counts are samples. The 73 M6.W.2 markers of the first build were the
stack-high notch fills, which the kept grid cuts.
The deck's own M6.W.2 expression, run in a scratch script over the whole
die of each GDS, found 779 shapes in the grid of 04df698 and none in the
final layout of run 010.

The kept grid met both drop limits with room (2.44% and 2.06% against 3%,
and under the 2.85% aimed at) and cleared M6.W.2 with no new rule and no
router violation. Its setup slack at SS fell to +2.7 ps, on the op port
(``op_valid`` to ``u_op_queue.port_data[55]``), because the ECO repairs only
to 3 ps past zero and routing came out differently. The ECO's setup margin
was raised to 10 ps, so that the kept layout has room for later changes.
That build read +10.0 ps of setup and +10.1 ps of hold in the flow's own
timing, and the full sign-off in the clean run gives the final figures.

The clocks check (port registers against the mean clock arrival) was
started on the kept grid with ``--only clocks``, and its figure is in the
record of the clean run.
