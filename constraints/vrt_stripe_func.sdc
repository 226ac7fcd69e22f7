# The base runs the core clock at 943 ps. A run of the 1.15 GHz grade sets
# speed_grade to 1150 before this file is read. The partition keeps its
# share of a path between levels in both, and the top's share shrinks.
if {![info exists speed_grade]} {
  set speed_grade base
}
set clk_period [dict get {base 943 1150 869.6} $speed_grade]
set port_budget 250
set port_delay [expr {$clk_period - 30 - $port_budget}]

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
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

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset from the top's flop
set_input_delay {*}$outside -max $port_delay [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# updates from the crossbar
set update_inputs [get_ports {upd_*_valid upd_*_mark upd_*_col* upd_*_row* upd_*_rec*}]
set_input_delay {*}$outside -max $port_delay $update_inputs
set_input_delay {*}$outside -min 0 $update_inputs
set_output_delay {*}$outside -max $port_delay [get_ports upd_*_credit]
set_output_delay {*}$outside -min 0 [get_ports upd_*_credit]

# readout to the collector
set readout_outputs [get_ports {rd_valid rd_last rd_data* rel_row*}]
set_output_delay {*}$outside -max $port_delay $readout_outputs
set_output_delay {*}$outside -min 0 $readout_outputs
set_input_delay {*}$outside -max $port_delay [get_ports rd_credit]
set_input_delay {*}$outside -min 0 [get_ports rd_credit]

# edge exchange with the neighbours
set edge_inputs [get_ports {edge_w_in_* edge_e_in_*}]
set edge_outputs [get_ports {edge_w_out_* edge_e_out_*}]
set_input_delay {*}$outside -max $port_delay $edge_inputs
set_input_delay {*}$outside -min 0 $edge_inputs
set_output_delay {*}$outside -max $port_delay $edge_outputs
set_output_delay {*}$outside -min 0 $edge_outputs

# static ties and test
set static_inputs [get_ports {has_west has_east}]
set_input_delay {*}$outside 0 $static_inputs
set_input_delay {*}$outside 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside 0 [get_ports scan_out*]

# The top ties has_west and has_east to constants, so they carry no
# budget. A bound of one period keeps them timed.
set_max_delay $clk_period -ignore_clock_latency -from $static_inputs

# A constant input has no hold to keep.
set_false_path -hold -from $static_inputs

# The chains move only in shift mode, which has its own constraints, so
# setup into the first flop and out of the last is cut here. Hold stays
# timed, since the first flop of each chain still captures scan_in.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
