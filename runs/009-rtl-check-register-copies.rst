RTL check and the register copies
=================================

Sign-off's RTL check failed on the final netlist of 04df698 with 6,498
register next states and the four ``array_b_row`` outputs reported as
differing. The open item said that the check paired none of the registers
behind clock gates. That was not shown, so the check was run on the netlist
after each layout step, on variants of it, and on small designs.

What the check lists
--------------------

::

    outputs   4 of 1740 outputs differ from the RTL: array_b_row[0], ...
    registers 6498 of 17127 registers' next states differ from the RTL
    note: 653 registers of the final netlist have no partner

The 653 registers without a partner are the 597 copies that the cloning
step adds for 33 control registers, and 56 originals that the check can pair
only by function: ``array_b_row``, ``write_valid[2..4]``, ``wb_valid``,
``wb_due`` and 48 ``rd_count`` bits. Every register that it reports reads a
copy or one of those 56, through its data or through its clock gate's
enable. 4,848 of them sit behind clock gates and 1,650 do not.

==================================================== ========
Behind                                               Reported
==================================================== ========
``g_lane[*].u_add.u_gate_1``                         896
``u_array_port`` A, B and sum gates                  1,408
``u_group_0`` and ``u_group_1`` write and read gates 2,032
``u_load.u_rotator`` coarse gates                    512
No gate                                              1,650
==================================================== ========

The four ``array_b_row`` registers are not behind a clock gate. The check
names the RTL register after its port, and the netlist after the module's
register, so it can pair them only by function. Their enable comes from
``u_sequencer.b_valid_s2`` through its copy ``b_valid_s2$_DFF_P__clone2``,
and with that copy unpaired the registers get no partner, so the four
outputs that they drive are reported. ``array_b_buf`` has the same
structure and the same copy but a matching name, so it is paired and
reported among the registers instead. ``array_a_buf`` reads the original
``a_valid_s2`` and passes.

Netlists of each step
---------------------

================================================ ======= ============
Netlist                                          Copies  rtl
================================================ ======= ============
Synthesized                                      0       pass 6 of 6
After the scan swap                              0       pass 6 of 6
After global placement                           0       pass 6 of 6
After cloning                                    597     4 of 6
After cloning, every copy folded into its source 0       pass 6 of 6
Any one group of copies (7 groups, 6 to 378)     6--378  pass
Rotator and ``wb_valid`` copies                  504     pass
``write_valid`` with the ``c_valid_s1`` copies   24      fail
``write_valid`` with the A and B valid copies    29      fail
Copies renamed, or patience 10                   597     fail
================================================ ======= ============

The cloned netlist has no undriven net and no open register pin, and make
equiv proves the final netlist equal to the RTL. Whether the check pairs a
register depends on which other copies are present, not on the register or
its own copy, and 504 copies pass where 24 fail.

Small designs
-------------

A small design with the block's clock-gate wrapper, port registers cut down
from ``trf_array_port``, and the layout's own cloning code was synthesized
with the project's script and checked with ``--only rtl``. It passed 5 of 5
with and without copies, and so did each variant: an enable tied high, the
test enable tied low, a port register without reset, and the gated clock
passed down from the parent. Only a synthesis that drops the register names
(no keep policy) failed. A six-stage chain of copied valids and a
``write_valid`` to ``wb_valid`` pipeline with 8 and 34 copies passed too. The
fault was therefore not reproduced at small scale.

Result
------

No change to the RTL or the synthesis script clears it, and neither was
changed. The item stays open as a fault of the check, with its text
corrected in ``signoff/pending``. make equiv (final netlist against the
RTL) and sign-off's own equiv (final netlist against the synthesized one)
stand in. The scratch designs were not committed.
