# Metal-only ECO of release 1.3: each pin whose net changes. Written by flow/meco_map.py
# from eco/bypass_gates.txt and the routed base; new nets start with eco_.
# action	instance	pin	net	was	reason
branch	spare_g08_nand3	A	net3290	spare_g08_low	addr32_n NAND2 A
branch	spare_g08_nand3	B	net3289	spare_g08_high	addr32_n NAND2 B
new	spare_g08_nand3	Y	eco_addr32_n	-	addr32_n NAND2 Y
branch	spare_g08_nor3	A	net3288	spare_g08_low	addr10_z NOR2 A
branch	spare_g08_nor3	B	net3287	spare_g08_high	addr10_z NOR2 B
new	spare_g08_nor3	Y	eco_addr10_z	-	addr10_z NOR2 Y
branch	spare_g08_nand1	A	_036841_	spare_g08_low	ctl_wr_n NAND2 A
new	spare_g08_nand1	B	eco_addr10_z	spare_g08_high	ctl_wr_n NAND2 B
new	spare_g08_nand1	Y	eco_ctl_wr_n	-	ctl_wr_n NAND2 Y
new	spare_g08_nor1	A	eco_ctl_wr_n	spare_g08_low	ctl_write NOR2 A
new	spare_g08_nor1	B	eco_addr32_n	spare_g08_high	ctl_write NOR2 B
new	spare_g08_nor1	Y	eco_ctl_write	-	ctl_write NOR2 Y
branch	spare_g38_nand1	A	_020305_	spare_g38_low	band_n NAND2 A
new	spare_g38_nand1	B	eco_frm_qn	spare_g38_high	band_n NAND2 B
new	spare_g38_nand1	Y	eco_band_n	-	band_n NAND2 Y
new	spare_g18_inv1	A	eco_band_n	spare_g18_low	band_kept INV A
new	spare_g18_inv1	Y	eco_band_kept	-	band_kept INV Y
branch	spare_g38_nand2	A	_020304_	spare_g38_low	edge_n NAND2 A
new	spare_g38_nand2	B	eco_frm_qn	spare_g38_high	edge_n NAND2 B
new	spare_g38_nand2	Y	eco_edge_n	-	edge_n NAND2 Y
new	spare_g18_inv3	A	eco_edge_n	spare_g18_low	edge_kept INV A
new	spare_g18_inv3	Y	eco_edge_kept	-	edge_kept INV Y
branch	spare_g23_inv2	A	net3297	spare_g23_low	wdata0_n INV A
new	spare_g23_inv2	Y	eco_wdata0_n	-	wdata0_n INV Y
new	spare_g23_nor3	A	eco_wdata0_n	spare_g23_low	ctl_load NOR2 A
branch	spare_g23_nor3	B	_011322_	spare_g23_high	ctl_load NOR2 B
new	spare_g23_nor3	Y	eco_ctl_load	-	ctl_load NOR2 Y
new	spare_g23_nor1	A	eco_ctl_qn	spare_g23_low	ctl_hold NOR2 A
branch	spare_g23_nor1	B	_011322_	spare_g23_high	ctl_hold NOR2 B
new	spare_g23_nor1	Y	eco_ctl_hold	-	ctl_hold NOR2 Y
branch	spare_g23_sdfh1	CLK	clknet_leaf_2_clk_cfg	spare_g23_low	bypass_reg SDFH CLK
new	spare_g23_sdfh1	D	eco_ctl_hold	spare_g23_low	bypass_reg SDFH D
new	spare_g23_sdfh1	SI	eco_ctl_load	spare_g23_low	bypass_reg SDFH SI
new	spare_g23_sdfh1	SE	eco_ctl_write	spare_g23_low	bypass_reg SDFH SE
new	spare_g23_sdfh1	QN	eco_ctl_qn	-	bypass_reg SDFH QN
new	spare_g23_nor2	A	eco_cmt_qn	spare_g23_low	cmt_hold NOR2 A
branch	spare_g23_nor2	B	_011322_	spare_g23_high	cmt_hold NOR2 B
new	spare_g23_nor2	Y	eco_cmt_hold	-	cmt_hold NOR2 Y
branch	spare_g23_sdfh2	CLK	clknet_leaf_2_clk_cfg	spare_g23_low	committed_bypass SDFH CLK
new	spare_g23_sdfh2	D	eco_cmt_hold	spare_g23_low	committed_bypass SDFH D
new	spare_g23_sdfh2	SI	eco_ctl_hold	spare_g23_low	committed_bypass SDFH SI
branch	spare_g23_sdfh2	SE	net1035	spare_g23_low	committed_bypass SDFH SE
new	spare_g23_sdfh2	QN	eco_cmt_qn	-	committed_bypass SDFH QN
new	spare_g23_inv3	A	eco_cmt_qn	spare_g23_low	cmt_q INV A
new	spare_g23_inv3	Y	eco_cmt_q	-	cmt_q INV Y
new	spare_g34_inv2	A	eco_snd_qn	spare_g34_low	snd_q INV A
new	spare_g34_inv2	Y	eco_snd_q	-	snd_q INV Y
branch	spare_g34_sdfh1	CLK	clknet_leaf_1_clk_cfg	spare_g34_low	send_bypass SDFH CLK
new	spare_g34_sdfh1	D	eco_snd_q	spare_g34_low	send_bypass SDFH D
new	spare_g34_sdfh1	SI	eco_cmt_q	spare_g34_low	send_bypass SDFH SI
branch	spare_g34_sdfh1	SE	_035896_	spare_g34_low	send_bypass SDFH SE
new	spare_g34_sdfh1	QN	eco_snd_qn	-	send_bypass SDFH QN
branch	spare_g15_sdfh1	CLK	clknet_leaf_1__012386_	spare_g15_low	isp_bypass SDFH CLK
new	spare_g15_sdfh1	D	eco_snd_q	spare_g15_low	isp_bypass SDFH D
branch	spare_g15_sdfh1	SE	net2441	spare_g15_low	isp_bypass SDFH SE
new	spare_g15_sdfh1	SI	eco_rcv_q	spare_g15_low	isp_bypass SDFH SI
new	spare_g15_sdfh1	QN	eco_rcv_qn	-	isp_bypass SDFH QN
new	spare_g15_inv3	A	eco_rcv_qn	spare_g15_low	rcv_q INV A
new	spare_g15_inv3	Y	eco_rcv_q	-	rcv_q INV Y
new	spare_g38_inv2	A	eco_frm_qn	spare_g38_low	frm_q INV A
new	spare_g38_inv2	Y	eco_frm_q	-	frm_q INV Y
branch	spare_g38_sdfh1	CLK	clknet_leaf_49_clk_isp	spare_g38_low	frame_bypass SDFH CLK
new	spare_g38_sdfh1	D	eco_frm_q	spare_g38_low	frame_bypass SDFH D
new	spare_g38_sdfh1	SI	eco_rcv_q	spare_g38_low	frame_bypass SDFH SI
branch	spare_g38_sdfh1	SE	net2736	spare_g38_low	frame_bypass SDFH SE
new	spare_g38_sdfh1	QN	eco_frm_qn	-	frame_bypass SDFH QN
branch	spare_g08_nand2	A	net107	spare_g08_low	dec_n NAND2 A
new	spare_g08_nand2	B	eco_addr10_z	spare_g08_high	dec_n NAND2 B
new	spare_g08_nand2	Y	eco_dec_n	-	dec_n NAND2 Y
new	spare_g08_nor2	A	eco_dec_n	spare_g08_low	dec_0c NOR2 A
new	spare_g08_nor2	B	eco_addr32_n	spare_g08_high	dec_0c NOR2 B
new	spare_g08_nor2	Y	eco_dec_0c	-	dec_0c NOR2 Y
new	spare_g23_nand1	A	eco_dec_0c	spare_g23_low	rd_term_n NAND2 A
branch	spare_g23_nand1	B	_048345_	spare_g23_high	rd_term_n NAND2 B
new	spare_g23_nand1	Y	eco_rd_term_n	-	rd_term_n NAND2 Y
branch	spare_g23_inv1	A	_048355_	spare_g23_low	rd_old_n INV A
new	spare_g23_inv1	Y	eco_rd_old_n	-	rd_old_n INV Y
new	spare_g23_oai1	A1	eco_rd_old_n	spare_g23_low	rd_bit0 OAI22 A1
new	spare_g23_oai1	A2	eco_rd_old_n	spare_g23_low	rd_bit0 OAI22 A2
new	spare_g23_oai1	B1	eco_rd_term_n	spare_g23_high	rd_bit0 OAI22 B1
new	spare_g23_oai1	B2	eco_ctl_qn	spare_g23_high	rd_bit0 OAI22 B2
new	spare_g23_oai1	Y	eco_rd_bit0	-	rd_bit0 OAI22 Y
move	u_output.band_chain[1][1]$_DFF_P_	D	eco_band_kept	_020305_	moved to the ECO's logic
move	u_output.band_chain[1][0]$_DFF_P_	D	eco_edge_kept	_020304_	moved to the ECO's logic
move	u_regs.rdata_q[0]$_SDFF_PP0_	D	eco_rd_bit0	_048355_	moved to the ECO's logic
new	u_regs.u_revision.g_bit[0].u_low	L	eco_rev_regs_0_open	u_regs.id_version[0]	revision u_regs 0: its net leaves this cell
branch	u_regs.u_revision.g_bit[0].u_high	H	u_regs.id_version[0]	_050581_	revision u_regs 0: its net moves to this cell
new	u_tap.u_revision.g_bit[0].u_high	H	eco_rev_tap_0_open	u_tap.idcode_version[0]	revision u_tap 0: its net leaves this cell
branch	u_tap.u_revision.g_bit[0].u_low	L	u_tap.idcode_version[0]	_050580_	revision u_tap 0: its net moves to this cell
new	u_tap.u_revision.g_bit[1].u_low	L	eco_rev_tap_1_open	u_tap.idcode_version[1]	revision u_tap 1: its net leaves this cell
branch	u_tap.u_revision.g_bit[1].u_high	H	u_tap.idcode_version[1]	_050587_	revision u_tap 1: its net moves to this cell
