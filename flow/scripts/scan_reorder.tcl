# The stitch orders the chains before the clock tree exists, and a shift path between flops on
# two leaves takes hold buffers for the derated clock paths below the point where the leaves
# part. Each clock's flops are therefore taken again leaf by leaf, in a walk of its tree, and
# cut into chains of the stitched lengths on the same ports. A flop may move to another chain of
# its clock, because the stitch's strips cut through leaves, and chains that kept their strips
# crossed about half again as many leaves.

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_end_exempt {inst} {
  foreach pattern $::scan_end_exempt {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# chains as stitched
set stitched {}
set file [open $reports/scan_chains_stitched.txt]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0} {
    continue
  }
  lassign $words scan_input scan_output clock length
  set flops {}
  foreach name [lrange $words 4 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan reorder: no flop $name on the chain from $scan_input"
    }
    lappend flops $inst
  }
  if {[llength $flops] != $length} {
    error "scan reorder: $scan_input lists [llength $flops] flops, not $length"
  }
  lappend stitched [list $scan_input $scan_output $clock $flops]
}
close $file

# Each chain keeps its ports: the net at the first scan input, and the first buffer of the
# path to the scan output that carries nothing else.
set chain_ends {}
foreach chain $stitched {
  lassign $chain scan_input scan_output clock flops
  set in_net [[[lindex $flops 0] findITerm SI] getNet]
  set driver [driver_pin $in_net]
  if {$driver ne ""} {
    set in_place [inst_center [$driver getInst]]
  } else {
    set box [[lindex [[$block findBTerm $scan_input] getBPins] 0] getBBox]
    set in_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  set tail ""
  set net [[$block findBTerm $scan_output] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_pin $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tail [$driver getInst]
    set net [[$tail findITerm A] getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
  }
  if {$tail eq ""} {
    error "scan reorder: no buffer drives $scan_output"
  }
  dict set chain_ends $scan_input [list $in_net $in_place $tail]
}

# clock tree above each flop, from its leaf up to the clock port, with the flops' summed place
# at every node and at the flops that each node drives itself
set children {}
set sinks {}
set weight {}
proc add_weight {key place} {
  lassign [expr {[dict exists $::weight $key] ? [dict get $::weight $key] : {0 0 0}}] sum_x sum_y count
  dict set ::weight $key [list [expr {$sum_x + [lindex $place 0]}] [expr {$sum_y + [lindex $place 1]}] \
    [incr count]]
}

foreach chain $stitched {
  foreach inst [lindex $chain 3] {
    set net [[$inst findITerm CLK] getNet]
    set node ""
    set place [inst_center $inst]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_pin $net]
      if {$driver eq ""} {
        set parent "port [[lindex [$net getBTerms] 0] getName]"
      } else {
        set parent [[$driver getInst] getName]
      }
      if {$node eq ""} {
        dict lappend sinks $parent $inst
        add_weight "sinks $parent" $place
      } elseif {![dict exists $children $parent] || $node ni [dict get $children $parent]} {
        dict lappend children $parent $node
      }
      add_weight $parent $place
      if {$driver eq ""} {
        break
      }

      set node $parent
      set next "NULL"
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
      if {$next eq "NULL"} {
        error "scan reorder: the clock of [$inst getName] stops at [[$driver getInst] getName]"
      }
      set net $next
    }
  }
}

proc node_center {node} {
  lassign [dict get $::weight $node] sum_x sum_y count
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Flops of one leaf, each time the nearest that is at least scan_reorder_hop away from the last.
# Shift paths between close neighbours came out just under the hold margin, while the wire of
# a longer hop brings them over it.
set leaf_hop [expr {round($scan_reorder_hop * [$block getDbUnitsPerMicron])}]

proc leaf_order {flops place} {
  set order {}
  set left [lmap inst $flops {list $inst [inst_center $inst]}]
  while {[llength $left] > 0} {
    set best -1
    set best_distance 1e18
    set nearest 0
    set nearest_distance 1e18
    set index 0
    foreach entry $left {
      set gap [distance [lindex $entry 1] $place]
      if {$gap >= $::leaf_hop && $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      if {$gap < $nearest_distance} {
        set nearest $index
        set nearest_distance $gap
      }
      incr index
    }
    if {$best < 0} {
      set best $nearest
    }
    lassign [lindex $left $best] inst place
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Depth first from the clock port, so that consecutive leaves part as low in the tree as they
# can. At every node the next branch is the one whose flops lie nearest the last flop taken.
proc tree_order {node place} {
  set order {}
  set branches {}
  if {[dict exists $::children $node]} {
    set branches [lmap child [dict get $::children $node] {list branch $child [node_center $child]}]
  }
  if {[dict exists $::sinks $node]} {
    lappend branches [list leaf [dict get $::sinks $node] [node_center "sinks $node"]]
  }
  while {[llength $branches] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach entry $branches {
      set gap [distance [lindex $entry 2] $place]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    lassign [lindex $branches $best] kind content
    set branches [lreplace $branches $best $best]
    if {$kind eq "leaf"} {
      set part [leaf_order $content $place]
    } else {
      set part [tree_order $content $place]
    }
    set order [concat $order $part]
    set place [inst_center [lindex $part end]]
  }
  return $order
}

# one walk for each clock, cut into the clock's chain lengths
set chains {}
foreach clock [lsort -unique [lmap chain $stitched {lindex $chain 2}]] {
  set clock_chains [lsearch -all -inline -exact -index 2 $stitched $clock]
  set start [lindex [dict get $chain_ends [lindex $clock_chains 0 0]] 1]
  set walk [tree_order "port $clock" $start]
  set flop_count 0
  foreach chain $clock_chains {
    incr flop_count [llength [lindex $chain 3]]
  }
  if {[llength $walk] != $flop_count} {
    error "scan reorder: the tree of $clock reaches [llength $walk] of its $flop_count chain flops"
  }

  set segments {}
  set first 0
  foreach chain $clock_chains {
    set last [expr {$first + [llength [lindex $chain 3]] - 1}]
    lappend segments [lrange $walk $first $last]
    set first [expr {$last + 1}]
  }

  # segments to port pairs of the same length, the shortest wires first
  set pairs {}
  foreach chain $clock_chains {
    lassign [dict get $chain_ends [lindex $chain 0]] in_net in_place tail
    set segment_index 0
    foreach segment $segments {
      if {[llength $segment] == [llength [lindex $chain 3]]} {
        set cost [expr {[distance $in_place [inst_center [lindex $segment 0]]] +
          [distance [inst_center $tail] [inst_center [lindex $segment end]]]}]
        lappend pairs [list $cost [lindex $chain 0] $segment_index]
      }
      incr segment_index
    }
  }
  set taken_ports {}
  set taken_segments {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair cost scan_input segment_index
    if {[dict exists $taken_ports $scan_input] || [dict exists $taken_segments $segment_index]} {
      continue
    }
    dict set taken_ports $scan_input $segment_index
    dict set taken_segments $segment_index 1
  }

  foreach chain $clock_chains {
    lassign $chain scan_input scan_output
    set order [lindex $segments [dict get $taken_ports $scan_input]]

    # no chain ends on a synchronizer's first stage
    for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
      if {![is_end_exempt [lindex $order $tail]]} {
        break
      }
    }
    if {$tail != [llength $order] - 1} {
      set moved [lindex $order $tail]
      set order [concat [lreplace $order $tail $tail] [list $moved]]
    }
    lappend chains [list $scan_input $scan_output $clock $order]
  }
}

# stitching in the new order
set freed {}
foreach chain $stitched {
  foreach inst [lindex $chain 3] {
    set si [$inst findITerm SI]
    dict set freed [[$si getNet] getName] 1
    $si disconnect
  }
}
foreach chain $chains {
  lassign $chain scan_input scan_output clock order
  lassign [dict get $chain_ends $scan_input] previous in_place tail
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan reorder: [$inst getName] drives nothing from QN"
    }
  }
  set input [$tail findITerm A]
  dict set freed [[$input getNet] getName] 1
  $input disconnect
  $input connect $previous
}

# buffers that drove only scan inputs go
set removed 0
while {[dict size $freed] > 0} {
  set names [dict keys $freed]
  set freed {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [driver_pin $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch] ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      dict set freed [$input getName] 1
    }
  }
}

# the chains, for the chain check and the shift simulation
set report [open $reports/scan_chains.txt w]
foreach chain $chains {
  lassign $chain scan_input scan_output clock order
  set names [join [lmap inst $order {$inst getName}] " "]
  puts $report "$scan_input $scan_output $clock [llength $order] $names"
  set leaves 1
  set leaf [[[lindex $order 0] findITerm CLK] getNet]
  foreach inst [lrange $order 1 end] {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne $leaf} {
      incr leaves
      set leaf $net
    }
  }
  puts "scan reorder: $scan_input to $scan_output on $clock, [llength $order] flops on $leaves leaf runs"
}
close $report
puts "scan reorder: $removed buffers of the stitched chains removed"
