source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The reference pin of each clock must hold at SS and FF alike, as one hand-off SDC serves
# every corner, so the signed-off SDC is read with both corners loaded.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set source [open $::env(SDC)]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source

# signed-off text with the helper resolved
set handoff_lines {}
set sourced 0
set references {}
foreach line $lines {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    incr sourced
    continue
  }
  if {![regexp {mean_arrival|clock_arrival} $line]} {
    lappend handoff_lines $line
    continue
  }
  if {![regexp {^(\s*set\s+(\w+)\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head variable clock]} {
    error "$::env(SDC): no stand-alone form for '$line'"
  }
  set words [set ::$variable]
  if {[dict get $words -clock] ne $clock || ![dict exists $words -reference_pin]} {
    error "$::env(SDC): at_mean_arrival $clock gave '$words', with no reference pin"
  }
  set pin [get_full_name [dict get $words -reference_pin]]
  if {[string match "*\[{}\]*" $pin]} {
    error "$::env(SDC): reference pin $pin can't be written in braces"
  }
  if {![llength $references]} {
    lappend handoff_lines "# each reference is the register clock pin nearest the mean arrival of the routed tree"
  }
  lappend handoff_lines "${head}\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  dict set references $clock [dict get $words -reference_pin]
}
if {$sourced != 1 || ![dict size $references]} {
  error "$::env(SDC): expected one source line of the helper and at least one at_mean_arrival"
}

set handoff [open $::env(HANDOFF_SDC).tmp w]
puts $handoff [join $handoff_lines "\n"]
close $handoff
file rename -force $::env(HANDOFF_SDC).tmp $::env(HANDOFF_SDC)

# arrival at a register clock pin, midway between early and late
proc register_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

# the chosen pins against the mean and the latest register of each clock
set report [open $::env(REFERENCE_REPORT) w]
puts $report [format "%-12s %-6s %10s %13s %10s" clock scene mean_ps reference_ps latest_ps]
set names {}
dict for {clock reference} $references {
  set latest {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    # macros and clock gates are no sinks of the tree
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach driven [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $driven is_clock]} { set gate 1 }
    }
    if {$gate} continue
    set arrival [register_arrival $pin $clock slow]
    if {![llength $latest] || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  set latest_pin [lindex $latest 1]
  foreach scene {slow fast} {
    puts $report [format "%-12s %-6s %10.2f %13.2f %10.2f" $clock $scene \
      [mean_clock_arrival $clock $scene] [register_arrival $reference $clock $scene] \
      [register_arrival $latest_pin $clock $scene]]
  }
  lappend names "reference $clock [get_full_name $reference]" "latest $clock [get_full_name $latest_pin]"
}
puts $report ""
puts $report [join $names "\n"]
close $report
puts [exec cat $::env(REFERENCE_REPORT)]
