# ZEROALL (op 0x6) on release 1.3's layout, in spare cells and metal.
#
# The RTL change sets an op queue entry's cfg_ok flag for a ZEROALL as well as
# for a CFG with valid shapes, and unmaps every tile on the dispatch of an op
# that carries the flag. Release 1.3's netlist computes the flag's push value
# in one gate, the AND5 u_op_queue._1684_ (port_cfg_ok, net
# u_op_queue._1039_), and the rename table's "not reset and no CFG dispatched"
# term in one other, the OA33 _11301_ (net _06940_). The patch gives each of
# these two nets a new driver, so that their wires to the loads stay as they
# are, and keeps the shape table's clock gate on the old term. The
# equivalence check proves the result against the new RTL's synthesis.
#
# Nets are those of release 1.3's final netlist. A port_data flop has only
# QN, so _00220_ to _00223_ are opcode bits 0 to 3 inverted, and net949 and
# u_op_queue._0909_ are bits 0 and 3 through inverters. _04772_ is the head
# entry's cfg_ok_q inverted, net840 is dispatch_q (an inverter on its QN) and
# net2028 is the reset inverted, one of its buffered copies.

# NEW NETS
# Each new net is named eco_zeroall_NAME: those that a moved pin drives, and
# the outputs of gates below that drive no net of the base.
set eco_name eco_zeroall
set eco_nets {port_cfg_ok cfg_term_old_n}

# MOVED PINS
# Instance, pin, the net it leaves, and the net it joins.
set eco_moves {
  u_op_queue._1684_            Y  u_op_queue._1039_ port_cfg_ok
  _11301_                      Y  _06940_           cfg_term_old_n
  u_op_queue.u_shape_gate._02_ A2 u_op_queue._0431_ pop_cfg
}

# NEW GATES
# Label, kind, input pins, output net, and the cell or place (x,y in um) to
# stand near. An input names a net of the base, a new net or a gate's label;
# a pin left out keeps its tie. The output drives eco_zeroall_LABEL, or the
# base net named. The places at 37.1,47.5 and 59.3,66.4 are spare clusters
# that the inputs' nets pass on M1 to M3, so that their new branches stay
# short and low.
set eco_gates {
  opcode_bits_2_1     NOR2x1  {A _00222_ B _00221_}                  ""                u_op_queue._1687_
  opcode_not_bits_3_0 NOR2x1  {A u_op_queue._0909_ B net949}         ""                u_op_queue._1687_
  port_clear_n        AOI22x1 {A1 u_op_queue._1042_ A2 port_cfg_ok
                               B1 opcode_bits_2_1 B2 opcode_not_bits_3_0} ""           u_op_queue._1687_
  port_clear          INVx3   {A port_clear_n}                       u_op_queue._1039_ u_op_queue._1684_
  cfg_ok_head         INVx1   {A _04772_}                            ""                37.1,47.5
  clear_and_n         NAND2x1 {A net840 B cfg_ok_head}               ""                59.3,66.4
  clear_term          NAND2x1 {A net2028 B clear_and_n}              ""                59.3,66.4
  clear_term_n        INVx3   {A clear_term}                         _06940_           59.3,66.4
  pop_cfg             NOR2x1  {A u_op_queue._0430_ B cfg_term_old_n} ""                u_op_queue.u_shape_gate._02_
}

# The entry flags (four AO32 muxes on u_op_queue._1039_) take
# port_clear = (CFG and port_cfg_ok) or opcode 0x6; u_op_queue._1042_ is the
# CFG decode, and the two NOR2 give bits 2 and 1 set and bits 3 and 0 clear.
#
# _06940_ becomes "not reset, and not (dispatch_q and cfg_ok_q)". Through its
# inverter net1375 it also feeds the shape table's clock gate enable (AO21
# u_op_queue.u_shape_gate._02_, net1375 and the pop term _0431_, or reset) and
# dispatch_q. The shape gate keeps its old enable: its pop input takes
# pop_cfg, the pop term and the OA33's old term, which now drives nothing
# else. dispatch_q may take the new term: it only drops dispatch_q's next
# state where dispatch_q is already set, and dispatch_q never stays set two
# cycles.
