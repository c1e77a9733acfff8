# Release 1.3 ECO: CONTROL.BYPASS in gates of the spare kinds, for flow/meco_map.py, which
# places them in this order (the gates that sit next to base pins first).
# A spare flop has only QN; its scan input is the load path and its scan enable the load
# enable (next = SE ? SI : D), so an enabled register needs no multiplexer. Signals:
# port:, qn:, clock:, leaf:, old: and find: name nets of the routed base (see flow/meco_map.py);
# other names are new nets.
#
# CONTROL write: write_accept_upper (request taken, write, address[7:4] = 0) and address[3:0] = 1100
addr32_n    NAND2  A=port:cfg_addr[3] B=port:cfg_addr[2] Y=addr32_n
addr10_z    NOR2   A=port:cfg_addr[1] B=port:cfg_addr[0] Y=addr10_z
ctl_wr_n    NAND2  A=find:write_accept_upper B=addr10_z Y=ctl_wr_n
ctl_write   NOR2   A=ctl_wr_n B=addr32_n Y=ctl_write
# output unit: band and edge both cleared at the second stage of the delay line
band_n      NAND2  A=old:u_output.band_chain[1][1]$_DFF_P_/D B=frm_qn Y=band_n
band_kept   INV    A=band_n Y=band_kept
edge_n      NAND2  A=old:u_output.band_chain[1][0]$_DFF_P_/D B=frm_qn Y=edge_n
edge_kept   INV    A=edge_n Y=edge_kept
move u_output.band_chain[1][1]$_DFF_P_ D band_kept
move u_output.band_chain[1][0]$_DFF_P_ D edge_kept
# register bit: reset 0 by the clk_cfg reset, loads cfg_wdata[0] on a write of CONTROL
wdata0_n    INV    A=port:cfg_wdata[0] Y=wdata0_n
ctl_load    NOR2   A=wdata0_n B=qn:u_cfg_reset_sync.stage2_n$_DFF_P_ Y=ctl_load
ctl_hold    NOR2   A=ctl_qn B=qn:u_cfg_reset_sync.stage2_n$_DFF_P_ Y=ctl_hold
bypass_reg  SDFH   CLK=clock:u_regs.alpha_core_reg[0]$_DFFE_PP_ D=ctl_hold SI=ctl_load SE=ctl_write QN=ctl_qn
# committed copy: reset 0, loads the register bit on COMMIT
cmt_hold    NOR2   A=cmt_qn B=qn:u_cfg_reset_sync.stage2_n$_DFF_P_ Y=cmt_hold
committed_bypass SDFH CLK=clock:u_regs.committed_alpha_core[0]$_DFFE_PP_ D=cmt_hold SI=ctl_hold SE=find:commit_write QN=cmt_qn
# send register: loads the committed copy when a transfer starts
cmt_q       INV    A=cmt_qn Y=cmt_q
snd_q       INV    A=snd_qn Y=snd_q
send_bypass SDFH   CLK=clock:u_regs.send_data[52]$_DFFE_PP_ D=snd_q SI=cmt_q SE=find:send_start QN=snd_qn
# received set: on the capture gate's clock, like the other received bits; it holds while
# the internal scan enable (which opens the gate in shift) is on, as it is on no chain
isp_bypass  SDFH   CLK=clock:u_regs.isp_alpha_core[0]$_DFF_P_ D=snd_q SE=old:u_regs.isp_alpha_core[0]$_DFF_P_/SE SI=rcv_q QN=rcv_qn
# frame copy: loads the received bit on start_frame; it reads a port through start_frame,
# so it takes the leaf of alpha_core_q[0], a port register of the same stage
rcv_q       INV    A=rcv_qn Y=rcv_q
frm_q       INV    A=frm_qn Y=frm_q
frame_bypass SDFH  CLK=leaf:u_linebuf.alpha_core_q[0]$_DFFE_PP_ D=frm_q SI=rcv_q SE=find:start_frame QN=frm_qn
# read data bit 0: the base's value, or BYPASS on a read of CONTROL
dec_n       NAND2  A=find:address_upper B=addr10_z Y=dec_n
dec_0c      NOR2   A=dec_n B=addr32_n Y=dec_0c
rd_term_n   NAND2  A=dec_0c B=find:read_select Y=rd_term_n
rd_old_n    INV    A=old:u_regs.rdata_q[0]$_SDFF_PP0_/D Y=rd_old_n
rd_bit0     OAI22  A1=rd_old_n A2=rd_old_n B1=rd_term_n B2=ctl_qn Y=rd_bit0
move u_regs.rdata_q[0]$_SDFF_PP0_ D rd_bit0
# revision: ID version 0x02 -> 0x03, IDCODE version 1 -> 2
revision u_regs 0 high
revision u_tap 0 low
revision u_tap 1 high
