# Spare-cell wiring of the release 1.5 ECO on release 1.4's routed top
# Rows: connect CELL PIN NET, or register RTL_NAME SPARE_FLOP
# Nets starting with eco15_ are new; every other net is release 1.4's

# Report queue: held = count != 0 or tail_held (group 05)
connect	spare_05_mux	A1	_03407_
connect	spare_05_mux	A2	_03409_
connect	spare_05_mux	Y	eco15_queue_empty
connect	spare_05_nand2	A	eco15_queue_empty
connect	spare_05_nand2	B	_03416_
connect	spare_05_nand2	Y	eco15_held_next
connect	spare_05_dff	D	eco15_held_next
connect	spare_05_dff	CLK	clknet_leaf_20_clk
connect	spare_05_dff	QN	eco15_held_n
register	u_spine.u_report.held	spare_05_dff

# Synchronizer of STATUS bit 7 (groups 21 and 22)
connect	spare_21_inv	A	eco15_held_n
connect	spare_21_inv	Y	eco15_held
connect	spare_21_dff	D	eco15_held
connect	spare_21_dff	CLK	clknet_leaf_11_ring_clk
connect	spare_21_dff	QN	eco15_meta_n
register	u_spine.u_ring_node.g_status[7].u_status.meta	spare_21_dff
connect	spare_22_mux_select	A	eco15_meta_n
connect	spare_22_mux_select	Y	eco15_meta
connect	spare_22_dff	D	eco15_meta
connect	spare_22_dff	CLK	clknet_leaf_11_ring_clk
connect	spare_22_dff	QN	eco15_held_seen_n
register	u_spine.u_ring_node.g_status[7].u_status.stable	spare_22_dff

# Read of this node, open (request and open, not a write)
connect	spare_22_nor2	A	_27752_
connect	spare_22_nor2	B	_27693_
connect	spare_22_nor2	Y	eco15_read

# STATUS bit 7 of the reply
connect	spare_21_nor2	A	_28010_
connect	spare_21_nor2	B	eco15_held_seen_n
connect	spare_21_nor2	Y	eco15_status_held
connect	spare_22_ao21	A1	eco15_read
connect	spare_22_ao21	A2	eco15_status_held
connect	spare_22_ao21	B	_27666_
connect	spare_22_ao21	Y	eco15_reply7
connect	u_spine.u_ring_node.ring_out[7]$_DFF_P_	D	eco15_reply7

# REVISION decode: index 0x002 with no transfer open
connect	spare_22_mux	A1	_27743_
connect	spare_22_mux	A2	_27745_
connect	spare_22_mux	Y	eco15_index_high_zero
connect	spare_21_mux_select	A	net3537
connect	spare_21_mux_select	Y	eco15_index_bit0_n
connect	spare_21_mux	A1	eco15_index_bit0_n
connect	spare_21_mux	A2	_28001_
connect	spare_21_mux	Y	eco15_index_low_two
connect	spare_22_nand2	A	eco15_index_high_zero
connect	spare_22_nand2	B	eco15_index_low_two
connect	spare_22_nand2	Y	eco15_revision_n
connect	spare_05_nor2	A	eco15_revision_n
connect	spare_05_nor2	B	_27753_
connect	spare_05_nor2	Y	eco15_revision_idle

# REVISION bit 0 of the reply
connect	spare_21_ao21	A1	eco15_read
connect	spare_21_ao21	A2	eco15_revision_idle
connect	spare_21_ao21	B	_27659_
connect	spare_21_ao21	Y	eco15_reply0
connect	u_spine.u_ring_node.ring_out[0]$_DFF_P_	D	eco15_reply0

# Bias of the check's random words: probability of a one in each register,
# so that reads of this node, open and with index 0 to 3, are common
bias	u_spine.u_ring_node.beat[16]	0.5
bias	u_spine.u_ring_node.beat[17]	0.5
bias	u_spine.u_ring_node.beat[18]	0.04
bias	u_spine.u_ring_node.beat[19]	0.04
bias	u_spine.u_ring_node.beat[20]	0.04
bias	u_spine.u_ring_node.beat[21]	0.04
bias	u_spine.u_ring_node.beat[22]	0.04
bias	u_spine.u_ring_node.beat[23]	0.04
bias	u_spine.u_ring_node.beat[24]	0.04
bias	u_spine.u_ring_node.beat[25]	0.04
bias	u_spine.u_ring_node.beat[26]	0.97
bias	u_spine.u_ring_node.beat[27]	0.97
bias	u_spine.u_ring_node.beat[28]	0.03
bias	u_spine.u_ring_node.beat[29]	0.97
bias	u_spine.u_ring_node.beat[30]	0.03
bias	u_spine.u_ring_node.beat[31]	0.97
bias	u_spine.u_ring_node.beat[33]	0.03
bias	u_spine.u_ring_node.beat[34]	0.3
bias	u_spine.u_ring_node.beat[35]	0.97
bias	u_spine.u_ring_node.pending	0.3
bias	u_spine.u_ring_node.u_core_up.stable	0.97
bias	u_spine.u_ring_reset.settle[1]	0.97
