source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl
source flow/scripts/clock_gates.tcl

read_db $::env(BUILD_DIR)/scan.odb
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# register tree, with each clock gate at its group
set macro_sinks [detach_macro_clocks $macro_clock_gate_cell]
set gates [size_and_place_clock_gates]
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_cell
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_gates $gates

# macro tree, and delay at the root of the register tree until every macro is clocked
# early enough at FF
set reports $::env(BUILD_DIR)/reports
set macro_nets [attach_macro_clocks $macro_sinks $clock_root_cell]
if {[llength $macro_nets] > 0} {
  detailed_placement
  clock_tree_synthesis -clk_nets $macro_nets -no_tree_balance -root_buf $clock_root_cell
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set advances [macro_clock_advances $macro_sinks {fast slow}]
puts "cts: least macro clock advance [least_advance $advances fast] ps at FF"

set register_root ""
foreach port [lsort -unique [lmap entry $macro_sinks {lindex $entry 1}]] {
  foreach load [[$port getNet] getITerms] {
    if {![string match *_macro_root [[$load getInst] getName]]} {
      set register_root [[[$load getInst] findITerm Y] getNet]
    }
  }
}
set delays {}
while {[llength $macro_sinks] > 0 && [least_advance $advances fast] < $macro_clock_advance} {
  if {[llength $delays] == 8} {
    error "cts: macro clock advance [least_advance $advances fast] ps at FF after 8 delay cells"
  }
  set index [llength $delays]
  set delay [insert_buffer -buffer_cell $clock_delay_cell -net [$register_root getName] \
    -buffer_name clock_delay_$index -net_name clock_delay_$index]
  set delay [[ord::get_db_block] findInst [get_full_name $delay]]
  lappend delays $delay
  set register_root [[$delay findITerm Y] getNet]
  detailed_placement
  estimate_parasitics -placement
  set advances [macro_clock_advances $macro_sinks {fast slow}]
  puts "cts: [llength $delays] delay cells, least macro clock advance [least_advance $advances fast] ps at FF"
}
puts "cts: [llength $delays] delay cells at the root of the register tree"
foreach inst [concat $delays {*}[lmap net $macro_nets {tree_cells $net}]] {
  set_dont_touch [get_cells [$inst getName]]
}

# scan chains along the finished tree, ahead of hold repair
source flow/scripts/scan_reorder.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
release_scan_enable
estimate_parasitics -placement
report_corners $reports/cts_before_repair.txt
report_macro_paths $reports/cts_macro_paths_before_repair.txt

# timing repair at SS and FF
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_corners $reports/cts_timing.txt
report_macro_clocks [macro_clock_advances $macro_sinks {fast slow}] $reports/cts_macro_clocks.txt
report_clock_gates $gates $reports/cts_clock_gates.txt
report_macro_paths $reports/cts_macro_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/cts_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/cts_paths_hold.txt
report_cts -out_file $reports/cts_tree.txt
report_design_area > $reports/cts_area.txt
report_design_area
source flow/scripts/cts_reference_gap.tcl

write_stage cts
