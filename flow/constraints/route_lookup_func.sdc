# clocks
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_fabric -period 2000 [get_ports clk_fabric]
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

# function mode
# scan flops take their functional data and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers are in use and SRAM writes are open
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# key link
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

# scan chains, core
# Nothing outside reads the chains in function mode. A quarter of the cycle for the outside
# keeps the ports timed without a budget that the layout would have to work for.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 250 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# scan chain, fabric
set fabric_scan_in [get_ports "scan_in\[$fabric_chain\]"]
set_input_delay {*}$fabric -max 250 $fabric_scan_in
set_input_delay {*}$fabric -min 0 $fabric_scan_in
set fabric_scan_out [get_ports "scan_out\[$fabric_chain\]"]
set_output_delay {*}$fabric -max 250 $fabric_scan_out
set_output_delay {*}$fabric -min 0 $fabric_scan_out

# interrupt
# irq is a level from a fabric flop that the receiver synchronizes, so it has no clock
# outside. It is bounded to half a fabric cycle, so the pin settles in the cycle in which
# its flop changes.
set_max_delay 1000 -ignore_clock_latency -to [get_ports irq]

# resets
# Both resets are asserted asynchronously and, with test_mode low, reach the clear pins of
# their synchronizers, bounded to one core cycle (909 ps) so that every synchronizer sees an
# assertion within one cycle of the others. The fabric reset also reaches the AHB slave,
# where it stops every use of the bus from the moment it falls: no transfer starts, no
# request rises, and the held address, the held write data and IRQ_ENABLE load nothing. A
# master in reset may drive any address, control and write data, so these paths are bounded
# to 300 ps, and the master must keep its bus for 300 ps after the pin falls (Integration
# notes, Resets).
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 300 -ignore_clock_latency -from [get_ports rst_fabric_n]

# clock domain crossings
# The clocks are asynchronous. Core to fabric carries the acknowledge, the held read data
# and the imbalance flag, each into a synchronizer or behind one. The bound of one core
# cycle (909 ps) keeps the held data ahead of its synchronized qualifier.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# fabric to core carries the request and the held address and write data, bounded alike
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
# no hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
