source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set corner $::env(CORNER)

# arrival of the clock's rising edge at a pin, midway between early and late; behind an odd
# count of inverters that edge is a fall at the pin
proc sink_arrival {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
      error "clock tree: no $edge arrival at [get_full_name $pin]"
    }
  }
  expr {($early + $late) / 2.0}
}

proc net_wire {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "clock tree: no net $name in the database"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock tree: clock net $name has no routed wire"
  }
  $wire getLength
}

# Walk from a driver pin or port down the clock network. Buffers, inverters and clock gates
# are the tree's cells; any other load is a sink, taken with the gate above it.
proc walk {driver levels inverted gate} {
  global cells gates sinks wire nets
  set net [get_nets -of_objects $driver]
  if {$net eq ""} {
    return
  }
  set name [get_full_name $net]
  if {[dict exists $nets $name]} {
    return
  }
  dict set nets $name 1
  set wire [expr {$wire + [net_wire $name]}]
  foreach load [sta::net_load_pins $net] {
    set cell [get_cells -quiet -of_objects $load]
    if {$cell eq ""} {
      continue
    }
    set master [get_property $cell ref_name]
    set inverter [get_property $cell is_inverter]
    if {[get_property $cell is_buffer] || $inverter} {
      dict incr cells $master
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        walk $output [expr {$levels + 1}] [expr {$inverted ^ $inverter}] $gate
      }
    } elseif {[get_property $cell is_clock_gate] && [get_property $load is_clock]} {
      dict incr cells $master
      set name [get_full_name $cell]
      dict set gates $name [list $master [expr {$levels + 1}]]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        walk $output [expr {$levels + 1}] $inverted $name
      }
    } else {
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      set kind [expr {$inst ne "NULL" && [[$inst getMaster] isBlock] ? "macro" : "register"}]
      lappend sinks [list [get_full_name $load] $kind $gate $levels [sink_arrival $load $inverted]]
    }
  }
}

proc summary {arrivals} {
  set count [llength $arrivals]
  if {!$count} {
    return [list 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  list $count [format %.1f [expr {$high - $low}]] [format %.1f $low] [format %.1f $mean] [format %.1f $high]
}

set lines [list "Clock tree of $::env(LEVEL) at $corner" ""]
lappend lines "  layout       $::env(BUILD_DIR)/final.odb, $::env(BUILD_DIR)/final.spef"
lappend lines "  constraints  $::env(SDC)"
lappend lines "  made by      make $::env(LEVEL).clock-tree"
lappend lines "" "This is a report, not a check. Arrivals are those of the clock's rising edge at each\
  sink, midway between early and late, in ps. Skew is the latest less the earliest arrival of\
  a group, and levels count the buffers, inverters and gates from the port to a sink." ""

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set cells [dict create]
  set gates [dict create]
  set sinks {}
  set nets [dict create]
  set wire 0
  foreach source [get_property [get_clocks $clock] sources] {
    walk $source 0 0 ""
  }
  if {![llength $sinks]} {
    error "clock tree: $clock reaches no sink"
  }

  lappend lines "clock $clock" [string repeat - [expr {[string length $clock] + 6}]]
  lappend lines [format "  %-32s %8s" cell count]
  set buffers 0
  dict for {master count} [lsort -stride 2 $cells] {
    lappend lines [format "  %-32s %8d" $master $count]
    if {![string match ICG* $master]} {
      incr buffers $count
    }
  }
  lappend lines [format "  %-32s %8d" "buffers and inverters" $buffers]
  lappend lines [format "  %-32s %8d" "clock gates" [dict size $gates]]
  lappend lines [format "  %-32s %8d" "levels, most" [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 3}]]]
  lappend lines [format "  %-32s %8d" "clock nets" [dict size $nets]]
  lappend lines [format "  %-32s %8.1f" "clock wire (um)" [expr {double($wire) / $units}]] ""

  set groups [dict create ungated {} gated {} registers {} macros {}]
  foreach sink $sinks {
    lassign $sink pin kind gate levels arrival
    if {$kind eq "macro"} {
      dict lappend groups macros $arrival
      continue
    }
    dict lappend groups registers $arrival
    dict lappend groups [expr {$gate eq "" ? "ungated" : "gated"}] $arrival
  }
  lappend lines [format "  %-24s %8s %9s %9s %9s %9s" sinks count skew min mean max]
  foreach group {ungated gated registers macros} {
    lappend lines [format "  %-24s %8s %9s %9s %9s %9s" $group {*}[summary [dict get $groups $group]]]
  }
  lappend lines ""

  if {[dict size $gates]} {
    lappend lines [format "  %-52s %-20s %6s %7s %8s %9s %9s" gate cell level sinks skew mean "vs_free"]
    lassign [summary [dict get $groups ungated]] count skew low free_mean
    dict for {name entry} $gates {
      lassign $entry master level
      set arrivals [lmap sink $sinks {
        if {[lindex $sink 2] ne $name} continue
        lindex $sink 4
      }]
      lassign [summary $arrivals] count skew low mean
      set offset [expr {$count && $free_mean ne "-" ? [format %.1f [expr {$mean - $free_mean}]] : "-"}]
      lappend lines [format "  %-52s %-20s %6d %7d %8s %9s %9s" $name $master $level $count $skew $mean $offset]
    }
    lappend lines ""
  }

  set macro_lines {}
  foreach sink [lsort -index 0 $sinks] {
    lassign $sink pin kind gate levels arrival
    if {$kind eq "macro"} {
      lappend macro_lines [format "  %-52s %6d %9.1f" $pin $levels $arrival]
    }
  }
  if {[llength $macro_lines]} {
    lappend lines [format "  %-52s %6s %9s" "macro clock pin" level arrival] {*}$macro_lines ""
  }
}

set channel [open $::env(REPORT).tmp w]
puts $channel [join $lines "\n"]
close $channel
file rename -force $::env(REPORT).tmp $::env(REPORT)
puts [join $lines "\n"]
