The late row after a move at every row count
============================================

A sequencer change that every level is built from, the bench sections
that hold it, and the flow changes that the new trf-dense layout needed.

Late row after a move
---------------------

Release 4.1 held a pass that reads A and C from one group (a move or a
fallback) at its first A row only. Once started, such a pass sends A rows
whenever its A group's read port is free, so its last burst can hold up to
11 rows at 16 lanes, 6 at 8 and 3 at 4. The C reads of that burst then take
the port on consecutive cycles until up to ``ARRAY_LATENCY`` + 2 + S cycles
after the pass's last row (S = 16/``LANES``), and the next pass, which reads
its A through the same port, waits for all of them. With 16-row tiles the
last burst is short (4 rows at 16 lanes), which is why the bench's 16-row
sections never saw it.

The last A row of such a pass now also waits while more than 10 - 2 x S C
reads on its A group are in the C delay line (commit afcf0d0). The count
is kept per group in a register, ``c_due_many``, from the delay line's next
contents, so the A issue logic reads one flop. At the last row's issue at
most 10 - 2 x S reads are still due, directly ahead of the last row's own
S reads, so the next pass's A rows meet one block of at most 10 - S reads
and one row comes at most 10 cycles after the row before. The
specification's Read and write ports subsection gives the argument, and
the bound of 2 x R x S cycles for a moving pass of R < 16 rows: while the
last row is held no C read enters the delay line, which has 11 stages and
holds more than 10 - 2 x S reads, so at most 2 x S idle cycles are added.

Single move from reset, cache latency 4, tiles of R rows, ``MMA T3, T1, T2``
four times. Each entry is the longest late gap of the passes after the move
(cycles from the row before, a row counted late only past the same-C
spacing), then the moving pass's span from first to last A row; "-" is no
late row. Release 4.1 is commit 875aac7's RTL, the new one afcf0d0's:

==== ====== ====== ====== ====== ====== ======
Rows 16 old 16 new 8 old  8 new  4 old  4 new
==== ====== ====== ====== ====== ====== ======
1    -/0    -/0    -/0    -/0    -/0    -/0
2    -/1    -/1    -/2    -/2    9/4    5/15
3    -/2    -/2    7/4    7/4    15/8   7/19
4    5/3    5/3    9/6    9/6    7/23   7/23
5    6/4    6/4    11/8   3/19   11/27  7/38
6    7/5    7/5    13/10  3/21   15/31  7/42
7    8/6    8/6    3/23   3/23   7/46   7/46
8    9/7    9/7    5/25   5/25   11/50  7/61
9    10/8   10/8   7/27   7/27   15/54  7/65
10   11/9   2/20   9/29   9/29   7/69   7/69
11   12/10  2/21   11/31  3/42   11/73  7/84
12   2/22   2/22   13/33  3/44   15/77  7/88
13   3/23   3/23   3/46   3/46   7/92   7/92
14   4/24   4/24   5/48   5/48   11/96  7/107
15   5/25   5/25   7/50   7/50   15/100 7/111
16   6/26   6/26   9/52   9/52   7/115  7/115
==== ====== ====== ====== ====== ====== ======

Every case has at most one late row. The worst late gap falls from 12, 13
and 15 cycles to 10, 9 and 7. The cost is in short moving passes where the
hold binds: at 4 lanes a 2-row move spans 15 cycles instead of 4 and an
11-row move 84 instead of 73, and at 16 lanes a 10-row move spans 20
cycles, exactly its bound of 2 x R x S. Moves of 16 rows keep 26, 52 and
115 cycles, and kernel 2 of the kernel sections keeps 0.855 C rows per
cycle x S at 16 lanes (0.878 at 8 and 4). With few rows the late row can
fall in the second pass after the move (4 lanes, 2 rows: the third pass's
first row waits one cycle for the moving pass's last C reads), which the
interface now says.

Bench
-----

The review run has a new section, the single move above for every row
count from 1 to 16 at the run's lane count. It holds the
three passes after the move to one late A row of at most 10 cycles, the
first row counted against the moving pass's last and a row counted late
only past max(row before + S, same row of the pass before + S + 6), the
moving pass of 16 rows to 2 x 15 x S and of fewer rows to 2 x R x S, and
checks every tile after each row count. On release 4.1's RTL the review
run fails at 16, 8 and 4 lanes, at exactly the row counts of the table with
a late gap over 10 (2, 4 and 9 row counts); on afcf0d0 all 12 runs pass at
every lane count (FIGURE ``move_rows_late_gap`` 10, 9 and 7).

Since release 4.1 the kernel sections class a pass as moving when it has
two late rows or a gap of more than 10 cycles, so their check of the pass
after a move cannot fail. A first version of the bench (commit 34dc774)
classed passes from the SRAM reads instead: a pass was moving when one
macro read its A rows, 3 cycles before each reached the port, and also took
their C reads of another tile ``ARRAY_LATENCY`` + 3 cycles later. In a
scratch copy of the RTL whose one-group passes never send their third-last
row right after another A row, the moving pass's last C reads come in two
blocks; the gap-based bench caught that only through its count of moving
passes per accumulator (kernel 2 had two), while that version failed on the
check itself (``kernel 2 pass 5 ... follows a moving pass and has 2 late A
rows``), and the new section failed at 4 to 12, 15 and 16 rows.

That version read the SRAM pins through a watcher bound into the macro
model, and the first clean sign-off of commit 7f0f9bc failed its design
check on it (``bench/inside: 1 places where the bench reaches inside the
design: tb/trf_tb.sv:2466 bind fakeregfile_128x64``). The macro model is a
locked file, so the reads could not be logged there either (a trial of
that failed sign-off's lock check). The SRAM-read classification was taken
out again (commit 7ce5f00), and the kernel sections class passes by
their gaps as before. Their check of the pass after a move therefore still
cannot fail; a classification from the ports alone needs the rename rules
of the interface modelled in the bench, which was not done. The new
section does not depend on it, since its first pass is the move by
construction.

Known weaknesses of the new section:

- It takes the first pass as the moving one from the sequence, not from
  what the block does, so a block that moved C on a later pass, or not at
  all, is caught only through the rate checks.
- Its 16-row case repeats the single move section. The span bound below 16
  rows is met with no slack at 10 rows and 16 lanes.

Layouts
-------

trf and trf-1500 were laid out from synthesis on afcf0d0 and closed at the
ECO stage (flow's figures) with setup +10.6 and +10.0 ps at SS and hold
+11.0 and +10.9 ps at FF, router DRC 0.

trf-dense stopped at global route with setup -49.6 ps at SS, under the
-35 ps that detailed routing starts from. Its worst paths ran from
``cache_st_ready`` to the enables of the store port's eight slice clock
gates, which fan out over the whole width. The gate of slice 5 took its
clock from a shallow branch at 200.9 ps, against about 240 ps for the
others and 238.3 ps for the same gate on trf, and the repair left -55.8
ps. The same path is the worst one of every level after the tree (trf
-58.1 ps there), and trf closes it at global route. trf-1500 already makes
every clock gate whose enable comes from an input port SLVT before the
tree, because that takes 23 ps off the gate's setup at SS; a new setting,
``slvt_port_gates``, does the same for trf-dense alone (19 gates).

The first run with it stopped in the clock tree stage (``no clock arrival
at g_lane[0].u_lane.u_add.valid_1$_SDFF_PP0_/CLK``). The port register
alignment moves a leaf buffer whose port registers lie far from the mean
onto another net of the free-running tree, and it skips nets below the
buffer by their chains of buffers up to the port. The chains were listed
once per round, so in one round ``clkbuf_leaf_80_clk`` took a net below
``clkbuf_leaf_77_clk`` and ``clkbuf_leaf_77_clk`` one below
``clkbuf_leaf_80_clk``. A scratch copy of the stage that walked every
buffer's chain after the round found that loop. The nets are now listed
again after each move (commit 4a0dbeb). trf and trf-1500 rebuilt with the
change give byte-identical final DEFs, so it changed no move there.

=========== =============== =============== =============== ==========
Level       Global route    ECO setup SS    ECO hold FF     Router DRC
=========== =============== =============== =============== ==========
trf         not read        +4.6 -> +10.6   +7.6 -> +11.0   0
trf-1500    not read        -4.8 -> +10.0   +7.5 -> +10.9   0
trf-dense   -49.6 (RVT)     stopped         stopped         n/a
trf-dense   -7.2 (SLVT)     +6.0 -> +9.9    +7.6 -> +11.0   0
=========== =============== =============== =============== ==========

trf-dense's least SRAM lead in the flow's figures is now 3.7 ps at SS and
-2.4 ps at FF (one write clock pin a little behind its registers' mean);
hold is met at every corner. The sign-off of the three layouts is record
040.
