# outline from the partitions: one row between the edge strips, die exactly 2:1
lassign $strips south north west east
set block [ord::get_db_block]
set partitions {}
set widths 0.0
foreach name $partition_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no partition $name"
  }
  set master [$inst getMaster]
  set widths [expr {$widths + [ord::dbu_to_microns [$master getWidth]]}]
  set partition_height [ord::dbu_to_microns [$master getHeight]]
  lappend partitions $inst
}

# The partitions sit on the M5 and M6 track grids, so their pins meet the top's tracks.
set pitch_x 0.432
set pitch_y 0.192
set bottom [expr {ceil($south / $pitch_y) * $pitch_y}]
set die_height [expr {ceil(($bottom + $partition_height + $north) / 0.001) * 0.001}]
set die_width [expr {2 * $die_height}]
set channel [expr {($die_width - $west - $east - $widths) / ([llength $partitions] - 1)}]
lassign $channel_limits least most
if {$channel < $least || $channel > $most} {
  error [format "floorplan: channels of %.2f um, outside %s to %s um" $channel $least $most]
}
lassign $core_margins core_bottom core_top core_left core_right
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $core_right}] \
  [expr {$die_height - $core_top}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions, west to east
set x $west
foreach inst $partitions {
  set snapped [expr {round($x / $pitch_x) * $pitch_x}]
  place_macro -macro_name [$inst getName] -location [list $snapped $bottom] -orientation R0
  $inst setPlacementStatus FIRM
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $channel}]
}
puts [format "floorplan: die %.3f x %.3f um, channels %.2f um" $die_width $die_height $channel]

# M6 offset from the banks' middle row, where sign-off feeds their current
set bank_middles {}
foreach inst $partitions {
  if {[[$inst getMaster] getName] eq $middle_row_block} {
    set box [$inst getBBox]
    lappend bank_middles [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  }
}
if {[llength [lsort -unique $bank_middles]] != 1} {
  error "floorplan: the $middle_row_block partitions have no common middle row ($bank_middles)"
}
set middle_row [lindex $bank_middles 0]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set pair_pitch [expr {$horizontal_strap_width + $horizontal_strap_spacing}]
set ground_centre [expr {$middle_row + $middle_row_supply_gap - $pair_pitch}]

# The pair at the middle row fixes the offset, so a row count can bring a strap onto a bank pin
# row. The pitch then steps down from upper_strap_pitch until every strap clears the pin rows.
set pin_rows {}
foreach inst $partitions {
  set master [$inst getMaster]
  if {[$master getName] ne $middle_row_block} {
    continue
  }
  set bank_bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_rows [list [expr {$bank_bottom + [ord::dbu_to_microns [$box yMin]]}] \
          [expr {$bank_bottom + [ord::dbu_to_microns [$box yMax]]}]]
      }
    }
  }
}
set pin_rows [lsort -unique $pin_rows]

proc strap_clearance {pitch} {
  global ground_centre pair_pitch horizontal_strap_width pin_rows
  set half [expr {$horizontal_strap_width / 2.0}]
  set closest ""
  foreach row $pin_rows {
    lassign $row low high
    foreach centre [list $ground_centre [expr {$ground_centre + $pair_pitch}]] {
      set k [expr {round((($low + $high) / 2.0 - $centre) / $pitch)}]
      foreach step [list [expr {$k - 1}] $k [expr {$k + 1}]] {
        set y [expr {$centre + $step * $pitch}]
        set distance [expr {max($low - ($y + $half), ($y - $half) - $high)}]
        if {$closest eq "" || $distance < $closest} {
          set closest $distance
        }
      }
    }
  }
  return $closest
}

set chosen_pitch ""
for {set step 0} {$step <= 8} {incr step} {
  set pitch [expr {$upper_strap_pitch - 0.05 * $step}]
  if {[strap_clearance $pitch] >= $pin_row_clearance} {
    set chosen_pitch $pitch
    break
  }
}
if {$chosen_pitch eq ""} {
  error "floorplan: no M6 strap pitch from $upper_strap_pitch um down to 5.0 um clears the bank pin rows"
}
set upper_strap_pitch [format %.2f $chosen_pitch]
set horizontal_strap_offset [format %.3f [expr {fmod($ground_centre - $core_bottom, $upper_strap_pitch)}]]
puts [format "floorplan: M6 strap pitch %s um, %.3f um clear of the bank pin rows" $upper_strap_pitch \
  [strap_clearance $upper_strap_pitch]]
puts [format "floorplan: banks' middle row at %.3f um, M6 strap offset %s um" $middle_row \
  $horizontal_strap_offset]

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x 1.0 -halo_width_y 1.0

# power grid
source flow/scripts/grid.tcl
define_core_grid $supply_pin_layer
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $horizontal_strap_width -spacing $horizontal_strap_spacing \
  -pitch $upper_strap_pitch -offset $horizontal_strap_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch $vertical_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_m8_pitch \
  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_m9_pitch \
  -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Every M8 and M9 crossing takes as many cuts as it holds. Arrays of at most 8 x 8 cuts left the
# banks' ground 1.51% down at 909 ps against the top's 1.5% share, and full arrays 1.40%.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition supply pins: the banks' on M5, the search partition's on M6
define_pdn_grid -name banks -macro -cells lookup_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {M5 M6}
# The search partition's side pins are on M4 and M6, and a top strap pair that ended at its edge
# on the level of an M6 pin left the pin no way out (22 shorts at 32 ranges). The top's straps
# below M7 stop 1 um short of its west and east edges, so every pin can turn there.
define_pdn_grid -name search -macro -cells search_reorder -voltage_domains CORE -halo {1.0 0.0}
add_pdn_connect -grid search -layers {M6 M7} -cut_pitch 0.078
pdngen

# the pair at the middle row and the clearance to the pin rows, on the straps as built
set m6_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend m6_straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach net {VSS VDD} target [list [expr {$middle_row_supply_gap - $pair_pitch}] $middle_row_supply_gap] {
  set nearest ""
  foreach strap $m6_straps {
    lassign $strap strap_net x_low y_low x_high y_high
    set gap [expr {[ord::dbu_to_microns [expr {$y_low + $y_high}]] / 2.0 - $middle_row}]
    if {$strap_net eq $net && ($nearest eq "" || abs($gap - $target) < abs($nearest - $target))} {
      set nearest $gap
    }
  }
  if {$nearest eq "" || abs($nearest - $target) > 0.0015} {
    error [format "floorplan: nearest %s M6 strap %s um from the banks' middle row, not %.3f um" \
      $net $nearest $target]
  }
}

set pin_spans {}
foreach inst $partitions {
  set master [$inst getMaster]
  if {[$master getName] ne $middle_row_block} {
    continue
  }
  set bank_box [$inst getBBox]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_spans [list [$bank_box xMin] [expr {[$bank_box yMin] + [$box yMin]}] \
          [$bank_box xMax] [expr {[$bank_box yMin] + [$box yMax]}]]
      }
    }
  }
}
set clearance [ord::microns_to_dbu $pin_row_clearance]
set closest ""
foreach span [lsort -unique $pin_spans] {
  lassign $span bank_low pin_low bank_high pin_high
  foreach strap $m6_straps {
    lassign $strap net x_low y_low x_high y_high
    if {$x_high <= $bank_low || $x_low >= $bank_high} {
      continue
    }
    set distance [expr {max($pin_low - $y_high, $y_low - $pin_high)}]
    if {$closest eq "" || $distance < [lindex $closest 0]} {
      set closest [list $distance $net $y_low $y_high $pin_low $pin_high]
    }
  }
}
if {$closest eq ""} {
  error "floorplan: no M6 strap crosses a $middle_row_block partition"
}
lassign $closest distance net y_low y_high pin_low pin_high
puts [format "floorplan: M6 straps at least %.3f um from the banks' pin rows" [ord::dbu_to_microns $distance]]
if {$distance < $clearance} {
  error [format "floorplan: with an M6 offset of %s um a %s strap (%.3f to %.3f um) comes %.3f um\
    from the bank pins at %.3f to %.3f um, under the %s um clearance, so this row count needs\
    another strap pitch" $horizontal_strap_offset $net [ord::dbu_to_microns $y_low] \
    [ord::dbu_to_microns $y_high] [ord::dbu_to_microns $distance] [ord::dbu_to_microns $pin_low] \
    [ord::dbu_to_microns $pin_high] $pin_row_clearance]
}

# pins: those of the released top where the settings name them (pin_file), else placed here
source flow/scripts/pins.tcl
source flow/scripts/released_pins.tcl
if {[info exists pin_file]} {
  place_released_pins $pin_file
} else {
  place_level_pins
}

# The M6 strap pairs end 0.8 um inside the west and east die edges. A pin on those edges level
# with a strap has no way out on M6, and the router left a short M5 stub there (min area), so
# such pins move to the nearest free M6 track beside the pair.
set die [$block getDieArea]
set track [ord::microns_to_dbu 0.064]
set strap_spans {}
foreach strap $m6_straps {
  lassign $strap net x_low y_low x_high y_high
  lappend strap_spans [list [expr {$y_low - $track}] [expr {$y_high + $track}]]
}
proc strap_level {y spans} {
  foreach span $spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set side_pins {}
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
    dict set side_pins [$bterm getName] [list [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set taken [lmap entry [dict values $side_pins] {lindex $entry 1}]
set moved 0
dict for {name place} $side_pins {
  lassign $place x y
  if {![strap_level $y $strap_spans]} {
    continue
  }
  for {set step 1} {$step < 200} {incr step} {
    foreach candidate [list [expr {$y + $step * $track}] [expr {$y - $step * $track}]] {
      if {[strap_level $candidate $strap_spans]} {
        continue
      }
      set clash 0
      foreach other $taken {
        if {abs($other - $candidate) < 2 * $track} {
          set clash 1
        }
      }
      if {!$clash} {
        break
      }
    }
    if {![strap_level $candidate $strap_spans] && !$clash} {
      break
    }
  }
  place_pin -pin_name $name -layer M6 -location [list [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $candidate]] -force_to_die_boundary
  lappend taken $candidate
  incr moved
}
puts "floorplan: $moved side pins moved off the M6 strap pairs"
