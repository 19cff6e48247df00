# key inputs against the port budgets' reference pin

proc key_input_ports {} {
  get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}
}

# The reference pin is the one that the constraints choose, so they are read again on the
# stage's own tree and wires first, as sign-off chooses it on its own.
proc key_reference_pin {} {
  read_constraints
  release_scan_enable
  set words [at_mean_arrival clk_core]
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    error "key inputs: the constraints name no reference pin for clk_core"
  }
  lindex $words $index+1
}

proc midway_arrival {pin scene} {
  lassign [clock_arrival $pin $scene] early late
  expr {($early + $late) / 2.0}
}

# worst setup path at SS of each key input: port, register clock pin, slack, port to register
# delay, register setup time
proc key_input_paths {} {
  set paths {}
  foreach port [key_input_ports] {
    set name [get_full_name $port]
    set worst ""
    foreach end [find_timing_paths -path_delay max -from $port -scenes slow -group_path_count 1 \
        -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      error "key inputs: $name has no setup path at SS"
    }
    set points [get_property $worst points]
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set clock_pin [lindex [sta::Path_pins [sta::PathEnd_target_clk_path $worst]] 0]
    if {$clock_pin eq ""} {
      error "key inputs: the setup path of $name has no capture clock"
    }
    lappend paths [list $name [get_full_name $clock_pin] [get_property $worst slack] $delay \
      [sta::time_sta_ui [sta::PathEnd_margin $worst]]]
  }
  return $paths
}

# key port registers by the clock net at their clock pins
proc key_register_groups {paths} {
  set groups {}
  foreach path $paths {
    set clock_pin [lindex $path 1]
    set iterm [[ord::get_db_block] findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "key inputs: no clock net at $clock_pin"
    }
    set net [[$iterm getNet] getName]
    if {![dict exists $groups $net] || $clock_pin ni [dict get $groups $net]} {
      dict lappend groups $net $clock_pin
    }
  }
  return $groups
}

# mean of a group's registers less the reference pin, midway between early and late, in ps
proc key_group_offset {pins reference scene} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [midway_arrival [get_pins $pin] $scene]}]
  }
  expr {$sum / [llength $pins] - [midway_arrival $reference $scene]}
}

proc worst_key_input {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [lindex $path 2] < [lindex $worst 2]} {
      set worst $path
    }
  }
  return $worst
}

proc report_key_inputs {stage reference paths file} {
  set groups [key_register_groups $paths]
  set channel [open $file w]
  puts $channel "key inputs at the $stage stage, reference [get_full_name $reference]"
  foreach scene {slow fast} {
    lassign [clock_arrival $reference $scene] early late
    puts $channel [format "reference %-6s early %7.1f late %7.1f" $scene $early $late]
  }
  puts $channel ""
  puts $channel [format "%-40s %9s %9s %9s %9s  %s" net registers ss_ps ff_ps setup_ps worst]
  dict for {net pins} $groups {
    set worst ""
    foreach path $paths {
      if {[lindex $path 1] in $pins && ($worst eq "" || [lindex $path 2] < [lindex $worst 2])} {
        set worst $path
      }
    }
    puts $channel [format "%-40s %9d %9.1f %9.1f %9.1f  %s" $net [llength $pins] \
      [key_group_offset $pins $reference slow] [key_group_offset $pins $reference fast] \
      [lindex $worst 2] [lindex $worst 0]]
  }
  puts $channel ""
  puts $channel [format "%-16s %9s %9s %9s %9s  %s" port setup_ps delay_ps early_ps setup_time register]
  foreach path [lsort -real -index 2 $paths] {
    lassign $path port clock_pin slack delay margin
    lassign [clock_arrival [get_pins $clock_pin] slow] early late
    lassign [clock_arrival $reference slow] reference_early reference_late
    puts $channel [format "%-16s %9.1f %9.1f %9.1f %9.1f  %s" $port $slack $delay \
      [expr {$early - $reference_late}] $margin $clock_pin]
  }
  close $channel
  puts [exec head -n [expr {[dict size $groups] + 8}] $file]
}

# The worst key input must keep the floor at SS, or the stage stops.
proc check_key_setup {stage paths floor setting} {
  lassign [worst_key_input $paths] port clock_pin slack
  if {$slack < $floor} {
    error [format "key inputs: %s has %.1f ps of setup at SS after %s, under the floor of %.1f ps (%s)" \
      $port $slack $stage $floor $setting]
  }
  puts [format "key inputs: worst %s, %.1f ps of setup at SS after %s, floor %.1f ps" $port $slack $stage $floor]
}

# buffers between a key port and its registers, and the register pins behind them
proc key_buffers {port_name} {
  set block [ord::get_db_block]
  set buffers {}
  set ends {}
  set nets [list $port_name]
  while {[llength $nets] > 0} {
    set nets [lassign $nets name]
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [[$out getNet] getName]
          }
        }
      } else {
        lappend ends "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $buffers $ends]
}

proc key_worst_slacks {ends} {
  set hold 1e30
  set setup 1e30
  foreach name $ends {
    set pin [get_pins $name]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $setup $hold]
}

# Hold padding on a key net costs about twice its FF delay at SS in LVT, and less in SLVT, which
# has the same footprint and pins and so changes no wire. Each buffer between a key port and its
# registers is tried in SLVT from the register back, and kept there while every register that it
# feeds keeps the hold margin and the setup gains. Returns the swaps and the buffers left.
proc swap_key_buffers {margin} {
  set db [ord::get_db]
  set swaps 0
  set kept 0
  foreach port [key_input_ports] {
    set name [get_full_name $port]
    lassign [key_buffers $name] buffers ends
    if {[llength $ends] == 0} {
      error "key inputs: $name reaches no register"
    }
    foreach inst [lreverse $buffers] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> size]} {
        continue
      }
      set faster ${size}_ASAP7_75t_SL
      if {[$db findMaster $faster] eq "NULL"} {
        continue
      }
      lassign [key_worst_slacks $ends] setup hold
      replace_cell [$inst getName] $faster
      lassign [key_worst_slacks $ends] setup_after hold_after
      if {$hold_after < $margin || $setup_after <= $setup} {
        replace_cell [$inst getName] $master
        incr kept
      } else {
        incr swaps
      }
    }
  }
  puts "key inputs: $swaps buffers to SLVT at a hold margin of $margin ps, $kept left as they were"
  return [list $swaps $kept]
}

# Hold repair pads in whole buffers, on the wires of the stage before, so a key net can keep a
# buffer more than its margin needs. A hold buffer goes where every register behind it keeps the
# margin and the guard without the buffer's delay at FF. Call it inside an incremental global
# route, which routes the joined nets again.
proc remove_key_surplus {margin guard} {
  set removed {}
  foreach port [key_input_ports] {
    lassign [key_buffers [get_full_name $port]] buffers ends
    lassign [key_worst_slacks $ends] setup hold
    foreach inst [lreverse $buffers] {
      set name [$inst getName]
      if {![string match hold* $name]} {
        continue
      }
      set delay 0.0
      foreach edge {rise fall} {
        set in [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/Y] arrival_min_$edge]
        set delay [expr {max($delay, $out - $in)}]
      }
      if {$hold - $delay < $margin + $guard} {
        continue
      }
      remove_buffers $name
      lappend removed $name
      set hold [expr {$hold - $delay}]
    }
  }
  puts "key inputs: [llength $removed] surplus hold buffers removed at a hold margin of $margin ps"
  return $removed
}
