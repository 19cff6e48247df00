source flow/scripts/load.tcl

read_db $::env(BUILD_DIR)/place.odb
read_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# macros, blocks and placement blockages, widened by the halo, take no cluster
set taken {}
set halo [expr {round($spare_halo * $units)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend taken [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# a cluster's masters, and its footprint in rows of at most spare_cluster_width
set masters {}
foreach name $spare_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the kit"
  }
  lappend masters $master
}
set tie_master [$db findMaster $spare_tie]
set flop_master [$db findMaster $spare_flop]
set cluster_width [expr {round($spare_cluster_width * $units)}]
set width 0
foreach master [concat $masters [list $tie_master $flop_master]] {
  incr width [$master getWidth]
}
set cluster_rows [expr {($width + $cluster_width - 1) / $cluster_width + 1}]
set half_width [expr {$cluster_width / 2}]
set half_height [expr {$cluster_rows * $row_height / 2}]

proc cluster_free {x y} {
  foreach box $::taken {
    lassign $box x0 y0 x1 y1
    if {$x + $::half_width > $x0 && $x - $::half_width < $x1 &&
        $y + $::half_height > $y0 && $y - $::half_height < $y1} {
      return 0
    }
  }
  return 1
}

# places where a cluster fits, on a fine grid over the core
set step [expr {round($spare_step * $units)}]
set free_points {}
for {set y [expr {[$core yMin] + $half_height}]} {$y <= [$core yMax] - $half_height} {incr y $step} {
  for {set x [expr {[$core xMin] + $half_width}]} {$x <= [$core xMax] - $half_width} {incr x $step} {
    if {[cluster_free $x $y]} {
      lappend free_points [list $x $y]
    }
  }
}
if {[llength $free_points] == 0} {
  error "spares: no room for a cluster in the core"
}

# the free place nearest a wanted one, apart from the clusters already placed
set spacing [expr {round($spare_cluster_spacing * $units)}]
set clusters {}
proc nearest_free {x y} {
  set best ""
  set best_distance 0
  foreach point $::free_points {
    lassign $point px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    set apart 1
    foreach cluster $::clusters {
      lassign $cluster name cx cy
      if {abs($cx - $px) < $::spacing && abs($cy - $py) < $::spacing} {
        set apart 0
        break
      }
    }
    if {$apart} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no free place for a cluster near $x $y"
  }
  return $best
}

# clusters along each SRAM's decode strip: a level's registers share the SRAM's instance
# prefix, and their median x is the strip
set wanted {}
if {$spare_strip_clusters > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set prefix [lindex [split [$inst getName] .] 0]
    set xs {}
    foreach cell [$block getInsts] {
      if {[string match "$prefix.*" [$cell getName]] && ![[$cell getMaster] isBlock]} {
        lappend xs [lindex [$cell getLocation] 0]
      }
    }
    if {[llength $xs] == 0} {
      error "spares: no registers of $prefix beside [$inst getName]"
    }
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set box [$inst getBBox]
    for {set index 0} {$index < $spare_strip_clusters} {incr index} {
      set y [expr {[$box yMin] + ($index * 2 + 1) * [$box dy] / ($spare_strip_clusters * 2)}]
      lappend wanted [list $x $y [expr {$index < $spare_strip_flops}]]
    }
  }
}

# and a grid over the whole core
lassign $spare_grid columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column * 2 + 1) * [$core dx] / ($columns * 2)}]
    set y [expr {[$core yMin] + ($row * 2 + 1) * [$core dy] / ($rows * 2)}]
    lappend wanted [list $x $y 0]
  }
}

# The flops join the net of the level's clock port and scan_en, and the chains are stitched in
# the next stage. The clock of a flop nearby may come through a clock gate, which stops the
# spare whenever that group idles.
set clock_port [$block findBTerm [lindex $clock_pin 1]]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no net on the clock port [lindex $clock_pin 1]"
}
set clock_net [$clock_port getNet]
set scan_enable [$block findNet scan_en]

# cells of each cluster in rows from its corner; detailed placement legalizes them
set spares {}
set index 0
foreach entry $wanted {
  lassign $entry x y with_flop
  lassign [nearest_free $x $y] x y
  set name [format "spare_c%02d" $index]
  lappend clusters [list $name $x $y]
  incr index

  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set count {}
  set cluster_masters $masters
  if {$with_flop} {
    lappend cluster_masters $flop_master
  }
  foreach master $cluster_masters {
    set kind [string tolower [lindex [split [$master getName] _] 0]]
    dict incr count $kind
    set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $count $kind] - 1}]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $scan_enable}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    if {[$master getName] eq $spare_flop} {
      set output [odb::dbNet_create $block ${name}_${kind}_[expr {[dict get $count $kind] - 1}]_q]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
    }
    lappend cells $inst
  }

  set left [expr {$x - $half_width}]
  set cursor $left
  set line [expr {$y - $half_height}]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $left + $cluster_width} {
      set cursor $left
      incr line $row_height
    }
    $inst setLocation $cursor $line
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
  lappend spares {*}$cells
}
global_connect

detailed_placement
# Sizing and buffering leave the spares alone. The tree builder stops at a flop under
# dont_touch, so the flops are only held in place.
set held {}
foreach inst $spares {
  $inst setPlacementStatus FIRM
  if {[[$inst getMaster] getName] ne $spare_flop} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]
check_placement

set reports $::env(BUILD_DIR)/reports
set report [open $reports/spare_cells.txt w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $report
puts "spares: [llength $clusters] clusters, [llength $spares] cells"
report_design_area > $reports/spares_area.txt
report_design_area

write_stage spares
write_verilog -remove_cells {TAPCELL*} $::env(BUILD_DIR)/spares.v
