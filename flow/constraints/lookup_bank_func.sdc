# clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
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

# function mode
# scan flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# SRAM writes are open
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# channel budgets
# Every port below is registered at the partition edge, and a top flop sits at the other
# end of each wire. The longest such wire (node writes from the register decoder, the reset
# from its one top flop) is 240 um of M4/M5 in three 80 um segments. At SS each BUFx4 stage
# takes 59 ps and its segment 12 ps, an SDFHx2 that drives the first buffer 63 ps, the 5%
# derate applies, and a top flop may be clocked 30 ps off this level's mean arrival.
#   input max   (63 + 3 x 71) x 1.05 + 30 = 320
#   input min   31 x 0.95 (clock to output at FF, flop beside the pin) - 30 = -0.5, so 0
#   output max  (12 + 2 x 71) x 1.05 + 37 (setup at SS) + 30 = 229, so 230
#   output min  0 (wire) - 3 (hold at FF) - 30 = -33, so -35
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
# The tester reads the chains in shift mode only. The top's quarter cycle for the outside and
# as much again for its own wiring keep the ports timed without a budget that matters.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
