source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
set reports $::env(BUILD_DIR)/reports

# every cell as it starts, fill and taps too
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
    [$inst getOrient]]
}

global_route -start_incremental

# netlist edits: nets, and pins of the spares and of the held gates
# The spares are dont_touch in the base, which also bars new connections, so the mark is
# lifted for the edits and set again after them.
set touched {}
set marked {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set kind [lindex $line 0]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    connect {
      lassign $line kind name pin net_name
      set inst [$block findInst $name]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend marked $inst
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [$block findNet $net_name]
      dict set touched $net_name 1
    }
    disconnect {
      lassign $line kind name pin
      set inst [$block findInst $name]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend marked $inst
      }
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
    }
    default {
      error "eco: unknown edit $line"
    }
  }
}
close $edits
foreach inst $marked {
  $inst setDoNotTouch 1
}

# new routes only for the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_routing_layer
check_antennas -report_file $reports/eco_antennas.rpt
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt
if {[file size $reports/eco_drc_final.rpt] > 0} {
  error "eco: the router left violations, see $reports/eco_drc_final.rpt"
}

# a metal-only change: the cells, their masters, places and orientations are the start's
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    puts "eco: added $name"
    incr changed
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]} {
    puts "eco: changed $name"
    incr changed
  }
}
set count [llength [$block getInsts]]
if {$changed > 0 || $count != [dict size $start_cells]} {
  error "eco: $changed cells added or changed, $count cells against [dict size $start_cells]"
}
puts "eco: cells $count as at the start, nets rerouted [dict size $touched]"

write_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/final.v
set summary [open $reports/eco_cells.txt w]
puts $summary "added 0"
puts $summary "moved 0"
puts $summary "nets rerouted [dict size $touched]"
close $summary

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef
report_corners $reports/eco_timing.txt
report_macro_paths $reports/eco_macro_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/eco_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/eco_paths_hold.txt
report_design_area > $reports/eco_area.txt

# worst setup at SS and hold at FF through the spares of each changed level
proc worst_slack_through {pins delay scene} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -scenes $scene -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no $delay path through $pins"
  }
  return $worst
}

set through {}
set pins [open $::env(ECO_SPARE_PINS)]
while {[gets $pins line] >= 0} {
  lassign $line level inst pin
  dict lappend through $level $inst/$pin
}
close $pins
set summary [open $reports/eco_level_slack.txt w]
puts $summary [format "%-22s %6s %12s %12s" feeds spares setup_ss_ps hold_ff_ps]
set paths $reports/eco_level_paths.txt
close [open $paths w]
dict for {level names} $through {
  set setup [worst_slack_through [get_pins $names] max slow]
  set hold [worst_slack_through [get_pins $names] min fast]
  puts $summary [format "%-22s %6d %12.1f %12.1f" $level [llength $names] $setup $hold]
  report_checks -path_delay max -scenes slow -through [get_pins $names] -fields {slew cap} \
    -digits 1 >> $paths
  report_checks -path_delay min -scenes fast -through [get_pins $names] -fields {slew cap} \
    -digits 1 >> $paths
}
close $summary
puts [exec cat $reports/eco_level_slack.txt]
