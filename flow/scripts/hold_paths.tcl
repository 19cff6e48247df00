# The worst hold path through each hold buffer of a routed level, as a JSON report a line. Scan
# paths are timed too, so the scan enable is released as in the flow's hold repair.
source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_constraints
release_scan_enable

set out [open $::env(OUT) w]
set count 0
set timed 0
foreach instance [get_cells -quiet hold*] {
  set name [get_full_name $instance]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  incr count
  set input [lindex [get_pins -of_objects $instance -filter "direction == input"] 0]
  set report ""
  catch {
    with_output_to_variable report {
      report_checks -path_delay min -through $input -format json
    }
  }
  set report [string map {"\n" " "} [string trim $report]]
  if {$report ne ""} {
    incr timed
  }
  puts $out "$name\t$report"
}
close $out
puts "hold paths: $timed of $count hold buffers on a timed path"
