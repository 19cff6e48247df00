# reference register of the hand-off SDCs
# The hand-off SDC needs one register within the tolerance of the mean arrival at both edges at
# SS and at FF. The top's leaves do not keep one ratio of SS to FF delay, so the register nearest
# the mean at SS can lie 1.5 ps off at FF. A leaf buffer of the best candidates is then tried in
# the other Vt of its size, which has the same footprint and pins and another ratio, and kept
# where the best gap comes under reference_trim_target without setup or hold getting worse than
# before or than the margins.

proc reference_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property $cell is_memory] &&
        ![get_property $cell is_clock_gate]} {
      lappend pins $pin
    }
  }
  return $pins
}

# best gap of a clock's registers against each corner's helper pin, and the registers in order
proc reference_gaps {pins} {
  set arrivals {}
  set helpers {}
  foreach scene {slow fast} {
    set sum 0.0
    foreach pin $pins {
      set times [clock_arrival $pin $scene]
      dict set arrivals $scene $pin $times
      set sum [expr {$sum + [tcl::mathop::+ {*}$times] / 2.0}]
    }
    set mean [expr {$sum / [llength $pins]}]
    set helper ""
    foreach pin $pins {
      set off [expr {abs([tcl::mathop::+ {*}[dict get $arrivals $scene $pin]] / 2.0 - $mean)}]
      if {$helper eq "" || $off < $nearest} {
        set helper $pin
        set nearest $off
      }
    }
    dict set helpers $scene [dict get $arrivals $scene $helper]
  }
  set gaps {}
  foreach pin $pins {
    set gap 0.0
    foreach scene {slow fast} {
      lassign [dict get $helpers $scene] helper_early helper_late
      lassign [dict get $arrivals $scene $pin] early late
      set gap [expr {max($gap, abs($early - $helper_early), abs($late - $helper_late))}]
    }
    lappend gaps [list $pin $gap]
  }
  lsort -real -index 1 $gaps
}

proc leaf_driver {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# the other Vt of a buffer, which has the same footprint, and where the stage can still legalize,
# the next size down and up, which move its registers by less
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc leaf_options {master resize} {
  if {![regexp {^(BUF[^_]*)_ASAP7_75t_(L|SL)$} $master -> size vt]} {
    return {}
  }
  set options [list ${size}_ASAP7_75t_[expr {$vt eq "L" ? "SL" : "L"}]]
  if {$resize} {
    set index [lsearch -exact $::buffer_sizes $size]
    foreach step {-1 1} {
      set other [lindex $::buffer_sizes [expr {$index + $step}]]
      if {$index + $step >= 0 && $other ne ""} {
        lappend options ${other}_ASAP7_75t_$vt
      }
    }
  }
  lmap option $options {
    expr {[[ord::get_db] findMaster $option] eq "NULL" ? [continue] : $option}
  }
}

# Each round tries every option of the candidates' leaves and keeps the one that gives the least
# best gap, until the gap is under the target or a round gains nothing.
proc trim_reference {clock target candidates resize report} {
  set pins [reference_register_pins $clock]
  if {![llength $pins]} {
    error "reference trim: $clock reaches no register"
  }
  set gaps [reference_gaps $pins]
  set gap [lindex $gaps 0 1]
  puts $report [format "%s: best gap %.2f ps at %s" $clock $gap [get_full_name [lindex $gaps 0 0]]]
  set setup_floor [expr {min([worst_slack -max], $::setup_margin)}]
  set hold_floor [expr {min([worst_slack -min], $::hold_margin)}]
  for {set round 1} {$gap > $target && $round <= $::reference_trim_rounds} {incr round} {
    set tried {}
    set best {}
    foreach entry [lrange $gaps 0 [expr {$candidates - 1}]] {
      set inst [leaf_driver [lindex $entry 0]]
      if {$inst eq "" || [$inst getName] in $tried} {
        continue
      }
      lappend tried [$inst getName]
      set master [[$inst getMaster] getName]
      foreach other [leaf_options $master $resize] {
        replace_cell [$inst getName] $other
        set after [lindex [reference_gaps $pins] 0 1]
        if {$after < $gap && [worst_slack -max] >= $setup_floor && [worst_slack -min] >= $hold_floor &&
            (![llength $best] || $after < [lindex $best 2])} {
          set best [list $inst $other $after]
        }
        replace_cell [$inst getName] $master
      }
    }
    if {![llength $best]} {
      break
    }
    lassign $best inst other gap
    puts $report [format "  round %d of %d leaves: %s from %s to %s, best gap %.2f ps" $round \
      [llength $tried] [$inst getName] [[$inst getMaster] getName] $other $gap]
    replace_cell [$inst getName] $other
    set gaps [reference_gaps $pins]
  }
  puts $report [format "%s: best gap %.2f ps, worst setup %.1f ps, worst hold %.1f ps" $clock $gap \
    [worst_slack -max] [worst_slack -min]]
  return $gap
}

set trim_file [open $::env(BUILD_DIR)/reports/$reference_trim_stage\_reference_trim.txt w]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  trim_reference $clock $reference_trim_target $reference_trim_candidates \
    [expr {$reference_trim_stage eq "cts"}] $trim_file
}
close $trim_file
puts [exec cat $::env(BUILD_DIR)/reports/$reference_trim_stage\_reference_trim.txt]
