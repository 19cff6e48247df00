# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set fabric [at_mean_arrival clk_fabric]

# scan chains and enable, core
# The tester and the chip's pad and test-mux paths get 4 ns of the 10 ns cycle on each
# side, which leaves this level 6 ns between its scan ports and the chains' end flops.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {scan_en}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# key link
# The functional ports keep their function-mode budgets, so their hold checks stay while
# the registers behind them shift.
set key_inputs [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}]
set_input_delay {*}$core -max 650 $key_inputs
set_input_delay {*}$core -min 0 $key_inputs
set key_outputs [get_ports {key0_ready key1_ready}]
set_output_delay {*}$core -max 650 $key_outputs
set_output_delay {*}$core -min 0 $key_outputs

# result link
set result_inputs [get_ports {result0_ready result1_ready}]
set_input_delay {*}$core -max 450 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set result_outputs [get_ports {result0_valid result0_data[*] result1_valid result1_data[*]}]
set_output_delay {*}$core -max 450 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# scan chain, fabric
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -max 4000 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 4000 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# interrupt
# irq is a level from a fabric flop that the receiver synchronizes, so it has no clock
# outside. It keeps its function-mode bound of half a fabric cycle.
set_max_delay 1000 -ignore_clock_latency -to [get_ports irq]

# resets
# The reset pins reach the asynchronous clears of their synchronizers, and the fabric reset
# the AHB slave's bus inputs as well. The tester moves them only while it holds the clocks, so
# they stay asynchronous and are bounded to half a shift cycle.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]

# clock domain crossings
# The tester's two clocks are not related. The crossings keep their function-mode bound of
# one core cycle (909 ps), which the same wires meet in both modes.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# fabric to core, bounded alike
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
