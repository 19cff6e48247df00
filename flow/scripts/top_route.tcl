source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl
source flow/scripts/key_inputs.tcl

read_db $::env(BUILD_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer M5
set reports $::env(BUILD_DIR)/reports

# global route, then repair on its wires
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# The global routes price the top's deep clock branches later against the partitions' clock
# pins than the routed tree does, so repair takes the clock nets of a trial detailed route, which
# is taken back, and the global routes for the other nets. The key nets take their trial wires
# too: on global routes a key net came out 5 to 13 ps slower at FF than routed, which hid hold
# misses behind setup that the key link does not have. Once repair has changed a key net, the
# trial is run again, so that no key net is timed on wires of another netlist.
set clock_spef $::env(BUILD_DIR)/groute_clock.spef
set key_spef $::env(BUILD_DIR)/groute_key.spef
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}

proc key_net_pins {} {
  set pins {}
  foreach port [key_input_ports] {
    set name [get_full_name $port]
    set nets [list $name]
    foreach inst [lindex [key_buffers $name] 0] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    foreach net $nets {
      set terms {}
      foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      dict set pins $net [lsort $terms]
    }
  }
  return $pins
}

proc trial_route {} {
  global signal_layers top_routing_layer clock_nets clock_spef key_spef key_trial_pins
  set key_trial_pins [key_net_pins]
  begin_trial
  detailed_route -no_timing -verbose 0 -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef -nets $clock_nets $clock_spef
  write_spef -nets [dict keys $key_trial_pins] $key_spef
  end_trial -undo
}
trial_route

proc estimate_routed {} {
  if {[key_net_pins] ne $::key_trial_pins} {
    trial_route
  }
  estimate_parasitics -global_routing
  foreach scene $::corners {
    read_spef -corner $scene $::clock_spef
    read_spef -corner $scene $::key_spef
  }
}
estimate_routed
report_corners $reports/groute_before_repair.txt

global_route -start_incremental
repair_every_net
repair_timing -setup -setup_margin $setup_margin

# Detailed routing moves the key inputs' hold either way, and the trim after it can add little,
# as their setup is close. Their repair therefore aims at key_hold_margin, by a min input delay
# lowered by the difference for this repair alone, and the trim takes the surplus off. As at the
# tree stage, no slack is kept in hand at ends that meet the margin. The repair's new key nets
# are timed on a new trial route and repaired again, up to three rounds.
set key_inputs [get_ports {key0_valid key0_data[*] key1_valid key1_data[*]}]
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
  }
  set_input_delay {*}[at_mean_arrival clk_core] -min [expr {$hold_margin - $key_hold_margin}] $key_inputs
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  read_constraints
  release_scan_enable
  detailed_placement
  global_route -end_incremental
  set changed [expr {[key_net_pins] ne $key_trial_pins}]
  estimate_routed
  if {!$changed} {
    break
  }
}

# the key nets' padding to SLVT where the key margin allows, then the hold buffers that the
# global routes leave in surplus (see key_inputs.tcl)
swap_key_buffers $key_hold_margin
global_route -start_incremental
remove_key_surplus $key_hold_margin 2
detailed_placement
global_route -end_incremental
estimate_routed
report_corners $reports/groute_timing.txt
report_macro_paths $reports/groute_macro_paths.txt
write_stage groute

# The trim after detailed routing takes back only the key nets' hold padding above the margin,
# so a key input short of setup here comes out short at sign-off, and the stage stops.
set reference [key_reference_pin]
set paths [key_input_paths]
report_key_inputs groute $reference $paths $reports/groute_key_inputs.txt
check_key_setup groute $paths $key_setup_floor_groute key_setup_floor_groute

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer

# ASAP7's technology LEF has no antenna rules, so this finds nothing there
check_antennas -report_file $reports/route_antennas.rpt

# filler cells, then a last look at the wires and rules
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $reports/route_drc_final.rpt

write_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/final.v

# timing on extracted wires; the database is written first, as extraction drops the
# router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef
report_corners $reports/route_timing.txt
report_macro_paths $reports/route_macro_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/route_paths_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap} -digits 1 \
  > $reports/route_paths_hold.txt
report_design_area > $reports/route_area.txt
report_design_area

# A wire that ends on a pin at the die's edge can be left under the minimum area. A further
# pass of the router goes on from the wires it has and mends it, and the final files are
# written again.
set markers [regexp -all {violation type} [read [open $reports/route_drc_final.rpt]]]
if {$markers > 0} {
  puts "route: $markers markers left, one more pass of the router"
  detailed_route -output_drc $reports/route_drc_final.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer
  write_stage final
  write_verilog -remove_cells {TAPCELL* FILLER*} $::env(BUILD_DIR)/final.v
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/final.spef
}

# one reading of the parasitics for each corner
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD_DIR)/final.spef
}
report_corners $reports/route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.txt

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take
# the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# static drop from the feed points at SS, with the libraries' default activity; sign-off
# judges it at TT from the workload
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -vsrc $::env(BUILD_DIR)/power/$net.vsrc \
    -voltage_file $::env(BUILD_DIR)/power/$net.voltage.csv
}

