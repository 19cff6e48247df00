# Macro clock pins leave the register tree before it is built and come back on a branch of
# their own from the clock port, so that each macro is clocked ahead of the flops around it.
# A macro behind a clock gate takes its gate along.

proc is_macro_clock_pin {iterm} {
  set inst [$iterm getInst]
  if {![$inst isBlock] || ![$iterm isInputSignal]} {
    return 0
  }
  set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
  expr {[llength $pin] == 1 && [get_property $pin is_clock]}
}

# the clock pins that the branch drives, with the port behind each; a clock gate that drives
# only macro clock pins takes gate_cell, as its smallest size gives the 25 fF pin 150 ps of
# slew at TT
proc detach_macro_clocks {gate_cell} {
  set block [ord::get_db_block]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![is_macro_clock_pin $iterm]} {
        continue
      }
      set net [$iterm getNet]
      set sink $iterm
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate_only_macros 1
          foreach load [$net getITerms] {
            if {$load ne $driver && ![[$load getInst] isBlock]} {
              set gate_only_macros 0
            }
          }
          if {$gate_only_macros} {
            set gate [$driver getInst]
            if {[[$gate getMaster] getName] ne $gate_cell} {
              $gate swapMaster [[ord::get_db] findMaster $gate_cell]
            }
            set sink [$gate findITerm CLK]
          }
        }
      }
      if {[lsearch -exact [lmap entry $sinks {lindex $entry 0}] $sink] >= 0} {
        continue
      }
      set port ""
      set sink_net [$sink getNet]
      foreach bterm [$sink_net getBTerms] {
        set port $bterm
      }
      if {$port eq ""} {
        error "macro clock: [[$sink getInst] getName]/[[$sink getMTerm] getName] is not on a clock port"
      }
      lappend sinks [list $sink $port]
      $sink disconnect
    }
  }
  puts "macro clock: [llength $sinks] clock pins off the register tree"
  return $sinks
}

proc place_near {inst x y} {
  set master [$inst getMaster]
  set row_height [$master getHeight]
  set y [expr {$y - $y % $row_height}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# a root buffer beside each clock port, whose net takes that port's macro clock pins; the
# tree builder then makes a tree of its own on it
proc attach_macro_clocks {sinks root_cell} {
  set block [ord::get_db_block]
  set nets {}
  foreach port [lsort -unique [lmap entry $sinks {lindex $entry 1}]] {
    set name [$port getName]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_cell] "${name}_macro_root"]
    [$root findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block "${name}_macro"]
    $net setSigType CLOCK
    [$root findITerm Y] connect $net
    set box [[lindex [$port getBPins] 0] getBBox]
    place_near $root [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {max([$box yMin], [[$block getCoreArea] yMin])}]
    foreach entry $sinks {
      if {[lindex $entry 1] eq $port} {
        [lindex $entry 0] connect $net
      }
    }
    lappend nets [$net getName]
  }
  return $nets
}

# the buffers of a tree below a net, and the cell that drives it
proc tree_cells {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend cells $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      foreach cell [tree_cells [$out getName]] {
        if {$cell ne $inst} {
          lappend cells $cell
        }
      }
      lappend cells $inst
    }
  }
  lsort -unique $cells
}

# early and late arrival of the rising clock edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "macro clock: no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] ||
        [get_property $cell is_clock_gate]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean_register_latency {pins scene} {
  set sum 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin $scene] early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$sum / [llength $pins]}
}

# advance of each macro clock pin against the mean register latency, at each corner; behind
# a clock gate it is the macro's own pin that counts
proc macro_clock_pins {sink} {
  set inst [$sink getInst]
  if {[$inst isBlock]} {
    return [list $sink]
  }
  set pins {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$load getInst] isBlock]} {
      lappend pins $load
    }
  }
  return $pins
}

proc macro_clock_advances {sinks scenes} {
  set registers [register_clock_pins]
  set result {}
  foreach scene $scenes {
    set mean [mean_register_latency $registers $scene]
    foreach entry $sinks {
      foreach iterm [macro_clock_pins [lindex $entry 0]] {
        set inst [$iterm getInst]
        set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"]
        lassign [clock_arrival $pin $scene] early late
        dict set result [get_full_name $pin] $scene [list $mean $early $late [expr {$mean - $late}]]
      }
    }
  }
  return $result
}

proc report_macro_clocks {advances file} {
  set channel [open $file w]
  puts $channel [format "%-40s %-6s %9s %9s %9s %9s" pin corner registers early late advance]
  dict for {pin scenes} $advances {
    dict for {scene values} $scenes {
      puts $channel [format "%-40s %-6s %9.1f %9.1f %9.1f %9.1f" $pin $scene {*}$values]
    }
  }
  close $channel
}

proc least_advance {advances scene} {
  set least ""
  dict for {pin scenes} $advances {
    set advance [lindex [dict get $scenes $scene] 3]
    if {$least eq "" || $advance < $least} {
      set least $advance
    }
  }
  return $least
}

# paths into and out of the macros: setup at SS, hold at FF
proc report_macro_paths {file} {
  set inputs {}
  set outputs {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_memory] && ![get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } elseif {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      }
    }
  }
  if {[llength $inputs] == 0} {
    return
  }
  report_checks -path_delay max -scenes slow -to $inputs -group_path_count 6 -format end > $file
  report_checks -path_delay max -scenes slow -to $inputs -fields {slew cap} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -to $inputs -group_path_count 6 -format end >> $file
  report_checks -path_delay min -scenes fast -to $inputs -fields {slew cap} -digits 1 >> $file
  report_checks -path_delay max -scenes slow -from $outputs -group_path_count 6 -format end >> $file
}
