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

# The node SRAMs have a typical view only. Their delays get 10% each way, and their setup
# and hold both grow by 10% (hold 55 ps), as an early derate would shrink the hold.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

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

# dispatch from the search partition
set dispatch [get_ports {dispatch0_valid dispatch0_data[*] dispatch1_valid dispatch1_data[*]}]
set_input_delay {*}$core -max $input_max $dispatch
set_input_delay {*}$core -min $input_min $dispatch
set queue_credits [get_ports {queue_credit0 queue_credit1}]
set_output_delay {*}$core -max $output_max $queue_credits
set_output_delay {*}$core -min $output_min $queue_credits

# results to the search partition
set results [get_ports {result0_valid result0_data[*] result1_valid result1_data[*]}]
set_output_delay {*}$core -max $output_max $results
set_output_delay {*}$core -min $output_min $results
set result_credits [get_ports {result_credit0 result_credit1}]
set_input_delay {*}$core -max $input_max $result_credits
set_input_delay {*}$core -min $input_min $result_credits

# node writes
set node_inputs [get_ports {node_valid node_level[*] node_index[*] node_raw node_data[*]}]
set_input_delay {*}$core -max $input_max $node_inputs
set_input_delay {*}$core -min $input_min $node_inputs
set_output_delay {*}$core -max $output_max [get_ports node_done]
set_output_delay {*}$core -min $output_min [get_ports node_done]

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
