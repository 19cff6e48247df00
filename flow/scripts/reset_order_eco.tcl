# The top's last step on the routed database: where the held data's clock gate could decide on
# the fabric reset's fall before the request flop (scripts/reset_order.tcl), buffers go in ahead of
# the clock gate's enable, one at a time on estimated wires until the added delay covers the
# window and the guard at both corners; the changed nets are routed again and extracted, and the
# step stops unless the extracted windows meet the guard.
source flow/scripts/load.tcl
source flow/scripts/changed_nets.tcl
source flow/scripts/reset_order.tcl
read_db $::env(BUILD_DIR)/final.odb
set reports $::env(BUILD_DIR)/reports
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD_DIR)/final.spef
}
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers

set windows [report_reset_order $reports/reset_order_before.txt]
if {[llength [reset_order_short $windows]] == 0} {
  puts "reset order: every window within the guard, the routed top stays as it is"
  file copy -force $reports/reset_order_before.txt $reports/reset_order.txt
  return
}

# the delay that each corner needs on the clock gate's earliest path
set needed {}
dict for {scene window} $windows {
  dict set needed $scene [expr {$window + $reset_order_guard}]
}

proc gate_decision {scene} {
  set path [find_timing_paths -path_delay min -fall_from [get_ports rst_fabric_n] \
    -to [get_pins $::reset_gate_pattern] -scenes $scene -unconstrained]
  get_property [lindex $path 0] arrival
}

set gate_pin [get_pins $reset_gate_pattern]
set gate_name [get_full_name $gate_pin]
set gate_inst [[ord::get_db_block] findInst [lindex [split $gate_name /] 0]]
lassign [$gate_inst getLocation] gate_x gate_y
set um [expr {1.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]

set before [cell_places]
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
set start {}
foreach scene {slow fast} {
  dict set start $scene [gate_decision $scene]
}
set inserted 0
while 1 {
  set covered 1
  foreach scene {slow fast} {
    set added [expr {[gate_decision $scene] - [dict get $start $scene]}]
    if {$added < [dict get $needed $scene]} {
      set covered 0
    }
  }
  if {$covered} {
    break
  }
  if {$inserted == $reset_order_buffers} {
    error "reset order: $reset_order_buffers buffers ahead of $gate_name do not cover the window"
  }
  insert_buffer -buffer_cell $reset_order_buffer -load_pins [list $gate_pin] \
    -location [list [expr {$gate_x / $um}] [expr {$gate_y / $um}]] \
    -buffer_name reset_order -net_name reset_order
  incr inserted
  detailed_placement
  estimate_parasitics -placement
}
global_route -end_incremental
lassign [destroy_changed_wires $before] changed nets
puts "reset order: $inserted buffers ahead of $gate_name; $changed cells added or moved, $nets nets routed again"

detailed_route -output_drc $reports/reset_order_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/reset_order_drc.rpt
if {[file size $reports/reset_order_drc.rpt] > 0} {
  error "reset order: the router left violations, see $reports/reset_order_drc.rpt"
}
write_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD_DIR)/final.spef
}
set short [reset_order_short [report_reset_order $reports/reset_order.txt]]
if {[llength $short] > 0} {
  error "reset order: after the buffers the windows stay above -$reset_order_guard ps: [join $short ", "]"
}
report_corners $reports/route_timing.txt
