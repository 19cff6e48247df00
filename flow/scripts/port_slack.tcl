source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(SPEF)

# one corner, propagated clocks on the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# The signed-off shift SDC holds scan_en at its port, and the flow's sessions move that case
# (scan_shift.tcl). A hand-off SDC is read as a chip-level session reads it, with nothing added.
set session $::env(SESSION)
if {$session eq "signed_off"} {
  source flow/scripts/scan_shift.tcl
  hold_scan_flops_only
} elseif {$session ne "plain"} {
  error "port slack: no session $session, only signed_off or plain"
}

# Clock gates whose test enable is held at 1. The router's timer still passes the rising edge
# through such a gate, while a plain OpenSTA session passes none, so the count is kept apart
# from the unclocked register pins below.
set held_gates 0
foreach cell [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"] {
  set enable [get_pins -quiet [get_full_name $cell]/SE]
  if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
    incr held_gates
  }
}

# register clock pins that no rising clock edge reaches
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    incr unclocked
  }
}

# what the constraints left of the sign-off command's helper
set helper [lsort [concat [info commands at_mean_arrival] [info commands mean_clock_arrival] \
  [expr {[namespace exists ::clock_arrival] ? "::clock_arrival" : ""}]]]

set report [open $::env(PORT_REPORT).tmp w]
puts $report "helper [expr {[llength $helper] ? [join $helper ,] : "none"}]"
puts $report "session $session"
puts $report "held_gates $held_gates"
puts $report "unclocked $unclocked"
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
