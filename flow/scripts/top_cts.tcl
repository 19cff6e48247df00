source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl
source flow/scripts/clock_gates.tcl

read_db $::env(BUILD_DIR)/scan.odb

# each partition's register latency behind its clock pin, from its routed tree
set block_clock_latency {}
set channel [open $::env(BLOCK_LATENCY)]
foreach line [split [string trim [read $channel]] "\n"] {
  if {[scan $line "%s %s %f %d" block scene latency registers] != 4} {
    error "cts: unreadable line in $::env(BLOCK_LATENCY): $line"
  }
  dict set block_clock_latency $block $scene $latency
}
close $channel
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    foreach scene $corners {
      if {![dict exists $block_clock_latency [[$inst getMaster] getName] $scene]} {
        error "cts: no register latency of [[$inst getMaster] getName] at $scene in $::env(BLOCK_LATENCY)"
      }
    }
  }
}
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# One tree for each clock, with each clock gate at its group. The partitions' clock pins are
# sinks whose views carry their own insertion delay, so the tree clocks them early by about
# that much.
set gates [size_and_place_clock_gates]
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_cell
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_gates $gates

# balance of the partitions' flops against the top's core registers
proc core_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] ||
        [get_property $cell is_clock_gate]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc block_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend pins [list $inst [get_pins "[$inst getName]/clk_core"]]
    }
  }
  return $pins
}

# each partition's register latency less the mean of the top's core registers, in ps
proc block_offsets {scene} {
  set mean [mean_register_latency [core_register_pins] $scene]
  set offsets {}
  foreach entry [block_clock_pins] {
    lassign $entry inst pin
    lassign [clock_arrival $pin $scene] early late
    set inside [dict get $::block_clock_latency [[$inst getMaster] getName] $scene]
    dict set offsets [$inst getName] [list $mean $late [expr {$late + $inside - $mean}]]
  }
  return $offsets
}

proc report_block_balance {file} {
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %10s %10s %10s" partition corner registers pin offset]
  foreach scene $::corners {
    dict for {name values} [block_offsets $scene] {
      puts $channel [format "%-10s %-6s %10.1f %10.1f %10.1f" $name $scene {*}$values]
    }
  }
  close $channel
  puts [exec cat $file]
}

set reports $::env(BUILD_DIR)/reports
report_block_balance $reports/cts_balance_tree.txt

# the cell that drives a net, and the net at its clock input
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc driver_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# clock pins on the tree's nets toward the partitions that lead only to the top's registers
proc register_branches {} {
  set trunk_nets {}
  set trunk_cells {}
  foreach entry [block_clock_pins] {
    set net [[[lindex $entry 0] findITerm clk_core] getNet]
    while {$net ne "NULL"} {
      dict set trunk_nets [$net getName] $net
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      dict set trunk_cells [$driver getName] 1
      set net [driver_input_net $driver]
    }
  }
  set branches {}
  dict for {name net} $trunk_nets {
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [$inst isBlock] || [dict exists $trunk_cells [$inst getName]]} {
        continue
      }
      lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {[llength $loads] > 0} {
      lappend branches $loads
    }
  }
  return $branches
}

proc mean_offset {scene} {
  set sum 0.0
  set offsets [block_offsets $scene]
  dict for {name values} $offsets {
    set sum [expr {$sum + [lindex $values 2]}]
  }
  expr {$sum / [dict size $offsets]}
}

# Where the partitions' flops come later than the top's registers, every register branch
# off the partitions' trunk gets a delay cell, one round at a time, until the mean offset
# at SS is within the tolerance.
set rounds 0
while {[mean_offset slow] > $block_balance_tolerance} {
  if {$rounds == 4} {
    error [format "cts: partitions %.1f ps after the registers at SS after 4 rounds" [mean_offset slow]]
  }
  set index 0
  foreach loads [register_branches] {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins $loads \
      -buffer_name register_clock_delay_${rounds}_$index -net_name register_clock_delay_${rounds}_$index
    incr index
  }
  incr rounds
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: round %d, %d register branches delayed, partitions %.1f ps after the registers at SS" \
    $rounds $index [mean_offset slow]]
}

# A partition clocked early gets delay cells in front of its clock pin until its flops are
# within the tolerance of the top's registers at SS.
foreach entry [block_clock_pins] {
  lassign $entry inst pin
  set name [$inst getName]
  for {set count 0} {$count < 12} {incr count} {
    set offset [lindex [dict get [block_offsets slow] $name] 2]
    if {$offset > -$block_balance_tolerance} {
      break
    }
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [list $pin] \
      -buffer_name ${name}_clock_delay_$count -net_name ${name}_clock_delay_$count
    detailed_placement
    estimate_parasitics -placement
  }
  puts [format "cts: %s, %d delay cells, offset %.1f ps at SS" $name $count \
    [lindex [dict get [block_offsets slow] $name] 2]]
}

# scan chains along the finished trees, ahead of hold repair
source flow/scripts/scan_reorder.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
release_scan_enable
estimate_parasitics -placement
report_block_balance $reports/cts_balance.txt
report_corners $reports/cts_before_repair.txt

# Timing repair at SS and FF. Hold repair keeps no slack in hand at ends that already meet the
# margin, as that padded most of the bus flops and shift paths at the top a second time.
repair_every_net
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement
estimate_parasitics -placement

report_corners $reports/cts_timing.txt
report_block_balance $reports/cts_balance_repaired.txt
report_clock_gates $gates $reports/cts_clock_gates.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/cts_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/cts_paths_hold.txt
report_cts -out_file $reports/cts_tree.txt
report_design_area > $reports/cts_area.txt
report_design_area

write_stage cts
