source flow/constraints/route_lookup_func.sdc

# the clock gate of the first key input entry held shut, so that no clock reaches its registers
set held_gate {u_key_input0.fifo_entry\[0\].u_gate.u_cell}
set_case_analysis 0 [get_pins [list $held_gate/ENA $held_gate/SE]]
