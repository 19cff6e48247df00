# The shift constraints hold scan_en at 1. A plain timing session may pass no rising clock edge
# through a clock gate whose test enable is held at 1, so the registers behind the gates would
# go untimed in shift mode, where sign-off times them. Once the constraints are read, the case
# analysis moves from the port to the pins that scan_en reaches (the scan flops' SE pins, and a
# partition's scan_en pin at the top), and the gates' SE pins take no arcs, as a held enable
# has none. The pins and gates are kept in scan_shift_held and scan_shift_open, from which the
# hand-off shift SDC writes the same case for a session without this file.
set scan_shift_held {}
set scan_shift_open {}
proc hold_scan_flops_only {} {
  set port [get_ports -quiet scan_en]
  if {$port eq ""} {
    return 0
  }
  with_output_to_variable constant { report_constant $port }
  if {![regexp {case=1} $constant]} {
    return 0
  }
  unset_case_analysis $port

  # The fanout search stops at a partition's boundary in a flat session, so the SE pins of every
  # register and gate are taken too. A pin that still holds a value is tied, not on scan_en.
  set pins [get_fanout -from $port -endpoints_only -trace_arcs all]
  foreach cell [concat [all_registers -cells] [get_cells -quiet -hierarchical -filter "is_clock_gate == 1"]] {
    lappend pins {*}[get_pins -quiet [get_full_name $cell]/SE]
  }
  set held [dict create]
  set gates [dict create]
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[get_ports -quiet $name] ne "" || [sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      dict set gates $name $cell
    } else {
      dict set held $name $pin
    }
  }
  if {![dict size $held]} {
    error "shift mode: scan_en is held, and it reaches no scan flop"
  }
  set_case_analysis 1 [dict values $held]
  set ::scan_shift_held [dict keys $held]
  set ::scan_shift_open {}
  dict for {name cell} $gates {
    set_disable_timing -from CLK -to SE $cell
    lappend ::scan_shift_open [get_full_name $cell]
  }
  puts "shift mode: scan_en held at [dict size $held] pins, [dict size $gates] clock gates left open"
  return [dict size $held]
}

# Register and memory clock pins that no rising clock edge reaches. A gate held open by its
# test enable still passes the falling edge, so a pin's clocks alone do not tell.
proc unclocked_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival]
        || abs($arrival) > 1e9} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
