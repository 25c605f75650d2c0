step	gate	pin	connection
# E1 in u_head: config_waiting gets & ~(accepted & ~pix_in_sof), so the edge that takes a data word is held for credit
# The hold term (an AO331 in the fan-in of accept_q) reads ~config_waiting, the NAND2 of both ports after their buffers
# One AO22 forms that NAND2 | (accepted & ~pix_in_sof), which is ~config_waiting of the fixed RTL, with one inverter
# ~pix_in_sof from a spare inverter, since the synthesized netlist has no such net
gate	e1_sof	-	INVx1
input	e1_sof	A	port:pix_in_sof
gate	e1_waiting	-	AO22x1
# ~(pix_in_valid & pix_in_cfg) on both inputs of the first pair
input	e1_waiting	A1	NAND2(port:pix_in_valid,port:pix_in_cfg)
input	e1_waiting	A2	NAND2(port:pix_in_valid,port:pix_in_cfg)
# accepted (en & pix_in_valid & accept_q) is the enable of clock gate u_head.u_gate_s0, taken ahead of its enable buffer
input	e1_waiting	B1	enable:u_head.u_gate_s0
# ~pix_in_sof from the inverter above
input	e1_waiting	B2	gate:e1_sof
# the hold term's input moves to the new gate; the NAND2 keeps its other load, the eof term of accept_next
move	e1_waiting	Y	AO331.A3@NAND2(port:pix_in_valid,port:pix_in_cfg)
reach	e1_waiting	Y	u_head.accept_q/D
# E2 in u_tone: curve_write and swap are held off while the synchronized reset is asserted
# Every knot gate's enable reads curve_write, the inverter of an OR3 of ~data_word, ~curve_open and ~in_range
# One NOR2 of that OR3 and rst replaces the inverter, whose output then drives nothing
gate	e2_write	-	NOR2x1
# ~curve_write, read from the OR3
input	e2_write	A	OR3(*,qn:u_tone.curve_open,qn:u_tone.in_range)
# rst, from the synchronizer's last stage (QN) or the nearest buffer of the same polarity in its tree
input	e2_write	B	tree(qn:u_reset_sync.second_stage_q)
# every load of curve_write moves; some also reach the next state of pointer and in_range, where rst already wins
move	e2_write	Y	*@INV(OR3(*,qn:u_tone.curve_open,qn:u_tone.in_range))
cut	e2_write	Y	INV(OR3(*,qn:u_tone.curve_open,qn:u_tone.in_range))
reach	e2_write	Y	u_tone.g_shadow[*].u_gate.u_icg/ENA
# The active table's gate enable is a NOR2 of ~en and ~swap, an OR5 of the S1 flags and ~shadow_complete
# One AO22 with its pairs joined forms ~swap | rst on the NOR2's second input
gate	e2_swap	-	AO22x1
# ~swap, the net on the second input of the NOR2 that drives u_tone.u_gate_active's enable
input	e2_swap	A1	net(NOR2.B^enable:u_tone.u_gate_active)
input	e2_swap	A2	net(NOR2.B^enable:u_tone.u_gate_active)
# rst, as for e2_write
input	e2_swap	B1	tree(qn:u_reset_sync.second_stage_q)
input	e2_swap	B2	tree(qn:u_reset_sync.second_stage_q)
# only the NOR2 moves; the OR5 keeps its other load, in shadow_complete's next state, where rst already wins
move	e2_swap	Y	NOR2.B^enable:u_tone.u_gate_active
reach	e2_swap	Y	u_tone.u_gate_active.u_icg/ENA
