source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(SPEF)

# one corner, propagated clocks on the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/scan_shift.tcl
hold_scan_flops_only

# what the constraints left of the sign-off command's helper
set helper [lsort [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] \
  [expr {[namespace exists ::clock_arrival] ? "::clock_arrival" : ""}]]]

set report [open $::env(PORT_REPORT).tmp w]
puts $report "helper [expr {[llength $helper] ? [join $helper ,] : "none"}]"
puts $report [format "%-32s %-6s %12s %12s %12s %12s" port dir setup_ps hold_ps \
  setup_no_crpr_ps hold_no_crpr_ps]
set ports [lsort -index 0 [lmap port [get_ports *] { list [get_full_name $port] $port }]]
# with CRPR as signed off, then without it
set slacks {}
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  foreach entry $ports {
    lassign $entry name port
    foreach property {slack_max slack_min} {
      set slack [get_property $port $property]
      dict lappend slacks $name [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]
    }
  }
}
foreach entry $ports {
  lassign $entry name port
  puts $report [format "%-32s %-6s %12s %12s %12s %12s" $name [get_property $port direction] \
    {*}[dict get $slacks $name]]
}
close $report
file rename -force $::env(PORT_REPORT).tmp $::env(PORT_REPORT)
