# scan chains by location: each clock's flops are cut into vertical strips of equal count,
# and each chain climbs one half of its strip and comes down the other, so that it starts
# and ends at the south edge

set block [ord::get_db_block]
set db [ord::get_db]

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the port or the chain of buffers and gates behind a clock pin
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

proc bus_index {name} {
  if {![regexp {\[(\d+)\]$} $name -> index]} {
    return -1
  }
  return $index
}

# flops to stitch, by clock
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan stitch: no clock port behind [$inst getName]"
  }
  dict lappend flops_by_clock $clock $inst
}

# scan ports whose chains are this level's own: inputs that drive nothing yet, and outputs
# that a constant drives
set free_inputs {}
set free_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[string match {scan_in\[*\]} $name] && [llength [$net getITerms]] == 0} {
    dict set free_inputs [bus_index $name] $bterm
  }
  if {[string match {scan_out\[*\]} $name]} {
    dict set free_outputs [bus_index $name] $bterm
  }
}
set chain_ports {}
foreach index [lsort -integer [dict keys $free_inputs]] {
  if {![dict exists $free_outputs $index]} {
    error "scan stitch: scan_in\[$index\] has no scan_out\[$index\]"
  }
  lappend chain_ports [list [dict get $free_inputs $index] [dict get $free_outputs $index]]
}

# chains per clock: the settings name them where a level has more than one clock
set clocks [lsort [dict keys $flops_by_clock]]
if {[info exists scan_clock_chains]} {
  set chain_counts $scan_clock_chains
} elseif {[llength $clocks] == 1} {
  set chain_counts [list [lindex $clocks 0] [llength $chain_ports]]
} else {
  error "scan stitch: clocks $clocks need scan_clock_chains in the settings"
}
set total 0
foreach {clock count} $chain_counts {
  if {![dict exists $flops_by_clock $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  incr total $count
}
if {$total != [llength $chain_ports]} {
  error "scan stitch: [llength $chain_ports] free scan port pairs for $total chains"
}
if {[lsort [dict keys $chain_counts]] ne $clocks} {
  error "scan stitch: chains are given for [dict keys $chain_counts], flops are on $clocks"
}

# ports in their order along the edge
proc port_position {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {[$box xMin] + [$box yMin]}
}

proc compare_ports {a b} {
  expr {[port_position [lindex $a 0]] - [port_position [lindex $b 0]]}
}

# order along a chain: up the west half of a strip, down the east half
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[inst_center $inst]}]]
  set half [expr {([llength $by_x] + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $up $down] {lindex $entry 0}
}

proc is_synchronizer_input {inst} {
  foreach pattern $::scan_end_exempt {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set chains {}
set port_index 0
foreach {clock count} $chain_counts {
  set flops [dict get $flops_by_clock $clock]
  if {[llength $flops] > $count * $scan_chain_limit} {
    error "scan stitch: [llength $flops] flops on $clock exceed $count chains of $scan_chain_limit"
  }

  # strips from west to east take the ports in their order along the edge
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[inst_center $inst]}]]
  set ports [lrange $chain_ports $port_index [expr {$port_index + $count - 1}]]
  set ports [lsort -command compare_ports $ports]
  set flop_count [llength $by_x]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $flop_count / $count}]
    set last [expr {($strip + 1) * $flop_count / $count - 1}]
    set order [strip_order [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]

    # no chain ends on a synchronizer's first stage
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
      if {![is_synchronizer_input [lindex $order $tail]]} {
        break
      }
    }
    if {$tail != [llength $order] - 1} {
      set moved [lindex $order $tail]
      set order [concat [lreplace $order $tail $tail] [list $moved]]
    }
    lappend chains [list $clock [lindex $ports $strip] $order]
  }
  incr port_index $count
}

# stitching
foreach chain $chains {
  lassign $chain clock ports order
  lassign $ports scan_input scan_output
  set previous [$scan_input getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
  }

  # the scan output's driver was a buffer or a tie cell of the constant
  set out_net [$scan_output getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] \
      "[$scan_output getName]_buffer"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set tie_net "NULL"
  }

  # ties left without loads go
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}
global_connect

# the chains, for the scan checks and the shift simulation
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain clock ports order
  lassign $ports scan_input scan_output
  set names [join [lmap inst $order {$inst getName}] " "]
  puts $report "[$scan_input getName] [$scan_output getName] $clock [llength $order] $names"
  puts "scan stitch: [$scan_input getName] to [$scan_output getName] on $clock, [llength $order] flops"
}
close $report
