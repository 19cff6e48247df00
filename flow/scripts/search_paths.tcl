source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/$::env(STAGE).odb

# placement is timed with ideal clocks on estimated wires, the routed layout on its extraction
if {$::env(STAGE) eq "final"} {
  set ::clock_tree_built 1
}
read_constraints
if {$::env(STAGE) eq "final"} {
  read_spef $::env(BUILD_DIR)/final.spef
} else {
  estimate_parasitics -placement
}

# comparison k < S ends at the range bits of stage k, and the last one runs on through the
# range table and the walk-field shift into the dispatch buffer's entries
proc stage_cells {stream k} {
  get_cells "stream\\\[$stream\\\].u_search_pipeline.stage\\\[$k\\\].range_bits*"
}

set stages 1
while {[llength [stage_cells 0 $stages]] > 0} {
  incr stages
}
if {$stages < 2} {
  error "no search stage registers found"
}

set output [open $::env(REPORT) w]
puts $output "search comparisons: $stages"
puts $output [format "%-7s %-11s %9s  %s" stream comparison slack_ps endpoint]
foreach stream {0 1} {
  set worst {}
  for {set k 1} {$k <= $stages} {incr k} {
    if {$k < $stages} {
      set cells [stage_cells $stream $k]
    } else {
      set cells [get_cells "stream\\\[$stream\\\].u_dispatch_buffer.entry_*"]
    }
    set pins [get_pins -of_objects $cells -filter "direction == input"]
    if {[llength $pins] == 0} {
      error "no endpoints for comparison $k of stream $stream"
    }
    set path [lindex [find_timing_paths -path_delay max -to $pins -group_path_count 1] 0]
    set slack [expr {[get_property $path slack]}]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts $output [format "%-7s %-11s %9.1f  %s" $stream $k $slack $endpoint]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pins]
    }
  }
  lappend worst_pins [lindex $worst 1]
}
close $output

foreach pins $worst_pins {
  report_checks -path_delay max -to $pins -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
}
