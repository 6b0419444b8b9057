Half-rate moving passes and the SRAM hold check at SS
=====================================================

Two changes that every level is built from, and the flow changes that the
new layouts needed.

Moving passes
-------------

Release 4.0 held the last A row of a pass that reads A and C from one group
until the C delay line was empty, so that the pass after it met at most one
row's C reads. That added up to ``ARRAY_LATENCY`` + 3 cycles to every such
pass, and a 16-row moving pass spanned 37 cycles at 16 lanes and 63 at 8,
against the half rate of 2 x 15 x 16/``LANES`` cycles (30 and 60) that the
interface gave up to release 3.0.

The hold now sits at the first A row of such a pass, which waits while a C
read reserved by an earlier pass is still due on the read port of its A
group (commit f0fb67b). From then on the port serves that pass alone, so its
span is bounded by counting the cycles between its row 0 and row 15 (15
issues, 15 x (S - 1) step cycles and 15 x S C reads of rows 0 to 14, S =
16/``LANES``). The pass after it meets only the C reads of the moving pass's
last burst.

The bench's review run holds moving passes to that bound and adds two
sections, a single move from reset and a mix of moving and shared passes
back to back (commit 55b967e). Spans of 16-row passes, first to last A row,
in cycles:

=============================== =========== =========== ============
Pass                            16 lanes    8 lanes     4 lanes
=============================== =========== =========== ============
Bound (2 x 15 x S)              30          60          120
Moving pass, release 4.0        37          63          115 to 126
Moving pass, f0fb67b            26          52          115
Pass after a move, f0fb67b      20          37          63
Late row after a move           6           9           7
=============================== =========== =========== ============

Kernel 2 of the kernel sections sends passes 3 to 16 at 0.855 C rows per
cycle x S at 16 lanes (0.83 before). A moving pass that follows another
starts 12, 13 and 15 cycles after that pass's last A row, which is
``ARRAY_LATENCY`` + 3 + S. On the RTL before f0fb67b the review run fails at
16, 8 and 4 lanes (11, 11 and 4 errors: the kernels' moving passes, the single
move at 16 and 8 lanes, the mix's shared passes at 37 to 43, 63 and 126
cycles); on f0fb67b all 12 runs pass at every lane count.

The classification changed with the rule: a pass counts as moving when it
has two late rows or one gap of more than 10 cycles, since the half-rate
pass at 16 lanes has a single gap of 12. Known weaknesses of these checks:

- In the kernels, the check of the pass after a move can no longer fail,
  since a pass with two late rows or a gap over 10 is counted as moving. A
  second moving pass on the same accumulator still fails, but nothing
  requires kernel 2 to have exactly two moves.
- The wait for the C reads of the pass before cannot see groups at the
  ports, so a moving pass is allowed that wait even where the pass before
  has its C in the other group.
- The mix holds no fallback pass, since each group has eight tiles and every
  shared pass there finds a free one. Its two last passes are held to the
  bound only.
- Some figures sit exactly on their limit (a moving pass that follows
  another starts at the end of its window), so a one-cycle change of the RTL
  trips them.

A lone C read
-------------

A clean sign-off run of trf on 8efcff3, cut off before its end when the
machine was replaced, had finished its mutant check with one survivor (the
check passed, 2 of 2 parts): the term of one stage
of the C delay line in ``c_due`` (``trf_sequencer``) stuck at 0. No
sequence of the bench left a single C read due on a group, so the wait at a
moving pass's first row never hung on one stage alone. The review run now
has a section for it: cache latency 4, T1, T3 and T4 of 12 rows at 16 lanes
(7 at 8, 4 at 4: one row more than the port takes before the C read of row
0 comes due), ``LOAD`` T1 to T4 into group 0, then ``MMA T3, T1, T2`` and
``MMA T4, T1, T2`` back to back. Both passes move their C. The last row of
the first pass goes alone, so its C reads are the only ones due on group 0,
and the section holds the second pass's first A row to exactly
``ARRAY_LATENCY`` + 3 + S cycles after the first pass's last row, each pass
to 2 x (rows - 1) x S, and its last row to at least ``ARRAY_LATENCY`` + 3 +
S after the row before.

It passes on f0fb67b at 16, 8 and 4 lanes (start gaps 12, 13 and 15). In
scratch copies with the term of stage K stuck at 0 (the whole term, and K =
0 to 10 one at a time), the review run fails at 16 lanes for the whole term
and for K = 0 to 9: the second pass starts K + 1 cycles after the first.
K = 10, the line's last stage, passes: a token there is the C read of that
cycle, which blocks the A row on the same port by itself, so that term is
redundant and its mutant changes no output.

SRAM hold check at SS
---------------------

The SRAM's hold check kept its typical 50 ps at every corner, on the
grounds that the flop's check tables give no ratio. The fall constraint of
``hold_rising`` on D of ``DFFHQNx1_ASAP7_75t_R`` does: its first row stays
positive and reads 11.1 to 49.9 ps at TT and 16.6 to 69.2 ps at SS (1.23 to
1.50 times), 9.98 to 31.7 ps at FF (0.63 to 0.90 times). The constraints now
derate the hold check by 1.50 x 1.05 = 1.58 at SS (79 ps) and keep 50 ps at
FF and TT (commit ecf14ab). OpenSTA applies ``set_timing_derate -early
-cell_check`` to the hold check, which a report of one SRAM address pin
showed (library hold time 50.0 ps, then 79.0 ps). The flow's two-corner
sessions keep 50 ps, since they take the fast figures early.

On the layouts of release 4.0's RTL built early in this run, with the flow's
parasitics, the worst SRAM hold slack at SS went from +72 to +62 ps on trf
and trf-1500. The sign-off figures of the final layouts are in record 038.

Layouts
-------

All three levels were laid out from synthesis on the new RTL. The first
trf run stopped at global route with -122.5 ps (the rotator's registers to
the slice 0 write-data registers). Setup repair had reached -5.3 ps and
was taken back whole, because it cost hold slack while 25 ps hold misses
stood on the scan inputs of the read-address copies, whose clock the
global routes make 55 ps later than the placement estimate. trf-dense
stopped the same way, and a read clock tap there hung on a leaf net whose
extent reached the SRAM pin but whose driver stood 130 um away (ren_in
hold -51.6 ps at FF after global routing).

Runs and trials, judged at global route (flow's figures, ps):

=========== ========== ====================== ========== ========= ===============================
Level       Taps by    Repair order           Setup SS   Hold FF   Outcome
=========== ========== ====================== ========== ========= ===============================
trf         extent     setup, hold            -122.5     +8.0      stopped at global route
trf         extent     hold, setup            +1.4       +10.0     routed, ECO +10.1 / +11.5
trf-1500    extent     setup, hold            +2.8       not read  routed, ECO +8.1 / +11.1
trf-dense   extent     hold, setup            -211.2     +0.7      stopped at global route
trf-dense   extent     setup, hold            -83.2      -45.0     trial session
trf-dense   extent     setup, hold, setup     -99.4      -43.7     trial session
trf         driver     hold, setup            +1.8       +10.0     routed, ECO +9.9 / +11.0
trf-1500    driver     hold, setup            -23.6      -4.2      routed, ECO +9.9 / +10.6
trf-dense   driver     hold, setup            -112.7     -24.4     stopped (7,428 hold buffers)
trf-dense   driver     setup, hold            -12.8      -3.4      trial session
trf-dense   driver     setup, hold, setup     -8.0       +0.3      kept
=========== ========== ====================== ========== ========= ===============================

Each repair order ends with a threshold swap and a last hold repair. The
kept flow (commit 7dbe08f) takes the SRAM clock taps from nets whose driver
lies within reach of the pin, repairs setup, hold and setup again at global
route, and runs detailed routing a second time where violations are left.
trf-dense's first detailed route left 37 violations at SRAM M4 output pins
where hold buffers branch off; the second route left none. The flow's
figures after its ECO stage:

=========== ============ ========== ============ ============ =================
Level       Global route ECO setup  ECO hold FF  Router DRC   Least SRAM lead SS
=========== ============ ========== ============ ============ =================
trf         +7.0         +10.2      +11.3        0            16.6
trf-1500    -3.3         +8.2       +10.4        0            21.2
trf-dense   -8.0         +7.9       +10.4        0            20.9
=========== ============ ========== ============ ============ =================

The taps still miss their aim of a 50 ps lead on some write clocks (least
lead 16.6 to 20.9 ps at SS); hold at those SRAM inputs is met with room
(see record 038). The register clock spread and the late read-address
copies, open since release 4.0, were not worked on here.
