Release 1.3.1: ZEROALL made in spare cells and metal on release 1.3
===================================================================

The op ``ZEROALL`` (0x6) marks all eight tiles zero in op order. It came
after release 1.3, whose masks are taken as fixed, so it is made on release
1.3's layout, in its spare cells and the wiring, with no cell added, moved,
resized or removed. This record gives the RTL change, the bench, the patch
and the routing tried for it.

RTL and bench
-------------

The op queue already keeps a flag in each entry, ``cfg_ok_q``, that only a
``CFG`` reads. The RTL (commit 7903de6) sets it for a ``ZEROALL`` as well and
unmaps every tile on the dispatch of an op that carries it, while the shapes
are still written only for a ``CFG``. No register is added, so the change
needs no spare flop, and the registers keep their names, which the
equivalence proofs pair.

The bench (commit 992940a, still 12 runs) sends ``ZEROALL`` in the random mix
and in the cases run, with loads, passes and stalled stores running, right
before a ``STORE``, an ``MMA`` and a ``LOAD`` of each tile, three back to back,
and after a ``CFG``. On release 1.3's RTL (``git archive 2f2d59b rtl``, the
new bench, ``tests/run_bench.sh 16``) it failed 5 of 12 runs::

    +test=random +seed=1  ERROR cycle 312: A row 0 of op 21 differs (word 0 is 64048a3f, expected 00000000)
    +test=random +seed=2  ERROR cycle 722: store row of op 38: ... (word 0 is 842cbfc3, expected 00000000)
    +test=random +seed=3  ERROR cycle 5097: store row of op 238: ... (word 0 is 41d7215a, expected 00000000)
    +test=cases           ERROR cycle 2571: buffer 1 does not hold the B of op 139 (row 0) (884 errors)
    +test=sram            ERROR cycle 500: store row of op 13: ... (word 0 is 38cc063d, expected 00000000)

On the new RTL all 12 pass at 16, 8 and 4 lanes. Two further checks were
each seen to fail once on a scratch copy: a ``ZEROALL`` that waited for idle
like a ``CFG`` (the load after it then sent its first request after 96
cycles, once the passes had ended), and a bench that let every ``ZEROALL``
find the block idle.

The surviving mutant of the locked bench, ``u_rename.t_mapped_q`` stuck at
0, keeps a physical tile mapped after a remap, so the tile never returns to
the free list. A new case empties and refills each group after reset and
expects the pass that needs its eighth tile at full rate; with the leak the
tile goes to the other group and the pass runs slower. Sign-off's mutants
check (``--only bench,mutants`` on the new RTL) caught 30 of 30, control 20 of
20, and coverage was 100% of lines and branches. The project row left
``signoff/pending``.

The start
---------

``eco/base.sh`` takes commit 2f2d59b from the clone's history, runs its own
flow in ``build/base/source`` and compares the final DEF and netlist with
the checksums of release run 023. It took 6 minutes 12 seconds on 8 threads
and matched both (a7d108c1... and bd662ab7...). A wrong checksum in its
configuration is rejected (``make metal-eco-bad``).

The patch
---------

Release 1.3's netlist computes the flag's push value in one gate, the AND5
``u_op_queue._1684_`` (net ``u_op_queue._1039_``, which feeds the four
entries' muxes), and the rename table's "not reset and no ``CFG``
dispatched" in another, the OA33 ``_11301_`` (net ``_06940_``, which feeds
the map table, the physical tile flags and, through an inverter, the shape
table's clock gate and ``dispatch_q``). ``eco/zeroall.tcl`` gives both nets a
new driver and keeps the shape gate on the old term:

================================= ======================================================= ===========================
Net                               New function                                            Spares
================================= ======================================================= ===========================
``u_op_queue._1039_``             CFG decode and the AND5's result, or opcode 0x6         NOR2 x2, AOI22, INVx3
``_06940_``                       Not reset, and not (``dispatch_q`` and ``cfg_ok_q``)    INVx1, NAND2 x2, INVx3
The shape gate's pop input        The pop term and the OA33's old term                    NOR2
================================= ======================================================= ===========================

``dispatch_q`` takes the new term through the inverter: it only drops the
flop's next state where ``dispatch_q`` is already set, and it never stays set
two cycles. ``make equiv-final`` proved the routed netlist equal to the new
RTL, both jobs (``rtl`` and ``clones``) EQUIVALENT.

Routing
-------

The first version moved the six mux pins off ``u_op_queue._1039_`` and one
OA33 input, destroyed the wires of every touched net and routed them again.
It routed clean in 3 seconds but changed all 13 layers from V1 to M7. Each
step after it was judged by the layers that carry a change, net by net
against release 1.3's final DEF (``eco/layers.py``):

========================================================================= ====== ===== =========
Step                                                                      Nets   Masks Top layer
========================================================================= ====== ===== =========
Wires of touched nets destroyed, every layer free                         21     13    M7
Wires kept; the router trims those to pins that left a net                23     13    M7
Routing layers of the whole design set to M2-M4                           n/a    n/a   56,559 router violations
All touched nets held to M2-M3 (those with higher wires routed anew)      27     13    M7
New nets on M2-M3 (per net), old nets free                                20     13    M7
New drivers for the two nets, spares beside the old drivers               23     13    M7
Global route blocked above M3, routing without timing                     23     13    M7
Gates placed where their input nets run on M1 to M3                       26     9     M5
And inputs from copies on low layers, old nets held to their top layer    27     7     M4
========================================================================= ====== ===== =========

Moving a pin off a long net takes away the whole branch that led to it,
often a stack of vias from M6 or M7, and the router joins a new pin to the
nearest metal of its net on any layer it likes. With the design's routing
layers set to M2-M3 the router found no way into the SRAM pins on M4; with
M2-M4 it counted every wire above M4 as a violation. Giving the two nets new
drivers kept their wires to the loads. Placing the gates at spare clusters
that the input nets pass on M1 to M3 (clusters 13, 27 and 41), taking
``dispatch_q`` and the reset from copies that run low (``net840``,
``net2028``), and holding each old net to its own top layer kept every
change on M4 and below. A net's range may not be set below its own wires:
the router then routes it anew (the fourth row). A
scratch session that held the touched nets' old wires as special wires of
the same net did not help either: the router routed every pin of the net
again.

The kept version changes V1, M1, V2, M2, V3, M3 and M4; 6 nets change on
M4, all by short jogs or a trimmed end. 27 nets change, 9 of them new.
Router violations 0, wiring faults 0, and the stage checks that no cell
changed. The patch paths have 70 ps of setup slack and 60 ps of hold slack
in the flow's timing.

First sign-off
--------------

Before the clean run, ``signoff run --only`` with every check except those
that run the bench was made on the working build of commit 722a39e (the
flow, views and ``[frozen]`` section of this release; the bench was then
still being written). It took 48 minutes on 8 jobs::

    PASS  frozen       14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  drc          3 of 4 items passed   (M4.S.2, 254 markers, the tool: row)
    OPEN  rtl          5 of 6 items passed   (5,712 of 17,144 next states, the tool: row)
    ERROR goals        4 of 5 items passed   (bench_c_row_efficiency: the bench was not run)

Frozen: no cell added, removed, resized or moved, 27 nets rerouted, and
base layers, pins, pin order, outline and V4 to M9 unchanged. Setup (+12.9
ps at SS), hold (+9.6 ps at FF), clock skew (51.4 ps), insertion delay
(304.1 ps) and power (183.8 mW) read as in run 022 to the figures given;
the wire is 125 um longer, with 104 more vias. The RTL check leaves the
same 447 register copies without a partner as in run 022. Its list of
points not proved (6,181 lines against 6,189) differs from run 022's in 16
lines: ten rename and sequencer registers that run 022 reported as
differing (``c_alloc_q``, ``c_move_q``, ``free[9]``, ``entry_b_ok``,
``entry_start_ok``, ``tag_valid``) are not in it, ``wr_count[9]`` is named by
bit, and one lane register is undecided rather than unmatched. None of the
registers that the change touches (the entries' ``cfg_ok_q``, ``map_valid``,
``mapped``) is in it, and ``dispatch_q`` is unmatched in both runs. The cause is the one of
run 019, so the row stands.
