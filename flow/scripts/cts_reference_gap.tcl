# The hand-off SDCs name one register of each clock in place of the sign-off helper's pin, the
# register nearest the mean arrival in each corner's own session. Its early and late arrivals
# must lie within the hand-off tolerance of that pin's at SS and at FF, so the best register
# is judged here on the estimated tree, where a branch can still be moved.
set gap_file [expr {[info exists ::env(GAP_REPORT)] ? $::env(GAP_REPORT) : "$::env(BUILD_DIR)/reports/cts_reference_gap.txt"}]
if {[llength $corners] < 2} {
  error "reference gap: the session has corners {$corners}, not SS and FF"
}

# registers behind a clock gate
set gated {}
foreach gate [register_clock_gates] {
  foreach sink [gate_sinks $gate] {
    dict set gated [get_full_name [sta_pin $sink]] 1
  }
}

set lines [list [format "%-11s %-6s %9s %9s %10s %17s" clock corner registers mean_ps helper_ps \
  helper_spread_ps]]
set arrivals {}
set helpers {}
set results {}
set worst 0.0
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory] &&
        ![get_property $cell is_clock_gate]} {
      lappend pins [get_full_name $pin] $pin
    }
  }
  if {![llength $pins]} {
    continue
  }

  # each corner's mean, and the helper's pin nearest it
  foreach scene $corners {
    set sum 0.0
    foreach {name pin} $pins {
      set times [clock_arrival $pin $scene]
      dict set arrivals $clock $scene $name $times
      set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
    }
    set mean [expr {$sum / ([llength $pins] / 2)}]
    set helper ""
    foreach {name pin} $pins {
      set off [expr {abs([tcl::mathop::+ {*}[dict get $arrivals $clock $scene $name]] / 2.0 - $mean)}]
      if {$helper eq "" || $off < $nearest} {
        set helper $name
        set nearest $off
      }
    }
    lassign [dict get $arrivals $clock $scene $helper] early late
    dict set helpers $clock $scene [list $helper $early $late $mean]
    lappend lines [format "%-11s %-6s %9d %9.2f %10.2f %17.2f" $clock $scene [expr {[llength $pins] / 2}] \
      $mean [expr {($early + $late) / 2}] [expr {$late - $early}]]
  }

  # a register's gap is the most that its early or late arrival lies off the helper's pin
  set best {}
  set ungated {}
  foreach {name pin} $pins {
    set gap 0.0
    foreach scene $corners {
      lassign [dict get $helpers $clock $scene] helper helper_early helper_late
      lassign [dict get $arrivals $clock $scene $name] early late
      set gap [expr {max($gap, abs($early - $helper_early), abs($late - $helper_late))}]
    }
    if {![llength $best] || $gap < [lindex $best 1]} {
      set best [list $name $gap]
    }
    if {![dict exists $gated $name] && (![llength $ungated] || $gap < [lindex $ungated 1])} {
      set ungated [list $name $gap]
    }
  }
  lappend results $clock $best $ungated
  set worst [expr {max($worst, [lindex $best 1])}]
}
if {![llength $results]} {
  error "reference gap: no clock reaches a register"
}

# offset of the midpoint from the helper's, and spread against the helper's, at each corner
lappend lines "" [format "%-11s %-8s %7s %-6s %10s %10s  %s" clock kind gap_ps corner offset_ps spread_ps register]
foreach {clock best ungated} $results {
  set shown [list $best]
  if {[llength $ungated] && [lindex $ungated 0] ne [lindex $best 0]} {
    lappend shown $ungated
  }
  foreach candidate $shown {
    lassign $candidate name gap
    set kind [expr {[dict exists $gated $name] ? "gated" : "ungated"}]
    foreach scene $corners {
      lassign [dict get $helpers $clock $scene] helper helper_early helper_late
      lassign [dict get $arrivals $clock $scene $name] early late
      lappend lines [format "%-11s %-8s %7.2f %-6s %10.2f %10.2f  %s" $clock $kind $gap $scene \
        [expr {($early + $late - $helper_early - $helper_late) / 2}] \
        [expr {$late - $early - ($helper_late - $helper_early)}] $name]
    }
  }
}
set verdict [expr {$worst <= $reference_gap_limit ? "pass" : "fail"}]
lappend lines "" [format "limit %.2f ps, worst best gap %.2f ps" $reference_gap_limit $worst] "result: $verdict"

set channel [open $gap_file w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
if {$verdict ne "pass"} {
  error [format "reference gap: the best reference register lies %.2f ps off the helper's pin, over %.2f ps" \
    $worst $reference_gap_limit]
}
