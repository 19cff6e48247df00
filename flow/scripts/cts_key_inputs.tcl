source flow/scripts/key_inputs.tcl

swap_key_buffers $hold_margin

set reference [key_reference_pin]
set paths [key_input_paths]
report_key_inputs cts $reference $paths $reports/cts_key_inputs.txt
check_key_setup cts $paths $key_setup_floor_cts key_setup_floor_cts
