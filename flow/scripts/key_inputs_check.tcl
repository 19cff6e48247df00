source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl
source flow/scripts/key_inputs.tcl
if {$::env(KEY_SETTINGS) ne ""} {
  source $::env(KEY_SETTINGS)
}

# the saved stage with the wires it was judged on: the placement estimate at the tree stage, the
# saved global routes at global route, and the trial route's clock nets at both
set stage $::env(KEY_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
if {$stage eq "cts"} {
  estimate_parasitics -placement
  set floor $key_setup_floor_cts
} elseif {$stage eq "groute"} {
  estimate_parasitics -global_routing
  set floor $key_setup_floor_groute
} else {
  error "key inputs: no stage $stage, only cts or groute"
}
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD_DIR)/${stage}_clock.spef
}

set reference [key_reference_pin]
set paths [key_input_paths]
report_key_inputs $stage $reference $paths $::env(KEY_REPORT)
check_key_setup $stage $paths $floor key_setup_floor_$stage
