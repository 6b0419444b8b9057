Palembang-TRF integration notes
===============================

``trf`` is one flat hard macro with one clock and one supply, placed between
the core's data cache on its north edge and the matrix array on its south
edge, with the op port on its west edge. Both neighbours abut it. The outline
is 305.64 by 76.41 um, four times longer than deep, and is frozen with the
RTL. The ports and their behaviour are given in the interface specification,
and the design in the specification.

The block comes in two speed grades with one footprint (section Speed
grades) and a derivative for a shorter slot (section Derivatives). Except
where those sections give the other levels', the figures below are those of
release 4.2's layout of the 1.4 GHz grade ``trf``, which is placed and
routed from the release's RTL. They come from the sign-off of run 040
on that layout or from the make report named beside them. Figures that rest
on the SRAM's placeholder model (timing through the SRAMs, power and drop)
are estimates.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/trf/views``.

===================== ========================================================= ==============================
View                  Content                                                   File
===================== ========================================================= ==============================
GDS                   The block, each SRAM a black box of its LEF pins          ``trf.gds``
LEF                   Outline, 2,931 signal pins on M4 and M5, M8 and M9        ``trf.lef``
                      supply pins, M1 to M7 blocked except at the pins
Liberty               Timing model, functional mode, one file per corner        ``trf_SS.lib``, ``trf_FF.lib``
Netlist               Final netlist with scan chains and clones, without fill   ``trf.v``
SPEF                  Parasitics of the final layout, one set named per corner  ``trf_SS.spef``, ``trf_FF.spef``
SDC                   Clock, uncertainty, derates and port budgets per mode     ``trf_func.sdc``, ``trf_shift.sdc``
Array-edge pin order  South-edge pins from west to east with their x position   ``pin_order.txt``
SRAM model            Behaviour of ``fakeregfile_128x64`` with its LEF pins     ``tb/models/fakeregfile_128x64.sv``
===================== ========================================================= ==============================

The kit's behavioural model of the SRAM names its pins differently from its
LEF, so a simulation of the netlist needs the model delivered with the block.

Speed grades
------------

The block comes in two speed grades with one footprint. A core takes
either in the same slot of its floorplan without change.

============== ========= ======================= ============================== ======================
Grade          Clock     Release, commit         Views                          Sign-off run
============== ========= ======================= ============================== ======================
``trf``        1.4 GHz   4.2                     ``views/``                     040
``trf-1500``   1.5 GHz   4.2                     ``views/trf-1500/``            040
============== ========= ======================= ============================== ======================

Both grades are the same RTL, the same outline (305.64 by 76.41 um), the
same pins with the same shapes on the same edges in the same order, the
same SRAM places, supply grid and spare cells, and 16 scan chains. Each is
placed and routed on its own, so the chains differ by one flop (17,144
flops on trf, 17,143 on trf-1500, from each stitch report). The macro name
in both LEFs is ``trf``. ``make GRADE=trf-1500 grades-check`` compares the
1.5 GHz grade's LEF and pin order with ``views/trf.lef`` and
``views/pin_order.txt``: footprint, every pin's direction, use and shapes,
and the pin order must be equal, and only the obstructions may differ.
Sign-off's frozen check of ``trf-1500`` holds its pins, pin order and
outline to trf's final DEF.

The views of the 1.5 GHz grade are built by ``make GRADE=trf-1500 views``
into ``build/trf-1500/views``, with the same file names as trf's. The LEF and
pin order are equal to trf's. The Liberty models, the SDC and the SPEF are
those of the faster layout and must not be mixed with trf's: a chip that
bins its cores loads the views of the grade it closes at. The SDC of
``trf-1500`` differs from trf's only in the period (666 ps), and its port
budgets are the same in picoseconds, so a neighbour closed against trf's
budgets needs no change.

The figures of the 1.5 GHz grade that differ from trf's are below. The
clock figures come from ``make clock-report`` and ``make GRADE=trf-1500
clock-report`` (``build/trf-1500/views/clock_SS.rpt`` and ``clock_FF.rpt``),
measured as for trf in the section Clock, without derates, in ps, the SLVT
counts from ``make vt-report`` and the leakage from ``make
power-units-report`` on run 040's power table, and the slack and power
from run 040's sign-off (setup SS +9.8 and +10.8 ps, hold FF +9.9 and +9.2
ps, 185.2 and 196.3 mW on the workload).

======================================= ================ ================
Figure                                  trf              trf-1500
======================================= ================ ================
Clock period, functional                714 ps           666 ps
Register insertion delay at SS, late    310.1 to 362.6   283.0 to 353.9
Mean register insertion at SS, late     330.4            313.2
Register insertion delay at FF, late    188.3 to 230.8   172.9 to 221.3
Mean register insertion at FF, late     202.7            191.5
Port registers from the mean, SS late   32.2 ps          16.5 ps
Logic leakage, typical                  28.4 uW          32.6 uW
SLVT cells                              0                84 (0.10%)
======================================= ================ ================

The two grades' mean register insertion delays differ by 17.2 ps at SS and
11.2 ps at FF, so a core that takes either grade in one slot must set the
clock latency of the grade it places (section Clock). The faster grade's 84
SLVT cells are the 19 clock gates of the port banks whose enables come from
input ports, which take their setup time out of the port budgets, 47 port
buffers (the input buffers of ``cache_rsp_valid``, ``scan_in[13]`` and 41
``op_data`` bits, and four hold buffers) and 18 cells of logic, 13 of them
registers and eight of them in the lanes' adders. Its logic leaks 4.3 uW
more than trf's, 1.8 uW of it in the SLVT cells (``make GRADE=trf-1500
power-units-report`` on the power table of run 040). Run 040's IR check
keeps its drop within the block's 3% share at its own power, with the same
bumps.

Derivatives
-----------

``trf-dense``, first released in 3.0, is the derivative for a denser core
floorplan: the same RTL and constraints at 1.4 GHz in a die of trf's width and 90% of its
area, 305.64 by 68.58 um (20,960.8 um2). A core whose floorplan leaves the
block 68.58 um of depth takes ``trf-dense``; one that leaves 76.41 um takes
``trf`` or ``trf-1500``.

============== ========= ======================= ============================== ======================
Level          Clock     Release, commit         Views                          Sign-off run
============== ========= ======================= ============================== ======================
``trf-dense``  1.4 GHz   4.2                     ``views/trf-dense/``           040
============== ========= ======================= ============================== ======================

Its views are built by ``make GRADE=trf-dense views`` into
``build/trf-dense/views`` with trf's file names, the database, the GDS and
the stage and fanout reports among them, and the macro in its LEF is again
named ``trf``. The LEF, pin order, Liberty models, SDC and the two reports
are committed under ``views/trf-dense/``. The SDC is trf's, so the port budgets and the clock are
the same. Its LEF, Liberty models, SPEF and SDC must not be mixed with
trf's: they describe the shorter layout.

Pins:

- North and south edges: every cache and array pin has trf's x position,
  width and layer (M5), so the cache's and the array's columns line up
  with trf's, and the neighbours' pins need no change. Only the north
  pins' y moves with the edge, to 68.58 um.
- West edge: the op, reset and scan pins keep trf's order from south to
  north on M4, spread over the shorter edge. They lie about 0.41 um apart
  against 0.46 um on trf, so their y positions differ from trf's and come
  from ``views/trf-dense/trf.lef``.
- ``clk`` stays at x 152.832 to 152.856 um on the north edge.

``make GRADE=trf-dense grades-check`` compares the derivative's LEF and pin
order with ``views/trf.lef`` and ``views/pin_order.txt`` (north and south
pins' x, width and layer, the west order, the die width, every pin on its
edge), and sign-off's frozen check holds its pin order to trf's final DEF.

The supply grid keeps trf's straps and pitches. The bumps keep their 50 um
pitch, with each rail's two bump rows at y 9.29 and 59.29 um, and
``signoff/trf-dense.toml`` lists the feed points. The clock, SLVT and
leakage figures that differ from trf's come from ``make GRADE=trf-dense``
with ``clock-report``, ``vt-report`` and ``power-units-report`` (on run
040's power table), in the units of the section Clock. In run 040's
sign-off trf-dense reads setup SS +13.9 ps, hold FF +8.1 ps, 186.1 mW on
the workload and a VDD drop of 2.87% (trf 2.53%). Its IR check keeps the derivative's drop within the block's 3%
share.

======================================= ================ ================
Figure                                  trf              trf-dense
======================================= ================ ================
Die                                     305.64 x 76.41   305.64 x 68.58
Register insertion delay at SS, late    310.1 to 362.6   277.4 to 362.1
Mean register insertion at SS, late     330.4            320.0
Register insertion delay at FF, late    188.3 to 230.8   171.6 to 218.9
Mean register insertion at FF, late     202.7            191.6
SRAM clock pins at SS, late, mean       247.3            238.3
Logic leakage, typical                  28.4 uW          29.7 uW
of which SLVT                           0                0.53 uW
SLVT cells                              0                19 (0.02%)
======================================= ================ ================

The mean register insertion delays differ by 10.4 ps at SS and 11.1 ps at
FF, so a core that hosts both outlines must set the clock latency of each
(section Clock). The derivative's 19 SLVT cells are the clock gates of the
port banks whose enables come from input ports, as on trf-1500. The flow
makes them SLVT before the tree is built, because on this die the store
port's slice gates, whose enable is ``cache_st_ready``, missed their gating
check with RVT gates. They leak 0.53 uW.

Clock
-----

``clk`` enters on M5 at the north edge, x 152.832 to 152.856 um, at the
middle of the edge. The notes of releases 1.1 and 1.2 gave release 1.0's
x 153.024 to 153.048 um here by mistake; their LEF had the x above. The root buffer of the block's tree
(a ``BUFx16f_ASAP7_75t_L``) sits at the pin, so the pin has a single load. The
block has no other clock and no generated clock. It runs at 1.4 GHz in
functional mode and at 200 MHz in shift mode.

The parent's tree sees ``clk`` as one sink. It should reach the pin earlier
than the neighbours' port registers by the block's mean insertion delay, so
that the block's registers and the neighbours' see the same edge, which the
port budgets assume. ``make clock-report`` writes the figures below into
``build/trf/views/clock_SS.rpt`` and ``clock_FF.rpt``, measured from the
``clk`` pin driven by a ``BUFx4_ASAP7_75t_R`` (32.9 ps of slew at SS,
15.6 ps at FF), without derates, in ps.

======= ===================== ======== ======== ======== ======== ========
Corner  Sinks                 Arrival  Min      Mean     Max      Spread
======= ===================== ======== ======== ======== ======== ========
SS      17,298 registers      early    292.1    311.3    345.0    52.9
SS      17,298 registers      late     310.1    330.4    362.6    52.6
SS      32 SRAM clock pins    early    186.3    238.5    297.8    111.5
SS      32 SRAM clock pins    late     191.8    247.3    315.1    123.4
FF      17,298 registers      early    178.8    192.3    221.0    42.2
FF      17,298 registers      late     188.3    202.7    230.8    42.5
FF      32 SRAM clock pins    early    116.9    151.1    185.8    68.8
FF      32 SRAM clock pins    late     120.8    156.8    195.8    75.0
======= ===================== ======== ======== ======== ======== ========

Early and late differ by 3 to 6% even without derates, because the timer
takes a smaller net load for early arrivals. The report also lists both with
the block's 5% derates, and the 2,893 port registers on their own. Their
mean lies 0.2 ps before the mean of all registers at SS, and every port
register lies within 32.2 ps of the mean of all registers (late, without
derates). Sign-off allows 5% of the mode's period (35.7 ps in the
functional mode and 250 ps in shift), and the project aims at 30 ps.
trf's port registers therefore lie 2.2 ps outside the project's aim in this
measure. Sign-off's own measure in run 040 gives 33.8 ps in both modes at SS.

The registers spread over 52.6 ps at SS, against 49.3 ps on the layout of
releases 1.3 and 1.3.1 and the project's aim of 40 ps. ``make clock-trace``
(``build/trf/views/clock_trace.rpt``) puts the latest registers behind the
store's port metadata gate (128 registers over 117 um), the sequencer's two
read address gates (56 registers each, over 85 and 99 um) and its
write-back gate (72 registers over 96 um). The middle 98% of the registers
lie within 37.0 ps of each other.

The SRAM clock pins are tapped ahead of the registers that drive their
inputs, which is why their insertion delay is shorter. The flow aims the
read clocks (``rclk``) 130 ps and the write clocks (``wclk``) 50 ps ahead of
those registers' mean arrival at SS, so the 32 pins spread widely. Each pin
takes its clock from a tree net whose driver lies within 30 um of it, or
within 120 um where no nearer net comes within 10 ps of the aim. The
driver's distance counts and not the net's extent, because a tap on a leaf
net that spans the die puts the whole wire ahead of the pin. The read
clock's lead gives the SRAM read stage the time that the derated SRAM
takes (specification, section SRAM read stage). The SRAM clock pins need
nothing from the parent's tree.

Op set
------

The issue logic sends the ops of the interface specification, section Ops.
Release 1.3.1 adds one, ``ZEROALL`` (0x6, no fields), which marks all eight
tiles zero and leaves their shapes as they are. It replaces the eight
``ZERO`` ops or the ``CFG`` that software used to clear the accumulators
between kernels.

- It takes effect in op order, like ``ZERO``: ops accepted before it read and
  write the tiles as before, and ops accepted after it see zero tiles.
- It leaves the queue at once and does not wait for earlier ops to finish,
  unlike a ``CFG`` with valid shapes, so a kernel's loads can start under the
  last passes of the kernel before.
- Blocks of releases 1.0 to 1.3 take 0x6 as an unknown op, which is accepted
  and has no effect. Issue logic that may meet such a block must send the
  eight ``ZERO`` ops there, or a ``CFG``.

Interface timing
----------------

The block is timed at SS against the budgets below, with 20 ps of setup and
10 ps of hold uncertainty and 5% derates. A budget is the time outside the
block, from the reference clock edge to the block's input pin or from its
output pin to the reference edge one period later. Every minimum delay is
zero.

=================================================== ========== ======
Ports                                               Functional Shift
=================================================== ========== ======
``op_*``                                            390 ps     2.0 ns
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``   390 ps     2.0 ns
``cache_*``                                         300 ps     2.0 ns
``array_*``                                         285 ps     2.0 ns
=================================================== ========== ======

The budgets assume this of each neighbour:

- The reference clock edge is the mean arrival of the block's clock at its
  registers. The neighbour's port registers must be clocked at that time, as
  set out under Clock.
- Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every pin sees 4 fF.
  The Liberty views model other drivers and loads, but the block was closed
  with these, so a weaker driver or a larger load eats into its slack.
- Both ready inputs, ``cache_req_ready`` and ``cache_st_ready``, arrive within
  the 300 ps like any other input, since each decides its port register's
  hold in the same cycle.

Every signal port but ``clk`` has a buffer of its own placed near its pin,
and the net between pin and buffer is held through every later repair. A
neighbour's driver therefore sees one buffer input, and each output is
driven by one buffer. The pins stand too close for every buffer to sit
beside its own pin, so on release 4.2's layouts an input's buffer lies up
to about 37 um from its pin and an output's up to 47 um. The 19 op bits that no
format names are the exception, since they have no load and so no buffer.
Before release 4.1 the placement's own buffering could put the first cell
up to 128 um from a pin.

Four things about the Liberty views need care:

- The SRAM's placeholder model has one typical corner with flat tables, so
  every arc through an SRAM is an estimate in both views. The constraints
  take its arcs to each corner by the ratio of the kit's flop tables (1.60
  late at SS on delay and setup, 1.58 on the hold check at SS, which makes
  it 79 ps against the model's 50 ps, and 0.67 early at FF, with the hold
  check kept at 50 ps at FF, derived in the specification, section SRAM
  read stage), and each
  view is written with its own corner's figures.
- The hand-off SDC carries those SRAM derates as a table picked by the Tcl
  variable ``timing_corner`` (``slow``, ``fast`` or ``typical``), which a top
  sets before reading the file for each corner. Left unset, the file takes
  the slow figure late and the fast one early, as for a session that holds
  both corners.
- Each view is written in a session of its own corner, because a session with
  both corners gives the fast model the slow clock-to-output delays. A top
  must use ``trf_SS.lib`` for setup and ``trf_FF.lib`` for hold, each in its
  own corner.
- The model writer leaves the derates out of the clock-to-output arcs, so
  those tables are scaled after writing, late groups by 1.05 and early groups
  by 0.95. The check arcs carry the derates already. The views therefore
  include the block's on-chip variation, and a top must not apply its own
  derates to the block's arcs again.

The views carry the functional mode only. ``scan_en`` has no arcs there, nor
do the op bits that no format names. The views were written without drivers
on the inputs, so the top's own drivers count once.

Reset
-----

``rst_n`` is synchronous, active low and registered at its pin. The internal
reset follows it by three cycles, so it is active in cycle t+3 for every
cycle t at whose end ``rst_n`` is sampled low. ``rst_n`` must stay low for at least
four cycles. The cache and the array must be reset with the block, the cache
forgetting its outstanding requests and the array its B buffers.

For ``rst_n`` sampled low at the end of cycles t0 to t1:

============= ===================================================================
Cycles        Block
============= ===================================================================
t0 to t0+2    Runs on, and transfers still happen. What is not complete by t0+3
              is dropped
t0+3 to t1+3  Internal reset. ``op_ready``, ``op_idle``, ``cache_req_valid``,
              ``cache_st_valid``, ``array_a_valid`` and ``array_b_valid`` are low,
              so no port transfers anything
t1+4          ``op_ready`` and ``op_idle`` are high, and an op offered is accepted
============= ===================================================================

One reset empties the op queue and drops every op in progress, sets every
tile to 16 rows by 64 bytes and zero, frees every physical tile, clears both
B buffer records and drops every outstanding line request, so later
responses are dropped. The SRAM contents and datapath registers keep their
values, which no read can show. The first op may be offered from the cycle
after ``rst_n`` rises and is held until ``op_ready`` rises in cycle t1+4.
Nothing else needs to follow a reset. The bench's reset run resets the block
ten times in mid-traffic, with ``rst_n`` low for 4 to 13 cycles, an op held
through some of the resets and responses arriving during them.

Scan
----

The block has 16 chains, each from ``scan_in[i]`` to ``scan_out[i]``, with
``scan_en`` and all 32 scan pins on the west edge. Every flop of the block
but the spare flops (section Spare cells) is on a chain, as an ``SDFHx1``
flop that has only an inverting output, so a chain inverts at every flop. Pairs of inverters sit on some chains, so
each chain's polarity counts flops and inverters together. The
chains contain no lockup latches, so a lockup latch between this block and a
neighbour's chain is the chip's to add.

====== ============ ==================
Chains Flops each   ``scan_out[i]``
====== ============ ==================
0-7    1,072        ``scan_in[i]`` as shifted in
8-15   1,071        ``scan_in[i]`` inverted
====== ============ ==================

The lengths come from the stitch report (``build/trf/stitch/chains.rpt``),
17,144 flops in all, and the polarities follow from them, since the
inverters on a chain come in pairs. The scan check's chain list
(``build/trf/checks/scan/chains.txt``) gives each chain's inversions. The
154 spare flops are on no chain.

``scan_en`` high selects shift and also enables every clock gate. It is held
low in functional mode, where sign-off does not time it. The flow gives it a
maximum delay of 2.7 ns from the clock edge, 390 ps outside included, so
that its buffer tree stays well inside the shift budget. The shift mode runs at
200 MHz (5.0 ns) with the same uncertainty, derates, drivers and loads as the
functional mode and 2.0 ns outside every port, ``scan_en`` included.
``scan_en`` must therefore change only while the clock runs at the shift period, and the capture cycle after a
shift runs at 200 MHz too.

Spare cells
-----------

The block carries 77 clusters of spare cells for a change made in the metal
masks alone, 1,309 cells in all. Each cluster sits in one row, 7.6 um long,
and holds the cells below. The clusters lie on a grid of 13 by 4 over the
whole core and on denser grids at the west end (op queue and rename), in the
west half of the north band (sequencer) and along the south edge (lane
controls), and none lies within 5 um of an SRAM pin edge. Every control
register has at least one spare flop and four spare gates within 20 um
(``make spare-report``, section Spare cells of the specification). On
release 4.2's layout the report finds at least 2 spare flops and 25 spare
gates within 20 um of each of the 2,134 control registers, the fewest at the
sequencer's read address registers.

============= ======================= ===== =======================================================
Instance      Cell                    Count Connections
============= ======================= ===== =======================================================
``sdfh_0-1``  ``SDFHx1_ASAP7_75t_R``  2     CLK on the free-running tree, D, SE and SI low, QN open
``nand2_0-2`` ``NAND2x1_ASAP7_75t_R`` 3     Inputs high, output open
``nor2_0-1``  ``NOR2x1_ASAP7_75t_R``  2     Inputs low, output open
``aoi22_0``   ``AOI22x1_ASAP7_75t_R`` 1     Inputs high, output open
``oai22_0``   ``OAI22x1_ASAP7_75t_R`` 1     Inputs low, output open
``inv1_0-1``  ``INVx1_ASAP7_75t_R``   2     Input high, output open
``inv3_0``    ``INVx3_ASAP7_75t_R``   1     Input high, output open
``buf2_0``    ``BUFx2_ASAP7_75t_R``   1     Input low, output open
``buf4_0``    ``BUFx4_ASAP7_75t_R``   1     Input low, output open
``xor2_0``    ``XOR2x1_ASAP7_75t_R``  1     Inputs low, output open
``tielo``     ``TIELOx1_ASAP7_75t_R`` 1     Drives the net ``spare_cNN_lo``
``tiehi``     ``TIEHIx1_ASAP7_75t_R`` 1     Drives the net ``spare_cNN_hi``
============= ======================= ===== =======================================================

An instance's full name is ``spare_cNN_`` followed by the name in the table,
with NN the cluster's number (``spare_c07_nand2_1``). The report
``build/trf/spares/spare_report.rpt`` lists every cluster's place, and the
insertion record (``build/trf/spares/spares.csv``) every cell's. The cells
are placed fixed, and the flow never sizes, moves, buffers or removes them.
Release 4.2's layouts use none of them.

A metal-only change uses them as follows:

- A gate's input is lifted off its tie net and wired to the logic it needs,
  and its output is wired to its loads. Inputs that the new function does
  not use stay on the ties, low or high as the function needs.
- A spare flop is already clocked by the free-running tree, so only D and QN
  are rewired. Its SE and SI stay low, so it is on no chain. To scan it, the
  change wires SE to ``scan_en`` and splices SI and QN into a chain, which
  changes that chain's length and polarity.
- A flop that must load on an enable takes a mux of spare gates at D, since
  the spare flops are not behind a clock gate.
- Only metal and vias change. The tie cells stay where they are, and a tie
  net that loses all its loads may be left in place.

Metal-only change of release 1.3.1
----------------------------------

Release 1.3.1 made op ``ZEROALL`` in spare cells and metal on release 1.3's
layout. Since release 4.0 ``trf`` is laid out afresh from the RTL, which has
the op, so no level carries that change. Its scripts stay in the tree
outside the build and CI, and they run at commit cf87498.

Power
-----

VDD and VSS are the block's only supplies, with no power gating. Their pins
are the M8 and M9 straps, which run over the whole block.

===== ========== ======= ======== ============================== ==============================
Layer Direction  Width   Pitch    VDD                            VSS
===== ========== ======= ======== ============================== ==============================
M9    Vertical   2.0 um  10.0 um  30 straps, first at x 5.32 um  30 straps, first at x 10.32 um
M8    Horizontal 1.9 um  5.8 um   13 straps, first at y 3.405 um 12 straps, first at y 6.305 um
===== ========== ======= ======== ============================== ==============================

The pitch is per net, and the two nets alternate at half of it.

The IR figures assume the core's bumps on the M9 straps. Each rail has a bump
every 50 um in x and y. The columns alternate VDD and VSS 25 um apart, and
the array is centred on the die, so for this outline the columns lie at
x = 15.32 + 25k um (VDD at even k) and the two rows at y 13.205 and
63.205 um, 12 bumps per rail. The M9 straps are offset so that each bump
lands on a strap of its own net. A bump is modelled as a 16 um pad that
feeds the M9 strap under it at a point every 2 um. A chip whose bumps lie
elsewhere must measure the drop again.

The block's share of the static drop is 3% on each rail, from the bumps to the
cell rails. The package and bumps lie outside that share and must come from
the chip's own budget, because the drops add.

In run 040 trf drew 185.2 mW on the workload (clock network 8.47 mW), with
a static VDD drop of 2.53%. Its IR check passed on every level against the
3% share.

The stores run drew 158.2 mW on release 1.3's layout (record 022). It was
not measured again on release 4.2's.

Power and drop rest on the SRAM's placeholder model. The analysis gives
each SRAM the power of its placeholder Liberty, 7.7 mW, plus the 1.5 mW of
the limits, about 9.2 mW in all, where the requirements give 1.5 mW. The
drop is therefore pessimistic, most of all around the SRAMs, and the worst
VDD point is at the east-most SRAM (``u_group_1.g_slice[7]``). Most of the drop at that SRAM
lies in the M8 straps that carry the current east from the last VDD bump column at
x 265.3 um, and in M9 (run 008), so a chip with a bump column nearer the east
edge lowers it.

Physical hand-off
-----------------

The die is 305.64 by 76.41 um. The rows span its full width but leave one
row of sites (0.27 um) empty at the north and south edges, so the core runs
from y 0.27 to 76.14 um, 281 rows of 5,660 sites (23,189 um2). The
routed cells (standard cells without taps and fill, and the SRAMs) fill
72.4% of it (cell areas from ``make vt-report`` and the SRAMs' LEF size),
the 1,309 spare cells with 0.68% (``make spare-report``). The core's edge rails, VSS on the south core edge and VDD on
the north one, and the via stacks on them lie at least 243 nm inside the
outline.

No shape on any layer lies beyond the outline: rails, stacks, straps, fill,
pins and labels end at or inside the die on all four edges. ``make
outline-check`` reads every layer of the flattened GDS against the DEF's
die, and it passed on each level in run 040's own checks. An abutting block needs no
clearance from this block beyond what the LEF shows. The M8 and M9 straps and supply pins
run from y 0.261 to 76.149 um and reach the east and west edges.

Signal pins are on M5 on the north and south edges and on M4 on the west
edge, each 84 nm long from the outline inwards. The LEF blocks M1 to M7
over the whole block except at the pins, which stay open by one track on
every side. M8 and M9 carry only the supply straps.

The array's obligations
-----------------------

- Return the 16 sums of each A row exactly ``ARRAY_LATENCY`` cycles after the
  row is on the port. The block's parameter must equal the array's latency
  (8 by default).
- Take an A row and a B row in every cycle, since neither channel has a
  ready.
- Keep two B buffers, load row ``array_b_row`` of buffer ``array_b_buf`` from
  each B row, and keep a buffer's rows until they are reloaded.
- Rely on the block's buffer rules, and on no others (the interface
  specification, section Array port). In particular a B row reaches a buffer
  only after the sums of every A row that named it have returned.
- Place its pins in the order of the array-edge pin order file, column 0 at
  the west end.

The cache's obligations
-----------------------

- Serve line requests and store rows as one stream, in the order in which it
  accepts them.
- Return each requested line one or more cycles after accepting the request,
  in request order, at most one line per cycle. Responses have no
  back-pressure and the block always takes them. The block keeps up to 32
  requests outstanding.
- Place store rows itself. ``cache_st_data`` is not aligned to
  ``cache_st_addr``, and ``cache_st_mask`` marks the bytes to write.
- Forget its outstanding requests when the block is reset, including those
  accepted up to the cycle before the internal reset starts.

Open items
----------

The block is not signed off. Release 1.0 (commit 3d5b914) ended its release
run in SIGNOFF FAIL on two ``tool:`` rows (run 011), and release 1.1 on the
same two (run 014). Release 1.2 passed sign-off's RTL check and failed on
the M4.S.2 row alone (run 018). Since release 1.2.1 the RTL check fails
again, because it does not pair the layout's copies of registers that load
on a clock gate, and its row is back (records 019, 022 and 025); the release
runs of 1.2.1, 1.3 and 1.3.1 fail on both rows (records 020, 023 and 026).
Both stand in ``signoff/pending``, each with an own check in its place.
Release 2.0's 1.5 GHz grade has the same two rows of its own (run 029), and
release 3.0's derivative ``trf-dense`` too (runs 033 and 034). Run 036 read
both causes again on each of release 4.0's three layouts, run 038 on
release 4.1's, where ``make drc-sram-check`` passed on each level's markers,
and run 040 on release 4.2's.

================================ ============================================== ==============================================
Item                             Figure                                         What the integrator does
================================ ============================================== ==============================================
``trf:drc:rule/M4.S.2``          260 markers inside the SRAM's abstract (run    Expect them in the chip's DRC wherever the
                                 040), each between a signal pin and a          kit's ``fakeregfile_128x64`` abstract is
                                 stripe, 24 nm against 40 nm                    used. Only a corrected abstract clears them
``trf:rtl``                      437 registers of the netlist (the layout's     Use ``make equiv``'s proof of the final
                                 register copies) and 5 of the RTL unpaired,    netlist against the RTL (both jobs), or an
                                 5,620 next states reported as differing        equivalence tool that pairs register copies
``trf-1500:drc:rule/M4.S.2``     224 markers inside the SRAM's abstract (run    As for trf
                                 040), the same pin and stripe pairs
``trf-1500:rtl``                 440 registers of the netlist (with the four    Use ``make GRADE=trf-1500 equiv``'s proof, as
                                 ``array_b_row`` port registers) and 9 of the   for trf
                                 RTL unpaired, 5,488 next states and the
                                 output ``array_b_row[0]`` reported as
                                 differing
``trf-dense:drc:rule/M4.S.2``    234 markers inside the SRAM's abstract (run    As for trf
                                 040), the same pin and stripe pairs
``trf-dense:rtl``                441 registers of the netlist and 5 of the RTL  Use ``make GRADE=trf-dense equiv``'s proof, as
                                 unpaired, 5,679 next states reported as        for trf
                                 differing
================================ ============================================== ==============================================

Every level also misses the project's own clock spread aim, which no limit
sets: its registers spread over 52.6 ps (trf), 70.9 ps (trf-1500) and
84.7 ps (trf-dense) at SS against 40 ps (``make clock-report``, late, without
derates). In the functional mode their port registers lie at most 32.2, 16.5
and 22.8 ps from the mean in the same reports, so trf's miss the 30 ps aim
but stay inside sign-off's 35.7 ps. Sign-off's own measure in run 040 gives
33.8, 20.3 and 22.5 ps in the functional mode and 33.8, 41.0 and 42.2 ps in
shift. The spread lies inside the block and is covered by
its own sign-off timing.

Apart from this, the kit's DRC deck reported 57,968 markers in 13 other
rules on trf (run 040), on the 50 of 248 windows that it samples, and
sign-off puts every one in a rule that stock blocks of the kit also break.
On release 1.3.1's layout it reported 57,345 markers in 13 such rules (run
025). A chip's DRC will show such markers in every block of this kit.
