Accumulator moves and SRAM derates by corner
============================================

Two changes that every level is built from: a rename fault that kept an
accumulator in its source's group for a whole kernel, and the SRAM's SS and
FF timing, which rested on its typical view with a 10% derate.

Accumulator moves
-----------------

The bench run ``test=review`` now ends with kernel sections that drive two
kernels of 16-row passes, one after another with ``ZEROALL``, eight ``ZERO``
ops or a ``CFG`` between them.
The role bits that the first kernel leaves put the second kernel's first
sources in group 1, so its two accumulators are allocated in group 0, and
every later source is loaded into group 0 beside them. On the RTL of commit
cf87498 no accumulator was ever moved:

::

    ERROR cycle 8750: kernels zeroall: kernel 2 pass 3 (op 335, C T0) sends A row 11 in cycle 8022, 12 cycles after the one before, expected 1 (longest gap 12, rows over 26 cycles)
    ERROR cycle 8750: kernels zeroall: kernel 2, passes 6 7 8 9 10 11 12 13 14 16 fail the rate checks as well

The rename unit moved C only when no dispatched pass still wrote it
(``wr_count[t_phys] == 0``). Dispatch runs ahead of the passes, so with two
accumulators alternating the previous pass on the same C was always in
flight, and every pass from the third on ran in place. Same-C chaining
already orders each row's read of the old C after the earlier write-back
(row r at least 16/``LANES`` + 6 cycles after the previous row r), so the
condition was dropped (commit 15bb0f4).

With that alone, both accumulators moved back to back in passes 3 and 4.
Pass 4 ended on 10 A rows back to back, and pass 5 met their 10 C reads
on the shared port and sent one row 11 cycles after the one before, against
the interface's 10. A cycle model of the sequencer's A issue (C reads 11
cycles after their A row and first on the port, row spacing S + 6, S =
16/``LANES``) showed the same 11 cycles at 16 and at 4 lanes, and that the
tail of the moving pass is the cause. The sequencer now holds the last A
row of a pass that reads A and C in one group until its C pipeline is
empty, so the pass after it meets one row's C reads at most.

========================= ================ ================ ================
Kernel 2, ``ZEROALL``     cf87498          move only        both changes
========================= ================ ================ ================
Moves (kernel 1, 2)       0, 0             0, 2             0, 2
Late row after a move     n/a              11 cycles        2 (16), 3 (8), 7 (4 lanes)
Moving pass span, 16 l.   n/a              26 cycles        37 cycles
C rows x S per cycle      0.31 (16 l.)     not measured     0.83 (16), 0.87 (8), 0.88 (4 lanes)
========================= ================ ================ ================

The last column's figure counts both ends, N x S / (t_last - t_first + S)
over the A rows of passes 3 to 16, so a perfect stream gives 1.0. The moves'
own half-rate passes and the first A row of each moving pass are what it
loses. The middle column is a scratch copy of the RTL and is not
committed. The span bound in the interface, 29 x S + 21 cycles, is derived
in the specification (section Read and write ports); the cycle model's
worst over 4,000 random sequences of moving, fallback and full-rate passes
was 43, 63 and 126 cycles at 16, 8 and 4 lanes, within it, and the late row
after a moving pass at most 2, 3 and 7 cycles.

The sections were first written as a run of their own that read the SRAM
pins through a bound monitor. Sign-off's design check rejected that (13
runs against its 12, and a bench that reaches inside the design), so the
sections moved into ``review`` and judge the passes from the array port
alone. A pass with two or more A rows more than S cycles after the one
before is taken as a moving or fallback pass, since its first C reads block
its A rows 11 cycles after its first row and its last row is held. The
checks: at most one such pass per accumulator and kernel, none in kernel 1,
each within 29 x S + 21 cycles, at most one late row (at most 10 cycles) in
the pass after it, and every other pass from the third on at full rate with
no gap. The SRAM model's counters check that every load and C row is
written once with all its bytes. The bench passes 12 of 12 at 16, 8 and 4
lanes (4.3 s at 16 lanes). It fails on the RTL of cf87498 (the lines
above), and the review run's section that stalls the store port under a
``STORE`` of an accumulator fails on a scratch RTL that moves C on every
``MMA`` ("16 A rows of an MMA on C T0 in place ... before the first row of
an older STORE of T0 was accepted").

Weaknesses of these checks, as they stand: the count of moving passes is a
timing proxy that cannot see a rename within C's own group, and a fallback
with only one late row is not counted as moving (check (d) then fails it);
the store-stall section relies on the store buffer holding fewer than 16
rows, which the documents do not state; the allowance for a ``LOAD`` into
C's group cannot tell that group from A's at the ports and starts at the
op's acceptance; passes 1 and 2 of each kernel have no timing check.

The run also shows a loss that the change does not touch: kernel 1's last
pass waits 68 cycles while kernel 2's ``LOAD`` of T4 and T5 write group 1,
the group of its C, although those loads came after it. The write-port rule
of the specification (Hazards) makes any pass wait for a load into its C's
group that the load unit has accepted. The interface's Throughput paragraph
now states it, and the sections allow such a wait, ending at most 9 cycles
after the ``LOAD``'s last cache response. It is listed as open in the README.

SRAM derates
------------

The SRAM's Liberty is the kit's typical view alone (0.7 V, 25 C, clock to
``rdata_out`` a flat 218 ps), and the constraints derated it by 1.10 late
and 0.90 early at every corner. The kit's ``DFFHQNx1_ASAP7_75t_R`` clock to
QN at the first table point is 46.9 and 45.4 ps (rise, fall) at TT, 68.9 and
68.9 ps at SS and 33.8 and 32.2 ps at FF: ratios of 1.47 and 1.52 at SS and
0.72 and 0.71 at FF. With the larger at SS, the smaller at FF and the 5%
derate on top, the constraints now set 1.60 late (delay and setup check) at
SS and 0.67 early at FF. The flop's check tables scale by 0.13 to 2.2 and
give no ratio, so the hold check keeps its 50 ps. Sign-off's sessions pick
the figures by their corner role (``timing_corner``), and the flow's
two-corner sessions take 1.60 late and 0.67 early. The SRAM's clock to
output at SS goes from 240 to 349 ps.

trf's layout with the new RTL, derates and the old 50 ps SRAM clock lead
was not routed. The accumulate stage r1, whose worst path starts at an SRAM
output, had +24.0 ps on release 1.3's layout (stage report of run 022) and needs about 109 ps more. The
SRAM read clock's lead over the registers that drive it became a setting of
its own (``sram_clock_leads``), tried on trf from synthesis:

============ =========== =========== ========== ============= ========================
Read lead    grt setup   ECO setup   Hold FF    Stage spread  Note
============ =========== =========== ========== ============= ========================
150 ps       n/a         +7.4 ps     +10.9 ps   56.9 ps       r1 limits, 2 hold buffers
115 ps       -107.2 ps   not routed  n/a        n/a           stopped at global route
130 ps       n/a         +11.1 ps    +10.8 ps   63.4 ps       kept
============ =========== =========== ========== ============= ========================

At 150 ps the flow's two-corner session reads the SRAM's early delay at SS
with the FF figure (146 ps) against the full SS lead, so it saw hold misses
on the SRAM outputs that sign-off's SS session (196 ps) does not, and put
two buffers on the worst r1 path (62 ps). That bounds the lead by about
146 ps less the capturing register's hold. The run at 115 ps ended its
global route with an overflow of 910 and -107 ps, and was not read
further. At 130 ps the worst path at the ECO stage is a load path
(``u_load.head`` to the merge register), not r1.

Every level was then built from synthesis with the 130 ps lead (flow's own
figures, one session with both corners):

=========== ============ ========== ============= ================ ==========
Level       ECO setup    Hold FF    Stage spread  Least SRAM lead  Router DRC
=========== ============ ========== ============= ================ ==========
trf         +11.1 ps     +10.8 ps   63.4 ps       18.4 ps (SS)     0
trf-1500    +9.6 ps      +10.9 ps   32.3 ps       23.2 ps (SS)     0
trf-dense   +10.3 ps     +11.0 ps   67.7 ps       33.5 ps (SS)     0
=========== ============ ========== ============= ================ ==========

Sign-off's slack check on trf-dense (``--only sdc,timing``, stopped in the
SDC audit after 35 minutes) read setup +10.8 ps at SS and hold +9.9 ps at
FF, with the SRAM derates of each corner in its effective constraints
(1.60 late at SS, 0.67 early at FF, 1.10 and 0.90 at TT). The clean
sign-off of every level is record 036.

Not done: no layout was tried with a lead between 130 and 150 ps, and the
115 ps run's overflow was not traced.
