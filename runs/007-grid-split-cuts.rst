Split via cuts in the SRAM stacks
=================================

A second change to the grid of 55dd44b aimed at the same two misses as run
005, this time keeping the M8 straps at 1.5 um on a 5 um pitch. The stack
from the SRAM grid's M5 straps to M8 was given one small M6 and M7 pad per
cut (split cuts) at a 0.086 um cut pitch, 17 cuts a stack in place of 13.

======================================= =============== ===============
Figure                                  Grid of 55dd44b Split cuts
======================================= =============== ===============
M6.W.2 markers (whole die, cut deck)    779             0
M7.S.2 markers (whole die, cut deck)    0               25,152
Router violations                       0               62,320
VDD drop, sign-off                      3.03%           2.96% (20.7 mV)
VSS drop, sign-off                      2.28%           2.18%
Setup at SS, sign-off                   +11.1 ps        +7.8 ps
Hold at FF, sign-off                    +7.1 ps         +8.6 ps
======================================= =============== ===============

The drop now passes on both rails, which shows that the SRAM feed is what
limits it. The split M7 pads, 54 nm tall at a 0.086 um pitch, leave 32 nm
between them where M7 needs 40 nm, and the router flagged the M6 and M7 pads
themselves (end-of-line rules and M6 spacing). The change was not kept.

An earlier variant with 0.216 um SRAM straps and three columns of cuts
shorted eight router wires to the supplies at SRAM pins and was dropped
before sign-off.

Next
----

Split only the M6 pads and keep one M7 pad a stack, or use a cut pitch of at
least 0.104 um (about 14 cuts a stack), then find why the router flags the
M6 pads, and measure drop and DRC again.
