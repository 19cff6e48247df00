source flow/scripts/load.tcl

read_db $::env(BUILD_DIR)/floorplan.odb
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

# key port registers at their pins' height, where the level's settings ask for it
if {[info exists key_register_depth]} {
  source flow/scripts/key_inputs.tcl
  source flow/scripts/key_placement.tcl
  place_key_registers [key_input_ports] $key_register_depth
}

# a buffer at each port that switches
buffer_ports
estimate_parasitics -placement
repair_design

set reports $::env(BUILD_DIR)/reports
report_worst_slack -max -digits 1 > $reports/place_slack.txt
report_tns -digits 1 >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -digits 1 > $reports/place_paths.txt
report_design_area > $reports/place_area.txt
report_worst_slack -max -digits 1
report_design_area

write_stage place
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/place.v
