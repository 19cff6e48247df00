source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(SPEF)

# one corner a session, as sign-off times them
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/scan_shift.tcl
set moved [hold_scan_flops_only]

# early and late arrival of a clock's rising edge at a pin or port; behind an odd number of the
# tree's inverters that edge falls there
proc rising_arrival {object clock} {
  with_output_to_variable text {report_arrival -digits 3 $object}
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]
      && ![regexp "\\($clock \\^\\) r ---:--- f (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    error "no arrival of the rising edge of $clock at [get_full_name $object]"
  }
  list $early $late
}

# the pin or port that drives the net of a pin
proc net_driver {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
    [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {[llength $drivers] != 1} {
    error "[get_full_name $pin] has [llength $drivers] drivers on its net"
  }
  lindex $drivers 0
}

# Each node of the tree is a driver pin, or the clock's port at the root, with its parent and
# arrival. The credit for reconvergence on a path pair is the late minus the early arrival
# at the last node that both clock paths pass.
set tree_nodes [dict create]
set tree_roots {}
proc tree_node {pin clock} {
  upvar #0 tree_nodes nodes tree_lines lines tree_roots roots
  set driver [net_driver $pin]
  set name [get_full_name $driver]
  if {[dict exists $nodes $clock $name]} {
    return $name
  }
  set parent -
  if {[get_ports -quiet $name] ne ""} {
    lappend roots $name
  } else {
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set clocked [lmap input $inputs { if {[get_property $input is_clock]} { set input } else continue }]
    if {[llength $clocked] == 0 && [llength $inputs] == 1} {
      set clocked $inputs
    }
    if {[llength $clocked] != 1} {
      error "no single clock input on [get_full_name $cell] in the tree of $clock"
    }
    set parent [tree_node [lindex $clocked 0] $clock]
    if {[get_property $cell is_clock_gate]} {
      lappend lines "gate $clock $name"
    }
  }
  dict set nodes $clock $name 1
  lappend lines [format "node %s %s %s %.3f %.3f" $clock $name $parent {*}[rising_arrival $driver $clock]]
  return $name
}

# the clock pins of the register, clock gate or partition that owns a pin; none for a port
proc owner_clock_pins {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return {}
  }
  lmap input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $input is_clock]} { set input } else continue
  }
}

set tree_lines {}
set leaf_lines {}
set leaves [dict create]
proc add_leaf {pin clock} {
  upvar #0 leaves leaves leaf_lines lines
  set name [get_full_name $pin]
  if {![dict exists $leaves $clock $name]} {
    dict set leaves $clock $name 1
    lappend lines "leaf $clock $name [tree_node $pin $clock]"
  }
}

# every register clock pin of each clock; macros and clock gates are no sinks of the tree
set arrivals [open $::env(ARRIVALS).tmp w]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach driven [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $driven is_clock]} { set gate 1 }
    }
    if {$gate} continue
    puts $arrivals [format "arrival %s %s %.3f %.3f" $clock [get_full_name $pin] {*}[rising_arrival $pin $clock]]
    add_leaf $pin $clock
    incr count
  }
  if {$count == 0} {
    error "no register clock pin of $clock"
  }

  # the helper's own choice in this session, for the record
  set words [at_mean_arrival $clock]
  if {[dict exists $words -reference_pin]} {
    puts $arrivals "helper $clock [get_full_name [dict get $words -reference_pin]]"
  }
}

# Port flops are the registers, clock gates and partition clock pins that a timed input port
# reaches first and that drive a timed output port. Ports timed against no clock (resets,
# the interrupt) and the clock ports are left out.
foreach port [lsort -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]] {
  lassign $port name port
  if {$name in $tree_roots} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1]
    if {![llength $ends] || [get_property [lindex $ends 0] startpoint_clock] eq ""} continue
    set flops [get_fanout -from $port -endpoints_only -trace_arcs enabled]
  } elseif {$direction eq "output"} {
    set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1]
    if {![llength $ends] || [get_property [lindex $ends 0] endpoint_clock] eq ""} continue
    set flops [get_fanin -to $port -startpoints_only -trace_arcs enabled]
  } else {
    continue
  }
  foreach flop $flops {
    foreach clock_pin [owner_clock_pins $flop] {
      foreach clock $clocks {
        if {[catch {rising_arrival $clock_pin $clock}]} continue
        add_leaf $clock_pin $clock
        puts $arrivals "port $name $direction $clock [get_full_name $clock_pin]"
      }
    }
  }
}

puts $arrivals [join $tree_lines "\n"]
puts $arrivals [join $leaf_lines "\n"]

# the case that shift mode moved off the scan_en port, for the hand-off SDC to carry
if {$moved} {
  puts $arrivals "moved scan_en 1"
  foreach pin $scan_shift_held {
    puts $arrivals "held $pin"
  }
  foreach gate $scan_shift_open {
    puts $arrivals "open $gate"
  }
}
close $arrivals
file rename -force $::env(ARRIVALS).tmp $::env(ARRIVALS)
