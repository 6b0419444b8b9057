trf-1500: closing 0.666 ns at the same RTL
==========================================

Record 027 left every class of path within 51 ps of 666 ps after the tree
and 13 ps routed, with no SLVT cell in the design. This record gives the
runs that closed the grade on release 1.3.1's RTL, in order, each from
synthesis to the ECO stage in a build folder of its own (``make
GRADE=trf-1500 BUILD=...``), and what was kept.

Threshold swap by the repair
----------------------------

The first run let the repair's own threshold move reach SLVT after each
setup repair from the clock tree on (``repair_timing -setup -sequence
vt_swap`` with SLVT allowed for that call alone). It changed the threshold
of 6,092 cells in the clock tree stage, most of them from LVT back to RVT,
while the worst path improved by 3 ps and TNS grew::

    0  | -45.351 | -1564.5 | 115 | u_load.g_rsp_slice\[6\].u_gate.u_icg/ENA
    1s | -44.048 | -3036.4 | 160 | u_load.g_rsp_slice\[6\].u_gate.u_icg/ENA
    [INFO RSZ-0051] Resized 6092 instances: 0 up, 0 up match, 0 down, 6092 VT

Setup was -39.8 ps after the tree and -21.3 ps after global route, with
4,119 SLVT cells (5.8%). The move trades threshold both ways for power, so
it cannot serve as a plan that puts SLVT only where paths need it. The run
was stopped at detailed route.

Own swap on the paths that miss
-------------------------------

``swap_to_slvt`` (``flow/settings.tcl``) now takes the worst path of every
endpoint under the margin after a setup repair and swaps its cells to SLVT,
slowest first, until the gain expected of them covers the miss (30% of an
RVT cell's delay, 15% of an LVT cell's), then times again, for up to eight
rounds. Clock gates, tree cells, spare cells and macros are left alone. In
the clock tree stage it swapped 251 cells in four rounds and setup went from
-44.4 to -19.0 ps (TNS -1,010 to -98 ps). Eight paths were left, all from
``cache_rsp_valid`` to the enables of the eight response slices' clock
gates, every cell on them already SLVT::

    300.0  631.8 ^ input external delay
     17.3  649.1 ^ cache_rsp_valid (in)
     ...  (six repeaters, SLVT)
      3.8  796.5 ^ u_load.g_rsp_slice[6].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
    195.5  861.5   clock network delay (propagated)
    -64.0  777.5   library setup time
    -19.0          slack (VIOLATED)

The gate's clock arrives 136 ps before the registers' mean, from which the
port budget counts, and its RVT setup time is 64 ps with the derate. The
kit's SLVT gate needs 34 ps at SS against 57 ps for RVT (the tables' first
entry).

Port gates SLVT before the tree
-------------------------------

``swap_port_gates_to_slvt`` makes every clock gate whose enable an input
port reaches SLVT before the tree is built: the gates of the eight response
slices and of the eight store port slices, the store port's meta gate, the
load request gate and the op port gate, 19 in all. Setup came to +5.1 ps
after the tree, +4.9 ps after global route and +4.2 ps after the ECO stage,
with 68 SLVT cells (0.1%). Sign-off on that layout (``--only`` and a full
run, both on the layout of commit c680048):

========================== =====================================
Check                      Result
========================== =====================================
slack                      36 of 36, setup +6.2 ps SS, hold +9.3 ps FF
clocks                     10 of 10, spread 61.9 ps, port registers 11.0 ps (func, SS)
electrical, sdc, frozen    pass, frozen 3 of 3 against trf's DEF
power (workload at 0.666)  195.4 mW, IR drop 2.68%
drc                        M4.S.2, 260 markers, every one inside the SRAM abstract
rtl                        4 of 6, 452 copies unpaired (see below)
everything else            pass
========================== =====================================

The tree of that run was worse than the first: the clock trace read 64.3 ps
of spread with the latest registers below the read address gates, and hold
repair added 10,961 buffers after the tree against 7,714, because the SRAM
clock taps found less lead (20.8 ps least at SS against 39.4).

A larger hold margin in the ECO stage
-------------------------------------

Sign-off's hold at FF (+9.3 ps, ``op_data`` into the op port register) lay
1.3 ps below the ECO stage's own figure. An ECO hold margin of 13 ps changed
3,049 cells against 2,147 and ended at hold +7.5 ps and setup +0.9 ps. Not
kept.

Repeaters on long clock branches
--------------------------------

The spread came from the branches of the read address gates and the
write-back valid gate, whose 56 to 128 registers span 100 to 140 um. Record
021 measured repeaters every 80 um on trf (50.8 to 41.5 ps) and dropped them
because the 22 ps of added latency set trf's accumulate stages 103 ps apart.
This grade's stages lie 18.6 ps apart (run of commit c680048), so the grade
sets ``clock_buffer_distance 80``. On the same netlist:

============================== ============== ============== ==============
Figure                         First (027)    Port gates     Repeaters
============================== ============== ============== ==============
Setup SS, ECO stage            -9.3 ps        +4.2 ps        +9.7 ps
Hold FF, ECO stage             +7.5 ps        +10.6 ps       +11.0 ps
SLVT cells                     0              68             19
Cells, final                   72,163         77,569         73,588
Clock trace spread at SS       58.3 ps        64.3 ps        55.3 ps
Mean register arrival at SS    305.7 ps       328.9 ps       300.9 ps
Least SRAM lead SS / FF        43.3 / 24.1 ps 30.8 / 7.6 ps  39.0 / 14.8 ps
============================== ============== ============== ==============

What is left of the spread sits below the read address gates, whose
registers (the read address copies of every slice) arrive at 317 to 338 ps
against 283 to 319 ps for all others. Without those two branches the spread
would be 36 ps.

Copies of the far gates
-----------------------

Record 021 left one fix untried: copies of the far-spanning gates at their
registers. A scripted step before the tree split every gate whose registers
lie more than 90 um from it into groups, each with a copy of the gate on the
same clock, enable and test enable at its registers' centroid (19 copies on
11 gates; the write-back valid gate and the second read address gate stayed
whole, because their enables would pass the control limits of 150 um). On
the first layout of record 027 it brought the routed spread from 58.3 to
48.0 ps, with setup 1.7 ps worse, 1,750 more cells and the port registers
3.3 ps further from the mean. Limits of 60 um made the enable checks of the
port gates worse and stopped the flow at global route (-42.0 and -40.3 ps).
The equivalence check of the final netlist ended without an answer::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
    diagnosis: registers without partner (clock gates): candidate u_sequencer.g_rd_addr_gate[0].u_gate.u_icg_copy1, ...

The checker pairs no clock gates, and the copies' enables come through the
repair's buffers. A design that cannot be proved equal to its RTL is not
handed off, so the copies are not kept; folding gate copies into their
source for the proof, as is done for register copies, was not tried.

Sign-off's RTL check
--------------------

On the layout of commit c680048 sign-off's RTL check left 452 registers of
the final netlist unpaired: the 447 register copies that it leaves on trf
(record 022) and the four ``u_array_port.array_b_row`` registers, whose
outputs it then reports as differing, with 5,753 of 17,140 next states.
The four registers, their inverter and output buffer are the same cells on
the same nets as in trf's netlist, where the check pairs them. ``make equiv``
proved that layout's synthesized and final netlists equal to the RTL, both
jobs, and sign-off's equivalence (final against synthesized) and gate-level
simulation (24 of 24) passed.
