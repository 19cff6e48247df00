source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(SPEF)

# one corner a session, as sign-off times them
set ::clock_tree_built 1
read_sdc $::env(SDC)

# early and late arrival at a register clock pin
proc register_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# every register clock pin of each clock; macros and clock gates are no sinks of the tree
set arrivals [open $::env(ARRIVALS).tmp w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach driven [get_pins -of_objects $cell -filter "direction == output"] {
      if {[get_property $driven is_clock]} { set gate 1 }
    }
    if {$gate} continue
    puts $arrivals [format "arrival %s %s %.3f %.3f" $clock [get_full_name $pin] {*}[register_arrival $pin $clock]]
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
close $arrivals
file rename -force $::env(ARRIVALS).tmp $::env(ARRIVALS)
