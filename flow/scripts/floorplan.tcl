source flow/scripts/load.tcl

read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_constraints

source $::env(FLOORPLAN)
source flow/scripts/scan_swap.tcl

# utilization after routing, and the core width that would meet the target
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[string match $tap_master [$master getName]]} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set routed [expr {$cells * $cell_growth + $taps + $macros}]

set outline [open $::env(BUILD_DIR)/reports/outline.txt w]
puts $outline [format "cells %.1f taps %.1f macros %.1f um2, growth %.2f" $cells $taps $macros \
  $cell_growth]
puts $outline [format "core %.3f x %.3f um, utilization after routing %.1f%%" $core_width \
  $core_height [expr {100.0 * $routed / ($core_width * $core_height)}]]
if {[info exists target_utilization]} {
  puts $outline [format "core width for %s%%: %.3f um" $target_utilization \
    [expr {100.0 * $routed / $target_utilization / $core_height}]]
}
close $outline

report_design_area
write_stage floorplan
