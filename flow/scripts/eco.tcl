source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
set reports $::env(BUILD_DIR)/reports

# places of the routed cells, to count what legalization moves
set start_places {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start_places [$inst getName] [$inst getLocation]
  }
}

remove_fillers
global_route -start_incremental

# netlist edits
set touched {}
set added {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  set kind [lindex $line 0]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $line 1]
    }
    cell {
      lassign $line kind name master x y
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    remove {
      set inst [$block findInst [lindex $line 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
    }
    connect {
      lassign $line kind name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
      }
      $iterm connect [$block findNet $net_name]
      dict set touched $net_name 1
    }
    default {
      error "eco: unknown edit $line"
    }
  }
}
close $edits
global_connect

# The new cells come at the smallest size, and some drive a whole byte of muxes, so they are
# sized for their loads here. Routed cells are held as they are, and no buffer is added.
set routed_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend routed_cells [$inst getName]
  }
}
estimate_parasitics -placement
set_dont_touch [get_cells $routed_cells]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal
unset_dont_touch [get_cells $routed_cells]

# New cells are legalized into the whitespace beside their logic while every routed cell is
# LOCKED, so that nothing that was routed moves.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
    incr moved
    puts "eco: moved $name"
  }
}
set count [expr {[llength $added] + $moved}]
puts "eco: cells added [llength $added], moved $moved"
if {$count > $::env(ECO_MAX_CELLS)} {
  error "eco: $count cells added or moved, more than $::env(ECO_MAX_CELLS)"
}

# new routes only for the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer
check_antennas -report_file $reports/eco_antennas.rpt

filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/eco_drc_final.rpt

write_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/final.v
set summary [open $reports/eco_cells.txt w]
puts $summary "added [llength $added]"
puts $summary "moved $moved"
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
