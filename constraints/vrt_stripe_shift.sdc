set shift_period 10000
set shift_budget 3000

# core clock at the shift rate
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so their delays get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# shift mode holds both scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port at the tester's budget
set timed_inputs [get_ports {rst upd_*_valid upd_*_mark upd_*_col* upd_*_row* upd_*_rec* rd_credit
  edge_w_in_* edge_e_in_* scan_in*}]
set timed_outputs [all_outputs]
set_input_delay {*}$outside -max $shift_budget $timed_inputs
set_input_delay {*}$outside -min 0 $timed_inputs
set_output_delay {*}$outside -max $shift_budget $timed_outputs
set_output_delay {*}$outside -min 0 $timed_outputs

# static ties
set static_inputs [get_ports {has_west has_east}]
set_input_delay {*}$outside 0 $static_inputs

# The top ties has_west and has_east to constants, so they carry no
# budget. A bound of one period keeps them timed.
set_max_delay $shift_period -ignore_clock_latency -from $static_inputs

# A constant input has no hold to keep.
set_false_path -hold -from $static_inputs
