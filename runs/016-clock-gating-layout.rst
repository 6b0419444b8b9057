Clock gating throughout: layout and power
=========================================

The gating coverage of record 015 put 3,646 flops on the free-running
clock, most of them register files and address registers that hold their
value on most cycles. The RTL change of commit ab3b48a puts every bank that
holds on some cycles behind a gate of its own load enable (one gate for
each tag memory, op queue and skid entry, the address, stride and mask
registers, the rotator's merge and coarse control, the sequencer's stage
registers and tokens) and drops their hold muxes. What stays ungated is
listed with its reason in the specification, section Clocking and clock
gating.

RTL checks
----------

Synthesis gives 295 gates and 50,991 cells (55,240 before), with 15,938 of
16,584 flops (96.1%) behind a gate. The synthesized netlist is proved equal
to the RTL (``make equiv``, both jobs). The bench passes all 12 runs at 16,
8 and 4 lanes, coverage stays at 100% of lines and branches, and sign-off's
mutants catch 29 of 30 and 20 of 20. The survivor (``u_rename.t_mapped_q``
stuck at 0) also survives on the RTL of release 1.1, where it was not
drawn: it is a gap of the locked bench and stands as a project row in
``signoff/pending``. A formal proof of release 1.1's RTL against the gated
netlist found no register relation and ran out of time after 29 minutes,
so the unchanged behaviour at the ports rests on the bench and on a
comparison of every output at every cycle of all 12 runs between the two
RTLs, from zeros and from all ones, which matched exactly.

Synthesis now notes that it could not prove its rule on unknown values for
the whole design and built it again under the plain rule (FLOW-052 in its
log); the lanes are then built once for all their places. The estimate of
the clock stayed within 1 ps of the period, and the layout closed.

Layout
------

The flow of release 1.1 was run unchanged on the new netlist. The clock
tree step moved one gate: the port registers of store slice 3 lay 35.9 ps
behind the mean, and its gate now takes its clock one buffer higher.

================================ ================= =================
Figure (scratch build, flow)     Release 1.1       Gated
================================ ================= =================
Setup at SS after the ECO        +12.7 ps          +10.8 ps
Hold at FF after the ECO         +11.3 ps          +11.0 ps
Port registers from the mean     16.2 ps           16.9 ps
Placed cells                     71,235            68,919
Router violations                0                 0
================================ ================= =================

Sign-off's timing, clocks, power and IR checks on that build (``--only``):

================================ ================= =================
Figure                           Run 013 (1.1)     Gated (--only)
================================ ================= =================
Setup at SS, func                +14.8 ps          +14.2 ps
Hold at FF                       +10.5 ps          +10.1 ps
Setup at SS, shift               +1,051 ps         +1,331 ps
Port registers, func             15.1 ps           16.8 ps
Port registers, shift            19.6 ps           45.5 ps
Clock skew                       36.8 ps           63.9 ps
VDD / VSS drop                   2.62% / 2.00%     2.52% / 1.92%
Power                            187.8 mW          183.6 mW
Logic power                      40.6 mW           36.4 mW (-10.3%)
Sequential                       20.4 mW           16.4 mW
Combinational                    11.4 mW           11.4 mW
Clock network                    8.8 mW            8.7 mW
================================ ================= =================

The saving is in the registers: 4.0 mW less sequential power, from the
banks that no longer load on every cycle. The clock network stays at
8.7 mW, because the 80 new gates and their subtrees take about what the
gated flops no longer draw from the tree. The skew of the whole tree rose
with the gated branches, which the tree builder balances only coarsely;
the shift mode counts every register as a port register, so its figure
follows the skew, far inside the 250 ps that sign-off allows there. The
functional port registers lost 1.7 ps, at store slice 3, which the gate
move brought from 35.9 ps behind the mean to about 17 ps ahead.

Gate copies, tried and not kept
-------------------------------

Twenty gates serve banks that spread over more than 60 um, up to 263 um
(the sequencer's lane, stage and read address gates, the store's port
mask and read state). A scripted step after global placement copied each
such gate once for every slice that holds its flops, on the same clock,
enable and test enable, and placed the copy at its share's centroid: 70
copies. On a full build the clock network fell from 8.7 to 8.0 mW and logic
power to 35.9 mW (-11.6%), with setup +9.6 ps, hold +11.1 ps and the port
registers 11.0 ps from the mean.

The equivalence of that netlist could not be shown. The checker pairs no
clock gates, so with the copies folded into their sources the job against
the RTL passed, but the job between the netlist and the folded one ended
without an answer (625 registers without a partner). A check by pins cannot
stand in, because the repairs rebuilt the copies' enables from other gates
(a copy's enable came from another net, inverted). The step was therefore
taken out, and the gates stay where the RTL and the placer put them.

Not done
--------

- Cells of the clock tree were not resized by hand; the tree builder's
  buffers (BUFx4 to BUFx12, LVT) stand.
- No Vt swap: the logic leaks 25 uW at the power corner (record 015).
- Coverage in the final netlist is 15,967 of 17,139 flops (93.2%), under
  the 95% aimed at, because the 555 register copies of the layout's cloning
  step drive control that loads on every cycle and are ungated.
