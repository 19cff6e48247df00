# key inputs: surplus hold padding back to the margin on the routed wires
# Hold repair pads the key nets in whole buffers, so a key net keeps up to 14 ps more hold at FF
# than the margin, and each surplus buffer costs about twice that of setup at SS. Each buffer
# between a key port and the registers it feeds is tried in SLVT, which has the same footprint
# and pins and so changes no wire, and kept there only while every register that it feeds
# meets the hold margin.
source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl
source flow/scripts/changed_nets.tcl
read_db $::env(BUILD_DIR)/final.odb
set reports $::env(BUILD_DIR)/reports

# The port budgets count from the register nearest the mean arrival, which is chosen again here
# on the extracted wires, as sign-off chooses it.
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD_DIR)/final.spef
}
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]

proc key_buffers {net_name} {
  set buffers {}
  set ends {}
  set nets [list $net_name]
  while {[llength $nets] > 0} {
    set nets [lassign $nets name]
    set net [$::block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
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

proc worst_slacks {ends} {
  set hold 1e30
  set setup 1e30
  foreach name $ends {
    set pin [get_pins $name]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
  }
  return [list $setup $hold]
}

# Surplus whole buffers first: the clock-tree stage pads on estimated wires, and a key net can
# end with two buffers more than the routed wires need. A buffer goes where the hold slack of
# every register behind it stays the guard above the margin without its delay at FF; the nets
# that lose a buffer are routed again.
set removal_guard 3
set removed {}
set rerouted {}
global_route -start_incremental
foreach port [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}] {
  lassign [key_buffers [get_full_name $port]] buffers ends
  if {[llength $ends] == 0} {
    error "key hold trim: [get_full_name $port] reaches no register"
  }
  lassign [worst_slacks $ends] setup hold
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
    if {$hold - $delay < $hold_margin + $removal_guard} {
      continue
    }
    set out_net [[[$inst findITerm Y] getNet] getName]
    set in_net [[[$inst findITerm A] getNet] getName]
    remove_buffers $name
    lappend removed $name
    lappend rerouted $in_net $out_net
    set hold [expr {$hold - $delay}]
  }
}
foreach name [lsort -unique $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "key hold trim: [llength $removed] surplus hold buffers removed"

# the nets that lost a buffer, routed again and extracted
proc route_again {} {
  global reports signal_layers top_routing_layer filler_cells corners
  detailed_route -output_drc $reports/route_key_trim_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
  filler_placement $filler_cells
  global_connect
  check_placement
  detailed_route -check_only -output_drc $reports/route_key_trim_drc.rpt
  if {[file size $reports/route_key_trim_drc.rpt] > 0} {
    error "key hold trim: the router left violations, see $reports/route_key_trim_drc.rpt"
  }
  write_stage final
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/final.spef
  foreach scene $corners {
    read_spef -corner $scene $::env(BUILD_DIR)/final.spef
  }
}

proc short_key_ports {} {
  set short {}
  foreach port [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}] {
    lassign [key_buffers [get_full_name $port]] buffers ends
    lassign [worst_slacks $ends] setup hold
    if {$hold < $::hold_margin} {
      lappend short "[get_full_name $port] [format %.1f $hold]"
    }
  }
  return $short
}

if {[llength $removed] > 0} {
  route_again
}

# A key net that the new wires leave under the margin gets hold repair again, and must then
# meet it.
set short [short_key_ports]
if {[llength $short] > 0} {
  puts "key hold trim: under the hold margin after the removals: $short"
  set before [cell_places]
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  detailed_placement
  global_route -end_incremental
  lassign [destroy_changed_wires $before] changed nets
  puts "key hold trim: $changed cells added, moved or resized, $nets nets routed again"
  route_again
  set short [short_key_ports]
  if {[llength $short] > 0} {
    error "key hold trim: under the hold margin after repair: $short"
  }
}

set trimmed 0
set kept 0
set report [open $reports/route_key_trim.txt w]
puts $report [format "%-16s %9s %9s %9s %9s %7s" port setup_ps hold_ps setup_ps hold_ps swaps]
foreach port [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}] {
  set name [get_full_name $port]
  lassign [key_buffers $name] buffers ends
  if {[llength $ends] == 0} {
    error "key hold trim: $name reaches no register"
  }
  lassign [worst_slacks $ends] setup_before hold_before
  set swaps 0

  # from the register back towards the port
  foreach inst [lreverse $buffers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> size]} {
      continue
    }
    set faster ${size}_ASAP7_75t_SL
    if {[$db findMaster $faster] eq "NULL"} {
      continue
    }
    lassign [worst_slacks $ends] setup hold
    replace_cell [$inst getName] $faster
    lassign [worst_slacks $ends] setup_after hold_after
    if {$hold_after < $hold_margin || $setup_after <= $setup} {
      replace_cell [$inst getName] $master
      incr kept
    } else {
      incr swaps
      incr trimmed
    }
  }
  lassign [worst_slacks $ends] setup_after hold_after
  puts $report [format "%-16s %9.1f %9.1f %9.1f %9.1f %7d" $name $setup_before $hold_before \
    $setup_after $hold_after $swaps]
}
close $report
puts "key hold trim: $trimmed buffers to SLVT, $kept left as they were"

set reference_trim_stage route
source flow/scripts/reference_trim.tcl

# the swaps keep every wire, so the parasitics stand and only the database and netlist change
write_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/final.v
report_corners $reports/route_timing.txt

# the key inputs' worst paths, which must not move with the placement
report_checks -path_delay max -scenes slow -from [get_ports {key0_* key1_*}] -digits 1 \
  > $reports/route_key_paths.txt
report_checks -path_delay min -scenes fast -from [get_ports {key0_* key1_*}] -digits 1 \
  >> $reports/route_key_paths.txt
