# The fabric reset pin's fall at the AHB slave's request flop and at the held data's clock gate.
#
# The pin reaches both through gates of its own (Specification, Resets). An element sees the pin
# low at a fabric edge when the fall comes at least its arrival plus its setup margin before the
# edge. A fall that reaches the request flop too late and the clock gate in time would raise a
# request with the held data of the write before, so the clock gate must decide no earlier than
# the request flop: its earliest arrival plus margin at least the request flop's latest arrival
# plus margin, by reset_order_guard (ps), at SS and at FF. The window below is the request
# flop's latest decision less the clock gate's earliest; it must be -reset_order_guard or less.

set reset_request_pattern {u_ahb_slave.request*/D}
set reset_gate_pattern {u_fabric_crossing.u_data_gate.*/ENA}

# every flop and clock gate that the pin's fall reaches in the slave and the crossing, at one
# corner: pin, earliest and latest arrival, setup margin and slack against the bound
proc reset_endpoints {scene} {
  set port [get_ports rst_fabric_n]
  set rows {}
  foreach path [find_timing_paths -path_delay max -fall_from $port -scenes $scene \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![string match u_ahb_slave.* $pin] && ![string match u_fabric_crossing.* $pin]} {
      continue
    }
    set shortest [find_timing_paths -path_delay min -fall_from $port -to [get_pins $pin] \
      -scenes $scene -unconstrained]
    if {[llength $shortest] != 1} {
      error "reset order: no shortest path from the fall of rst_fabric_n to $pin at $scene"
    }
    lappend rows [list $pin [get_property [lindex $shortest 0] arrival] \
      [get_property $path arrival] [sta::time_sta_ui [sta::PathEnd_margin $path]] \
      [get_property $path slack]]
  }
  return $rows
}

# the window at one corner, from the rows of reset_endpoints
proc reset_window {rows scene} {
  set request ""
  set gate ""
  foreach row $rows {
    lassign $row pin early late margin
    if {[string match $::reset_request_pattern $pin]} {
      set request [expr {$late + $margin}]
    }
    if {[string match $::reset_gate_pattern $pin]} {
      set gate [expr {$early + $margin}]
    }
  }
  if {$request eq "" || $gate eq ""} {
    error "reset order: at $scene the fall of rst_fabric_n reaches no request flop or no held-data clock gate"
  }
  expr {$request - $gate}
}

# the report, and the windows by corner
proc report_reset_order {file} {
  set channel [open $file w]
  puts $channel [format "%-6s %-52s %9s %9s %9s %9s" corner endpoint early_ps late_ps margin_ps slack_ps]
  set windows {}
  foreach scene {slow fast} {
    set rows [reset_endpoints $scene]
    foreach row $rows {
      puts $channel [format "%-6s %-52s %9.1f %9.1f %9.1f %9.1f" $scene {*}$row]
    }
    dict set windows $scene [reset_window $rows $scene]
  }
  puts $channel ""
  dict for {scene window} $windows {
    puts $channel [format "window %-6s %7.1f ps, guard %.1f ps" $scene $window $::reset_order_guard]
  }
  close $channel
  puts [exec cat $file]
  return $windows
}

# the corners whose window is above -reset_order_guard
proc reset_order_short {windows} {
  set short {}
  dict for {scene window} $windows {
    if {$window > -$::reset_order_guard} {
      lappend short [format "%s %.1f ps" $scene $window]
    }
  }
  return $short
}
