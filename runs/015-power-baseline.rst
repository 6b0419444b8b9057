Power and clock gating of release 1.1
=====================================

These are the figures of release 1.1 (run 013, commit 4e67d49) that the
power work starts from, taken before any change. Logic power here is the
total less the SRAMs. The tables come from the scripts under
``tests/power`` (``make gating-report power-units-report vt-report``), on
run 013's netlists and sign-off's ``power/instances.tsv``. Their full output
is in ``runs/reports/015-*.rpt``.

Sign-off's power
----------------

=================== ========= =====================================
Figure              mW        Note
=================== ========= =====================================
Total               187.8
SRAMs               147.2     123.2 from the placeholder Liberty, 16 x 1.5 from the limits
Logic               40.6
Sequential          20.4
Combinational       11.4
Clock network       8.8       clock buffers and the 215 gates
Leakage             2.09      of which 2.06 in the SRAMs
Internal            146.7
Switching           15.0
=================== ========= =====================================

``power/instances.tsv`` sums to 163.8 mW. The difference to sign-off's
total is the 24 mW that the limits add to the SRAMs (1.5 mW each), which
the table does not carry.

By unit
-------

================ ========= ===========
Unit             Cells     Power (mW)
================ ========= ===========
Lanes            16,129    6.58
Group 0          2,445     2.61
Group 1          2,441     1.41
Load             6,230     3.58
Rotator          4,270     3.54
Store            7,530     1.89
Op queue         2,220     1.13
Rename           1,506     0.38
Sequencer        4,017     2.23
Array port       2,835     1.93
Top level        6,018     1.50
Clock tree       1,608     8.78
Port buffers     6,885     3.40
Other buffers    7,101     1.63
SRAMs            16        123.20
================ ========= ===========

Port buffers are the unnamed buffers that reach a port, 3,209 hold buffers
among them (1.8 mW). Other buffers are the remaining hold, repair and
remapped buffers. Taps and fill draw nothing.

Clock gating coverage
---------------------

The synthesized netlist has 12,938 of 16,584 flops (78.0%) behind the 215
gates, and the final one 12,938 of 17,177 (75.3%), since the 593 register
copies of the layout are all ungated. By unit, in the synthesized netlist:

============ ====== ======= ========
Unit         Flops  Gated   Share
============ ====== ======= ========
Lanes        2,976  2,928   98.4%
Groups       2,304  2,288   99.3%
Load         2,328  1,024   44.0%
Rotator      1,124  1,024   91.1%
Store        4,401  4,138   94.0%
Op queue     655    0       0%
Rename       215    0       0%
Sequencer    1,034  0       0%
Array port   1,544  1,536   99.5%
============ ====== ======= ========

The largest ungated banks are ``u_load.tag_mem`` (768 flops),
``u_op_queue.entry_data`` (420), ``u_sequencer.delay_token`` (253),
``u_load.skid_line`` (116) and ``u_op_queue.port_data`` (109), then 64-bit
address, mask and token registers of the load unit, the rotator and the
sequencer. Every bank is either wholly gated or wholly on the free clock.
A register file written one entry at a time on a free-running clock is not
the clock gating throughout that the requirements ask for, and this report
is the reason for the RTL change that follows.

Vt mix
------

No cell is SLVT. In the final netlist 62,501 cells are RVT (10,010 um2) and
12,572 LVT (1,675 um2, 14.3% of the area). LVT is densest in the clock tree
(79% of its area), the lanes (34%), the
rename unit (25%) and the top level (22%). The synthesized netlist has 9.4%
of its area in LVT.

At sign-off's power corner (typical) the logic leaks 25 uW, 0.06% of the
logic power; the 2.09 mW of leakage is the SRAMs' placeholder figure. A Vt
swap therefore has nothing to gain here and is not made.
