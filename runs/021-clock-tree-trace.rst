Clock tree trace: where the registers' spread comes from
========================================================

The registers' clock arrivals at SS spread over 37.2 ps in release 1.1,
62.5 ps in release 1.2 and 78.7 ps in release 1.2.1 (sign-off's figure),
and the tree's cells had never been sized for their loads. This record
traces the spread to its sources and gives the changes made for release
1.3.

The trace
---------

``make clock-trace`` (``flow/clock_trace.tcl``) walks every register's clock
path at SS from the port, on the final layout's extracted wires or, for an
earlier stage, on wires estimated from placement. It lists the spread and
its quantiles, each clock gate's branch (input and output arrival, earliest,
latest and mean register, and how far the registers lie from the gate), the
leaf nets, the five earliest and latest registers with every stage of their
paths, where those paths part, and the SRAM clock pins. The trace of release
1.2.1's layout (the rebuild of run 019, whose final DEF is byte-identical) is
``runs/reports/021-clock-trace-1.2.1.rpt``::

    arrival           earliest  304.7  latest  384.3  spread   79.6 ps
    quantiles         1%  308.8  5%  311.0  50%  318.8  95%  349.9  99%  355.5 ps

    clock gate                                     sinks    in    out  first   last   mean far um
    u_sequencer.g_rd_addr_gate\[1\].u_gate.u_icg      56 193.1  227.0  363.7  384.3  372.9  109.2
    u_sequencer.g_rd_addr_gate\[0\].u_gate.u_icg      56 200.0  236.8  359.2  367.1  364.0   96.8
    u_group_1.g_slice\[3\].u_write_gate.u_icg         79 256.7  287.6  354.5  356.0  355.3   13.9
    u_load.g_tag_entry\[9\].u_gate.u_icg              24 288.4  316.3  353.8  355.7  355.0   14.1

The latest register hangs below a read address gate whose 56 registers
span 109 um. Its subtree runs 94 um from the gate to a buffer that takes
50 ps, and the earliest and latest paths part at the second level of the
tree.

Where the spread arises
-----------------------

The tree builder's own figure was 18.4 ps for release 1.2.1 (304.9 to 323.3
ps). The clock tree step was probed after each of its parts on the first
build of release 1.3 (spare cells in place, the flow of release 1.2.1),
timed on estimated wires:

=============================================== =========== ==========
After                                           Spread (ps) Median (ps)
=============================================== =========== ==========
The tree builder                                23.5        378.6
The root buffer moved to the clock pin          25.7        339.4
The SRAM clock taps                             70.5        341.5
Port register alignment and timing repair       71.1        342.2
=============================================== =========== ==========

The SRAM clock taps made two thirds of the spread. Each SRAM clock pin's
buffer sat at the pin and took its clock from a net on the clock path of
one register that drives the SRAM. The eight read address copies and the
write data registers share few such nets, so up to eight tap buffers and
their wires of 20 to 100 um hung on one tree net, and the registers behind
those nets came up to 40 ps late (the leaf nets of the read address gates,
``u_sequencer._0551_``, and the store's write registers,
``u_store._03755_``, were the latest).

Routing added the rest. In release 1.2.1 the ECO stage's estimate gave
50.5 ps and the extracted layout 79.6 ps. The median register moved 4.3 ps,
but the branches whose registers span far moved most: the write-back valid
gate (128 copies over 141 um) by 30.9 ps, the read address gates (97 and
109 um) by 20.1 and 26.5 ps, the rotator's coarse meta gate (76 um) by
11.9 ps, and the load's tag entry gates by 10 to 13 ps, their gates' inputs
9 to 10 ps later than estimated.

Changes
-------

- SRAM clock taps (``flow/cts.tcl``). Each tap buffer still sits at its SRAM
  pin, but it takes its clock from a net of the free-running tree within
  30 um of the pin (120 um where none comes within 10 ps of the arrival
  wanted), at most two taps to a net. The net is picked for the lead of
  50 ps over the mean arrival of the registers that drive the pin, and up to
  four rounds pick again with the buffer's measured delay. The spread after
  the taps fell from 70.5 to 30.3 ps on the same placement, with the pins
  leading their registers by 33.7 to 61.0 ps.
- Tree cells (``flow/settings.tcl``). The tree builder may now use
  ``BUFx16f_ASAP7_75t_L``, which is also the root buffer. It sized the upper
  levels of release 1.2.1's tree with ``BUFx8`` and ``BUFx4`` cells that took
  45 to 50 ps a stage. With the larger cell its own latency fell from 361.2
  to 383.8 ps to 295.2 to 312.8 ps on the same placement, and its spread from
  22.5 to 17.6 ps.
- Leaf size. A leaf buffer may drive 32 registers instead of 24. At the end
  of the clock tree step the spread fell from 29.6 to 26.2 ps and the
  median from 301.3 to 299.0 ps, and the flow's estimate of the clock
  network's power from 7.67 to 7.62 mW.
- The port register alignment is kept as it was. It moved no gate in the
  builds with these changes.

Tried and not kept
------------------

- Balancing every branch after the tree: each gate or leaf buffer whose
  registers lay more than 10 ps from the median took its clock from another
  net nearby. The spread rose from 25.7 to 37.7 ps, because each new load
  moved the registers already on the net it took, and more branches were
  off after each round (6, 8, 11, 8 moves).
- Tap buffers at the driver of the tree net, so that the buffer drives the
  long wire: the registers stayed within 28 to 32 ps, but the SRAM pins led
  their registers by -74 to +216 ps.
- Upsizing the tree's upper ``BUFx4`` and ``BUFx8`` cells after the tree: the
  median fell by 6 ps (to ``BUFx12``) or 16 ps (to ``BUFx16f``), but the spread
  rose to 37.4 or 50.5 ps, because the builder's balance was lost.
- A non-default rule on every level of the tree (``-apply_ndr full``): setup
  at global route was -136.5 ps and the flow stopped.
- Moving late gates to earlier nets in the ECO stage, on the extracted
  wires: seven gates moved, the write-back valid gate's latest register came
  13 ps earlier, but the spread stayed at 51.5 ps because the new loads moved
  other branches, and the ECO's own margins were lost (setup 3.7 ps, hold
  2.1 ps against 10 and 11).
- The tree builder's copies of clock gates (``-clone_clock_gates``) made no
  copy on this design.
- Repeaters on long branches: at most 80 um between cells of the tree
  (``-distance_between_buffers 80``), so that the long branches of the
  write-back valid, read address and rotator meta gates get repeaters in
  place of one long wire whose routed delay the estimate missed. Routed and
  extracted, the spread fell from 50.8 to 41.5 ps, but the mean arrival
  rose from 304 to 326 ps, over release 1.2.1's 321 ps, and the
  accumulate stage check failed: the round stage's worst path came out at
  600.2 ps against the add stage's 703.2 ps (102.9 ps apart, limit 80).
  The round stage carries the least logic of the five. In release 1.2.1 it
  measured 691.4 ps, helped by a lane's round-stage gate that happened to
  be clocked 37 ps after the normalize stage's, and in the builds of this
  release it measured 600 to 655 ps, so that check has little margin on
  this RTL. A limit of 40 um added 46 ps of latency and 13% of clock power
  at the clock tree step, 100 um gave 55.9 ps routed, and 120 um left
  router violations that stopped the flow. The option was committed with
  the other changes (f687645) and taken out again.

Result
------

The full sign-off of release 1.3 (run 022, record 022) measured the tree
built with the kept changes. Its trace is
``runs/reports/022-clock-trace.rpt``.

=================================== =============== ===============
Figure                              1.2.1 (run 019) 1.3 (run 022)
=================================== =============== ===============
Register spread at SS, sign-off     78.7 ps         51.4 ps
Register spread at SS, trace        79.6 ps         50.8 ps
Registers between 1% and 99%        46.7 ps         26.7 ps
Mean insertion delay at SS          321.0 ps        304.1 ps
Port registers from the mean, func  14.7 ps         16.6 ps
Clock network power, workload       8.11 mW         8.40 mW
Least SRAM lead at SS, flow         45.5 ps         39.7 ps
Tree cells                          2,446           1,608
=================================== =============== ===============

The aims of 40 ps of spread and of no more clock power than release 1.2.1
are missed. The spread is limited by the gates whose registers span far:
the write-back valid gate (128 copies over 141 um, its registers at 316.1
to 334.6 ps), the read address gates (97 and 99 um, up to 333.5 ps) and the
write-back gate (93 um, up to 320.4 ps), against a median of 302.7 ps.
Their subtrees are long wires below one gate, and the routed wires come out
slower than the tree builder's estimate. Copies of those gates placed at
their registers would remove the cause; record 016 tried such copies and
took them out because the equivalence check could not pair them. The clock
network draws 0.29 mW more than in release 1.2.1, from the larger cells of
the upper tree, although the tree has fewer cells. The insertion delay
(17 ps less) and the port registers (under the 30 ps aimed at) are met.
