# Each port of revision_c_change in terms of the start: a register's state
# by its instance name, or a net found by its function of register states.
# An output takes every load of the start's net of that function. Ranges
# pair bit by bit.
clock  clk
input  mask[7:0]         register u_readout.m0_mask[7:0]
input  target[2:0]       register u_readout.u_median_vx.s1_target[2:0]
input  center_flag       register u_readout.m2_center_flag
input  center_conf[3:0]  register u_readout.m2_center[26:23]
output conf[3:0]         net u_readout.m2_center_flag & u_readout.m2_center[26:23]

# the change's registers and their names in revision C's synthesized stripe
flop   parity            u_readout.u_median_vx.g_support.s1_parity
flop   support[3:0]      u_readout.u_median_vx.support[3:0]
