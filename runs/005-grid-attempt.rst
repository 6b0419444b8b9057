Grid change against M6 width and VDD drop
=========================================

The full sign-off run (006) failed the M6.W.2 rule 64 times and read 3.03% of
VDD drop at the east-most SRAM. One change to the grid was tried for both and
measured with the deck that sign-off used, cut down to the M4, M6, M8, M9 and
V5 to V8 rules and run over the whole die, then with
``signoff run --only ir,routing,slack``.

Causes
------

- The via stacks from the SRAM grid's M5 straps up to the 1.5 um M8 straps
  used 13 rows of cuts, which leaves an M6 pad 0.054 by 1.422 um, against
  the 0.64 um that M6 allows.
- The M4.S.2 markers do not come from the router. They lie between signal pins
  and supply stripes inside the SRAM's own abstract: the pins end at x 0.024
  and the stripes start at 0.048, 24 nm against the 40 nm rule. At the SRAM
  at x 225.288 the marked y values are exactly those of the 16 pins that
  overlap a stripe.

Change and result
-----------------

The stack was capped at six rows (an M6 pad of 0.624 um), M8 went from
1.5 um at a 5 um pitch to 2.0 um at 6 um, and M9 from 1.6 um to 2.0 um.

=============================== ================ ================
Figure                          Grid of 55dd44b  Changed grid
=============================== ================ ================
M6.W.2 markers (whole die)      779              0
M4.S.5 markers (whole die)      5,026            5,108
VDD drop, sign-off              3.03% (21.2 mV)  3.46% (24.2 mV)
VSS drop, sign-off              2.28%            2.24%
Worst cell supply, VDD          0.6827 V         0.6849 V
Setup at SS, sign-off           +11.1 ps         +4.2 ps
Hold at FF, sign-off            +7.1 ps          +7.6 ps
=============================== ================ ================

The wider straps helped the standard cells, but every SRAM lost about 3.7 mV:
the capped stacks and the fewer M8 straps crossing each SRAM weakened its
feed, which is now the bottleneck. The change was not kept, and both items
stay open.

Next
----

Put back M8 at 1.5 um on a 5 um pitch, keep the stack within 0.64 um by a
tighter cut pitch (V6 and V7 need 45 nm, so a 0.080 um pitch fits eight rows)
or by two or three columns of cuts on wider M5 straps, and measure the drop
again.

Note that the drop analysis gives each SRAM 9.2 mW: its placeholder Liberty's
7.7 mW plus the 1.5 mW that the limits add, where the requirements give 1.5
mW for the analysis.
