source flow/scripts/load.tcl

read_db $::env(BUILD_DIR)/spares.odb
read_constraints
set_routing_layers -signal $signal_layers

source flow/scripts/scan_stitch.tcl

# the chains' wires and the new buffers move their cells a little
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

set reports $::env(BUILD_DIR)/reports
report_worst_slack -max -digits 1 > $reports/scan_slack.txt
report_tns -digits 1 >> $reports/scan_slack.txt
report_design_area > $reports/scan_area.txt
report_worst_slack -max -digits 1
report_design_area

write_stage scan
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/scan.v
