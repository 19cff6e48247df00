# hold at FF on the extracted wires
# Hold repair runs on the global router's wires, whose estimate can put 20 ps more on a long net
# than its routed wire has (a bank scan input came out at 1.6 ps against the 15 ps margin). Ends
# that routing took under the margin are repaired again here, and only the nets of cells that
# were added, moved or resized lose their wires and are routed again.
source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl
source flow/scripts/changed_nets.tcl
read_db $::env(BUILD_DIR)/final.odb
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD_DIR)/final.spef
}
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers
set reports $::env(BUILD_DIR)/reports
set block [ord::get_db_block]

proc hold_ends {limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -slack_max $limit] {
    lappend ends [format "%s %.1f" [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
  return $ends
}

set short [hold_ends $hold_margin]
set report [open $reports/route_hold.txt w]
puts $report [format "ends under the hold margin of %s ps at FF after routing: %d" $hold_margin \
  [llength $short]]
foreach end $short {
  puts $report "  $end"
}

if {[llength $short] > 0} {
  set before [cell_places]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental

  lassign [destroy_changed_wires $before] changed nets
  puts $report "cells added, moved or resized: $changed, nets routed again: $nets"

  detailed_route -output_drc $reports/route_hold_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -check_only -output_drc $reports/route_hold_drc.rpt
  if {[file size $reports/route_hold_drc.rpt] > 0} {
    error "route hold: the router left violations, see $reports/route_hold_drc.rpt"
  }

  write_stage final
  write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/final.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/final.spef
  foreach scene $corners {
    read_spef -corner $scene $::env(BUILD_DIR)/final.spef
  }

  # an end that stays under the margin is named, as sign-off only asks for hold above zero
  set short [hold_ends $hold_margin]
  puts $report [format "ends under the hold margin after repair: %d" [llength $short]]
  foreach end $short {
    puts $report "  $end"
  }
  report_corners $reports/route_timing.txt
  report_macro_paths $reports/route_macro_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap} -digits 1 \
    > $reports/route_paths_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap} -digits 1 \
    > $reports/route_paths_hold.txt
  report_design_area > $reports/route_area.txt
}
close $report
puts [exec cat $reports/route_hold.txt]
