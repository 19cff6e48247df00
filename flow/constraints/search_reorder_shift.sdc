# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reorder buffers have a typical view only. Their delays get 10% each way, and their
# setup and hold both grow by 10%, as an early derate would shrink the hold.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# shift mode
# SRAM writes are blocked while the chains shift
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open. A plain OpenSTA
# session passes no clock edge through a gate whose test enable is held at 1, so the flow's
# own timing sessions move this case to the pins that scan_en reaches and leave the gates'
# test enables free (flow/scripts/scan_shift.tcl), and the registers behind them are timed.
set_case_analysis 1 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# channel budgets
# The ports keep their function-mode budgets, so their hold checks stay while the
# registers behind them shift.
set input_max 320
set input_min 0
set output_max 230
set output_min -35

# keys from the top's key input stages
set keys [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}]
set_input_delay {*}$core -max $input_max $keys
set_input_delay {*}$core -min $input_min $keys
set key_credits [get_ports {key_credit0 key_credit1}]
set_output_delay {*}$core -max $output_max $key_credits
set_output_delay {*}$core -min $output_min $key_credits

# dispatch to the banks
set dispatch [get_ports {bank*_dispatch*_valid bank*_dispatch*_data[*]}]
set_output_delay {*}$core -max $output_max $dispatch
set_output_delay {*}$core -min $output_min $dispatch
set queue_credits [get_ports bank*_queue_credit*]
set_input_delay {*}$core -max $input_max $queue_credits
set_input_delay {*}$core -min $input_min $queue_credits

# results from the banks
set bank_results [get_ports {bank*_result*_valid bank*_result*_data[*]}]
set_input_delay {*}$core -max $input_max $bank_results
set_input_delay {*}$core -min $input_min $bank_results
set result_credits [get_ports bank*_result_credit*]
set_output_delay {*}$core -max $output_max $result_credits
set_output_delay {*}$core -min $output_min $result_credits

# results to the top's result output stages
set results [get_ports {out0_valid out0_data[*] out1_valid out1_data[*]}]
set_output_delay {*}$core -max $output_max $results
set_output_delay {*}$core -min $output_min $results
set out_credits [get_ports {out_credit0 out_credit1}]
set_input_delay {*}$core -max $input_max $out_credits
set_input_delay {*}$core -min $input_min $out_credits

# register bus and imbalance flag
set cfg_inputs [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$core -max $input_max $cfg_inputs
set_input_delay {*}$core -min $input_min $cfg_inputs
set cfg_outputs [get_ports {cfg_done cfg_rdata[*] imbalance}]
set_output_delay {*}$core -max $output_max $cfg_outputs
set_output_delay {*}$core -min $output_min $cfg_outputs

# reset, synchronized at the top
set_input_delay {*}$core -max $input_max [get_ports rst_core_n]
set_input_delay {*}$core -min $input_min [get_ports rst_core_n]

# scan chains
# The top gives the tester and the chip's pad and test-mux paths 4 ns of the 10 ns cycle
# on each side, and its own wiring between its scan ports and these pins 1 ns more.
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$core -max 5000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 5000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
