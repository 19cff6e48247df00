source flow/scripts/route.tcl

# A wire that ends on a pin at the die's edge can be left under the minimum area. A further
# pass of the router goes on from the wires it has and mends it, and the final files are
# written again.
set markers [regexp -all {violation type} [read [open $reports/route_drc_final.rpt]]]
if {$markers > 0} {
  puts "route: $markers markers left, one more pass of the router"
  detailed_route -output_drc $reports/route_drc_final.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
  write_stage final
  write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/final.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/final.spef
}

# one reading of the parasitics for each corner
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD_DIR)/final.spef
}
report_corners $reports/route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take
# the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# static drop from the feed points at SS, with the libraries' default activity; sign-off
# judges it at TT from the workload
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(BUILD_DIR)/power/$net.vsrc \
    -voltage_file $::env(BUILD_DIR)/power/$net.voltage.csv
}

