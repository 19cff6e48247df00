set top $::env(TOP)
set analysis $::env(ANALYSIS)
set mode $::env(MODE)
set corner $::env(CORNER)

proc fail {message} {
  error "reference table: $message"
}

# the design as the analysis reads it
if {$::env(VIEW) eq "flat"} {
  set ::flat_load_only 1
  source flow/scripts/flat_timing.tcl
} elseif {$::env(VIEW) eq "top"} {
  foreach path [list $::env(BUILD_DIR)/final.odb $::env(SPEF) $::env(SDC)] {
    if {![file isfile $path] || [file size $path] == 0} {
      fail "$path is missing or empty"
    }
  }
  source flow/scripts/load.tcl
  read_db $::env(BUILD_DIR)/final.odb
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source flow/scripts/scan_shift.tcl
  hold_scan_flops_only
} else {
  fail "no view $::env(VIEW), only top or flat"
}

# early and late arrival of a rising clock edge at a clock network pin
array set arrivals {}
proc clock_arrival {pin clock} {
  if {[info exists ::arrivals($pin)]} {
    return $::arrivals($pin)
  }
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
  }
  if {$object eq ""} {
    fail "no pin or port $pin"
  }
  with_output_to_variable text { report_arrival -digits 3 $object }
  set number {(-?[0-9.]+|---)}
  if {![regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late \
      fall_early fall_late]} {
    fail "no arrival of $clock in '[string trim $text]' at $pin"
  }
  # a pin behind an inverting clock cell sees the rising edge as a fall
  set times [expr {$rise_early ne "---" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
  if {"---" in $times} {
    fail "$clock reaches $pin on no edge"
  }
  set ::arrivals($pin) $times
  return $times
}

# pins from the clock port to a clock pin, on the late path of a rising clock edge
proc clock_path {pin clock} {
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    fail "no pin $pin"
  }
  set found {}
  set iterator [sta::Vertex_path_iterator [lindex [sta::Pin_vertices $object] 0] rise max]
  while {[$iterator has_next]} {
    set path [$iterator next]
    if {[string match "* $clock ^ (clock *" [sta::Path_tag $path]]} {
      set found [lreverse [lmap step [sta::Path_pins $path] { get_full_name $step }]]
      break
    }
  }
  $iterator finish
  if {![llength $found]} {
    fail "no rising edge of $clock reaches $pin"
  }
  return $found
}

# the reference pin that the report shows beside the port's external delay, with its time
proc reference_in_report {port direction} {
  set side [dict get {input -from output -to} $direction]
  with_output_to_variable text {
    report_checks -path_delay min $side [get_ports $port] -format full_clock_expanded -digits 3
  }
  set previous ""
  foreach line [split $text "\n"] {
    if {[string match "*$direction external delay*" $line]} {
      if {![regexp {^\s*(?:-?[0-9.]+\s+)?(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(\S+\)\s*$} $previous -> time pin]} {
        fail "the $direction delay of $port follows no reference pin: '[string trim $previous]'"
      }
      return [list $pin $time]
    }
    if {[string trim $line] ne "" && ![string match "*clock uncertainty*" $line]
        && ![string match "*clock reconvergence pessimism*" $line]} {
      set previous $line
    }
  }
  fail "the hold report of $port has no $direction external delay"
}

proc common_prefix {first second} {
  set depth 0
  foreach a $first b $second {
    if {$a ne $b} {
      break
    }
    incr depth
  }
  return $depth
}

# ports by group, as the interface names them
set groups [list \
  key input [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}] \
  result output [get_ports {result0_valid result0_data[*] result1_valid result1_data[*]}] \
  scan input [get_ports scan_in*]]

set lines [list "session $analysis $mode $corner" "sdc $::env(SDC)"]
set wanted_arrivals {}
foreach {group direction ports} $groups {
  if {![llength $ports]} {
    fail "no $group port"
  }
  set side [dict get {input -from output -to} $direction]
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    set end ""
    foreach candidate [find_timing_paths -path_delay min $side [get_ports $port] -group_path_count 1 \
        -endpoint_path_count 1] {
      if {$end eq "" || [get_property $candidate slack] < [get_property $end slack]} {
        set end $candidate
      }
    }
    if {$end eq ""} {
      fail "$port has no hold path in $analysis $mode $corner"
    }
    set slack [get_property $end slack]
    set clock [get_name [sta::PathEnd_target_clk $end]]
    set endpoint [get_full_name [get_property $end endpoint]]
    set capture [sta::time_sta_ui [sta::PathEnd_target_clk_arrival $end]]
    set crpr [sta::time_sta_ui [sta::PathEnd_crpr $end]]
    lassign [reference_in_report $port $direction] reference reference_time

    # the register's own clock path: the capture's for an input, the launch's for an output
    if {$direction eq "input"} {
      set register_path [lreverse [lmap step [sta::Path_pins [sta::PathEnd_target_clk_path $end]] {
        get_full_name $step
      }]]
    } else {
      set data_path [lreverse [lmap step [sta::Path_pins [sta::PathEnd_path $end]] { get_full_name $step }]]
      set start [lsearch -exact $data_path [get_full_name [get_property $end startpoint]]]
      if {$start < 1} {
        fail "the hold path to $port shows no clock path ahead of its start"
      }
      set register_path [lrange $data_path 0 $start-1]
    }
    if {![info exists reference_paths($reference)]} {
      set reference_paths($reference) [clock_path $reference $clock]
    }
    set depth [common_prefix $reference_paths($reference) $register_path]
    if {!$depth} {
      fail "$reference and the register of $port share no clock pin"
    }
    set common [lindex $register_path $depth-1]
    lappend wanted_arrivals $reference $clock $common $clock

    # the partition copy that holds the register, or the top
    set owner $top
    set cell [get_cells -quiet [lindex [split $endpoint /] 0]]
    if {$cell ne "" && [get_property $cell ref_name] in $::env(BLOCKS)} {
      set owner [get_full_name $cell]
    }

    lappend lines [format "endpoint %s %s %s %s %s %.3f %s %.3f %.3f %s %d %.3f" $group $port $clock \
      $endpoint $owner $slack $reference $reference_time $capture $common $depth $crpr]
  }
}

foreach {pin clock} $wanted_arrivals {
  if {![info exists written($pin)]} {
    lassign [clock_arrival $pin $clock] early late
    lappend lines "arrival $pin $clock $early $late"
    set written($pin) 1
  }
}
lappend lines "end"

set channel [open $::env(SESSION_FILE).tmp w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $::env(SESSION_FILE).tmp $::env(SESSION_FILE)
puts "reference table: [llength [lsearch -all $lines endpoint*]] ports timed in $analysis $mode $corner"
