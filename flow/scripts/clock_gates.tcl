# Gates that drive only macro clock pins leave the register tree with their macros
# (macro_clock.tcl) and are not handled here.

proc is_clock_gate_inst {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && [$inst findITerm GCLK] ne "NULL"}
}

proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

# register clock pins behind a gate, through the buffers of the tree
proc gate_sinks {gate} {
  set sinks {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# gates on the register tree: clock pin connected and at least one register behind
proc register_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate_inst $inst] || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    if {[llength [gate_sinks $inst]]} {
      lappend gates $inst
    }
  }
  return $gates
}

# each gate takes the first cell of clock_gate_cells whose bound its register count does not
# pass, and stands at the median of its registers
proc size_and_place_clock_gates {} {
  set db [ord::get_db]
  set gates [register_clock_gates]
  foreach gate $gates {
    set sinks [gate_sinks $gate]
    set count [llength $sinks]
    set cell [lindex $::clock_gate_cells end]
    foreach {candidate bound} [lrange $::clock_gate_cells 0 end-1] {
      if {$count <= $bound} {
        set cell $candidate
        break
      }
    }
    if {[[$gate getMaster] getName] ne $cell} {
      $gate swapMaster [$db findMaster $cell]
    }

    set xs {}
    set ys {}
    foreach sink $sinks {
      set box [[$sink getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set middle [expr {$count / 2}]
    place_near $gate [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    puts "clock gates: [$gate getName] $cell, $count registers"
  }
  if {[llength $gates]} {
    detailed_placement
  }
  return $gates
}

proc sta_pin {iterm} {
  get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

proc mean_arrival {pins scene} {
  set sum 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin $scene] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$sum / [llength $pins]}
}

# each gate's registers against the ungated registers of its clock, mean arrival in ps
proc clock_gate_offsets {gates scene} {
  set gated {}
  set behind {}
  foreach gate $gates {
    set pins [lmap sink [gate_sinks $gate] {sta_pin $sink}]
    dict set behind [$gate getName] $pins
    foreach pin $pins {
      dict set gated [get_full_name $pin] 1
    }
  }
  set free {}
  foreach pin [register_clock_pins] {
    if {![dict exists $gated [get_full_name $pin]]} {
      foreach clock [get_property $pin clocks] {
        dict lappend free [get_name $clock] $pin
      }
    }
  }
  set offsets {}
  foreach gate $gates {
    set name [$gate getName]
    set clock [get_name [lindex [get_property [sta_pin [$gate findITerm CLK]] clocks] 0]]
    if {![dict exists $free $clock]} {
      continue
    }
    set reference [mean_arrival [dict get $free $clock] $scene]
    set mean [mean_arrival [dict get $behind $name] $scene]
    dict set offsets $name [list $clock [llength [dict get $behind $name]] $reference $mean \
      [expr {$mean - $reference}]]
  }
  return $offsets
}

# the net one tree cell above a gate's clock pin, or NULL at the tree's root
proc parent_clock_net {gate} {
  set net [[$gate findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![is_tree_buffer $driver] || [string match *clock_delay* [$driver getName]]} {
        return "NULL"
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return "NULL"
}

# a tree buffer whose net lost its last load goes, with that net
proc remove_idle_buffer {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver ne ""} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# A group clocked early gets a delay cell in front of its gate, and a late one moves its gate
# one tree cell up, each round at SS, until every group lies within clock_gate_tolerance of
# the ungated registers. A move is kept only where it brings the group nearer, as one delay
# cell can overshoot a small offset.
proc balance_clock_gates {gates} {
  set settled {}
  for {set round 0} {$round < 4} {incr round} {
    set delays {}
    set moved 0
    set before [clock_gate_offsets $gates slow]
    dict for {name entry} $before {
      set offset [lindex $entry 4]
      if {[dict exists $settled $name] || abs($offset) <= $::clock_gate_tolerance} {
        continue
      }
      set gate [[ord::get_db_block] findInst $name]
      set clock_pin [$gate findITerm CLK]
      if {$offset < 0} {
        set delay [insert_buffer -buffer_cell $::clock_delay_cell -load_pins [list [sta_pin $clock_pin]] \
          -buffer_name ${name}_clock_delay_$round -net_name ${name}_clock_delay_$round]
        dict set delays $name [[ord::get_db_block] findInst [get_full_name $delay]]
        incr moved
        continue
      }
      set parent [parent_clock_net $gate]
      if {$parent eq "NULL"} {
        dict set settled $name 1
        continue
      }
      set here [lindex [clock_arrival [sta_pin $clock_pin] slow] 1]
      set above $here
      foreach iterm [$parent getITerms] {
        if {[$iterm isInputSignal]} {
          set above [lindex [clock_arrival [sta_pin $iterm] slow] 1]
          break
        }
      }
      if {abs($offset - ($here - $above)) >= abs($offset)} {
        dict set settled $name 1
        continue
      }
      set old [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $parent
      remove_idle_buffer $old
      incr moved
    }
    if {!$moved} {
      break
    }
    detailed_placement
    estimate_parasitics -placement

    # delay cells that took their group further off come out again
    set after [clock_gate_offsets $gates slow]
    set undone 0
    dict for {name delay} $delays {
      if {abs([lindex [dict get $after $name] 4]) < abs([lindex [dict get $before $name] 4])} {
        continue
      }
      set clock_pin [[[ord::get_db_block] findInst $name] findITerm CLK]
      set output [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [[$delay findITerm A] getNet]
      remove_idle_buffer $output
      dict set settled $name 1
      incr undone
    }
    if {$undone} {
      detailed_placement
      estimate_parasitics -placement
    }
    puts "clock gates: round [expr {$round + 1}], $moved gates moved, $undone delay cells taken back"
  }
}

proc report_clock_gates {gates file} {
  set channel [open $file w]
  puts $channel [format "%-52s %-20s %-10s %-6s %9s %9s %9s %9s" gate cell clock corner registers \
    ungated gated offset]
  foreach scene $::corners {
    dict for {name entry} [clock_gate_offsets $gates $scene] {
      lassign $entry clock count reference mean offset
      set cell [[[[ord::get_db_block] findInst $name] getMaster] getName]
      puts $channel [format "%-52s %-20s %-10s %-6s %9d %9.1f %9.1f %9.1f" $name $cell $clock $scene \
        $count $reference $mean $offset]
    }
  }
  close $channel
}
