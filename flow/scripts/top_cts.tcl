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

# The scan stage's incremental placement can take the buffer off an input port, and sign-off
# wants one at every port, so a port that drives other cells directly gets one back, named as
# the placement's port buffers are.
set index 0
foreach port [all_inputs -no_clocks] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name input -net_name input
      incr index
      break
    }
  }
}
if {$index > 0} {
  detailed_placement
}
puts "cts: $index input ports buffered again"

# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# One tree for each clock, with each clock gate at its group. The partitions' clock pins are
# sinks whose views carry their own insertion delay, so the tree clocks them early by about
# that much.
set gates [size_and_place_clock_gates]

# The hand-off constraints walk the tree from each register up to the port by rising edges,
# and stopped on an inverter that the tree builder took on the gated top.
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_cell -no_inverters
set_propagated_clock [all_clocks]
estimate_parasitics -placement
balance_clock_gates $gates

# Estimated wires put the top's deep clock branches later against the partitions' clock pins
# than the routed tree does, and hold repair then padded bus paths out of the partitions that
# meet hold once routed. The tree is judged and repaired on the clock nets of a trial route,
# which is taken back, with the placement estimate for the other nets.
set clock_spef $::env(BUILD_DIR)/cts_clock.spef
proc estimate_routed {} {
  global clock_spef corners signal_layers top_routing_layer
  set clock_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets [$net getName]
    }
  }
  begin_trial
  global_route
  detailed_route -no_timing -verbose 0 -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef -nets $clock_nets $clock_spef
  end_trial -undo
  estimate_parasitics -placement
  foreach scene $corners {
    read_spef -corner $scene $clock_spef
  }
}
estimate_routed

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
  estimate_routed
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
    estimate_routed
  }
  puts [format "cts: %s, %d delay cells, offset %.1f ps at SS" $name $count \
    [lindex [dict get [block_offsets slow] $name] 2]]
}

# gated groups whose data come from a partition, against that partition's registers
proc data_source_block {gate} {
  set counts {}
  set sinks [gate_sinks $gate]
  foreach sink $sinks {
    set data [[$sink getInst] findITerm D]
    if {$data eq "NULL"} {
      continue
    }
    set net [$data getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      if {[$driver isBlock]} {
        dict incr counts [$driver getName]
        break
      }
      if {![is_tree_buffer $driver]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  dict for {name count} $counts {
    if {2 * $count > [llength $sinks]} {
      return [[ord::get_db_block] findInst $name]
    }
  }
  return ""
}

proc block_register_arrival {inst scene} {
  lassign [clock_arrival [get_pins "[$inst getName]/clk_core"] $scene] early late
  expr {($early + $late) / 2.0 + [dict get $::block_clock_latency [[$inst getMaster] getName] $scene]}
}

# a gate's registers against its partition's at each corner, mean arrival in ps
proc fed_gate_offsets {gate block} {
  set pins [lmap sink [gate_sinks $gate] {sta_pin $sink}]
  set offsets {}
  foreach scene {slow fast} {
    lappend offsets [expr {[mean_arrival $pins $scene] - [block_register_arrival $block $scene]}]
  }
  return $offsets
}

proc report_fed_gates {fed file} {
  set channel [open $file w]
  puts $channel [format "%-64s %-10s %-6s %9s %9s %9s" gate partition corner registers partition offset]
  dict for {name block} $fed {
    set gate [[ord::get_db_block] findInst $name]
    set count [llength [gate_sinks $gate]]
    foreach scene {slow fast} offset [fed_gate_offsets $gate $block] {
      puts $channel [format "%-64s %-10s %-6s %9d %9.1f %9.1f" $name [$block getName] $scene $count \
        [block_register_arrival $block $scene] $offset]
    }
  }
  close $channel
  puts [exec cat $file]
}

set fed {}
foreach gate $gates {
  set block [data_source_block $gate]
  if {$block ne ""} {
    dict set fed [$gate getName] $block
  }
}
report_fed_gates $fed $reports/cts_fed_gates.txt

# scan chains along the finished trees, ahead of hold repair
source flow/scripts/scan_reorder.tcl

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
release_scan_enable
estimate_routed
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
foreach scene $corners {
  read_spef -corner $scene $clock_spef
}
source flow/scripts/cts_key_inputs.tcl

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
set reference_trim_stage cts
source flow/scripts/reference_trim.tcl
detailed_placement
check_placement
source flow/scripts/cts_reference_gap.tcl

write_stage cts
