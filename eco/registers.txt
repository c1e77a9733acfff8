# Registers of the resynthesized 1.1 netlist whose data input the ECO builds; patterns match
# the flip-flop instance names. Every other register keeps its 1.0 logic.

# new: register file, committed set, send register, received set, frame copy
u_regs\.alpha_core_reg\[
u_regs\.committed_alpha_core\[
u_regs\.send_data\[(4[6-9]|5[0-2])\]
u_regs\.isp_alpha_core\[
u_linebuf\.alpha_core_q\[

# read data: ALPHA_CORE at 0x0B, and the ID's version field (bits 8 and 9)
u_regs\.rdata_q\[[0-6]\]\$
u_regs\.rdata_q\[[89]\]\$

# IDCODE version field
u_tap\.dr_shift\[28\]

# output FIFO words take the cored alpha
u_output\.fifo\[[0-3]\]\[[0-7]\]
