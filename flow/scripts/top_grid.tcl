# The top's grid over its banks: one M6 pair straddles the row through each bank's middle, where
# sign-off feeds the bank's current, and every M6 strap stands clear of the bank pin rows. Each
# bank instance is checked on its own, mirrored ones with their pins where the mirror puts them.

proc banks_middle_row {banks} {
  set middles {}
  foreach inst $banks {
    set box [$inst getBBox]
    lappend middles [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  }
  if {[llength [lsort -unique $middles]] != 1} {
    error "floorplan: the banks have no common middle row ($middles), so they need straps of their own"
  }
  return [lindex $middles 0]
}

# signal pin spans of a bank instance in die coordinates (dbu): x low, y low, x high, y high
proc bank_pin_spans {inst} {
  set box [$inst getBBox]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  set spans {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {$flipped} {
          set low [expr {[$box yMax] - [$shape yMax]}]
          set high [expr {[$box yMax] - [$shape yMin]}]
        } else {
          set low [expr {[$box yMin] + [$shape yMin]}]
          set high [expr {[$box yMin] + [$shape yMax]}]
        }
        lappend spans [list [$box xMin] $low [$box xMax] $high]
      }
    }
  }
  return [lsort -unique $spans]
}

proc bank_pin_rows {banks} {
  set rows {}
  foreach inst $banks {
    foreach span [bank_pin_spans $inst] {
      lappend rows [list [ord::dbu_to_microns [lindex $span 1]] [ord::dbu_to_microns [lindex $span 3]]]
    }
  }
  return [lsort -unique $rows]
}

# least distance from a strap of the pair pattern at this pitch to a bank pin row (um)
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

proc top_power_grid {} {
  global supply_pin_layer strap_pitch horizontal_strap_width horizontal_strap_spacing \
    upper_strap_pitch horizontal_strap_offset vertical_strap_pitch mesh_width mesh_spacing \
    mesh_m8_pitch mesh_m9_pitch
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
  # Every M8 and M9 crossing takes as many cuts as it holds (design review, row 52).
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partition supply pins: the banks' on M5, the search partition's on M6, whose side pins need
  # the top's straps below M7 to stop 1 um short of its edges
  define_pdn_grid -name banks -macro -cells lookup_bank -voltage_domains CORE
  add_pdn_connect -grid banks -layers {M5 M6}
  define_pdn_grid -name search -macro -cells search_reorder -voltage_domains CORE -halo {1.0 0.0}
  add_pdn_connect -grid search -layers {M6 M7} -cut_pitch 0.078
  pdngen
}

proc m6_straps {} {
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $straps
}

# on the straps as built: the pair at each bank's middle row, and every strap over a bank clear
# of that bank's pin rows
proc check_bank_straps {banks} {
  global middle_row_supply_gap horizontal_strap_width horizontal_strap_spacing pin_row_clearance
  set pair_pitch [expr {$horizontal_strap_width + $horizontal_strap_spacing}]
  set straps [m6_straps]
  set clearance [ord::microns_to_dbu $pin_row_clearance]
  set least ""
  foreach inst $banks {
    set box [$inst getBBox]
    set middle [expr {[ord::dbu_to_microns [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    foreach net {VSS VDD} target [list [expr {$middle_row_supply_gap - $pair_pitch}] $middle_row_supply_gap] {
      set nearest ""
      foreach strap $straps {
        lassign $strap strap_net x_low y_low x_high y_high
        if {$strap_net ne $net || $x_high <= [$box xMin] || $x_low >= [$box xMax]} {
          continue
        }
        set gap [expr {[ord::dbu_to_microns [expr {$y_low + $y_high}]] / 2.0 - $middle}]
        if {$nearest eq "" || abs($gap - $target) < abs($nearest - $target)} {
          set nearest $gap
        }
      }
      if {$nearest eq "" || abs($nearest - $target) > 0.0015} {
        error [format "floorplan: over %s (%s) the nearest %s M6 strap lies %s um from its middle row,\
          not %.3f um" [$inst getName] [$inst getOrient] $net $nearest $target]
      }
    }
    foreach span [bank_pin_spans $inst] {
      lassign $span bank_low pin_low bank_high pin_high
      foreach strap $straps {
        lassign $strap net x_low y_low x_high y_high
        if {$x_high <= $bank_low || $x_low >= $bank_high} {
          continue
        }
        set distance [expr {max($pin_low - $y_high, $y_low - $pin_high)}]
        if {$distance < $clearance} {
          error [format "floorplan: over %s (%s) a %s M6 strap (%.3f to %.3f um) comes %.3f um from its\
            pins at %.3f to %.3f um, under the %s um clearance" [$inst getName] [$inst getOrient] $net \
            [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high] [ord::dbu_to_microns $distance] \
            [ord::dbu_to_microns $pin_low] [ord::dbu_to_microns $pin_high] $pin_row_clearance]
        }
        if {$least eq "" || $distance < $least} {
          set least $distance
        }
      }
    }
  }
  if {$least eq ""} {
    error "floorplan: no M6 strap crosses a bank"
  }
  puts [format "floorplan: the M6 pair straddles the middle row of all %d banks, straps at least %.3f um\
    from their pin rows" [llength $banks] [ord::dbu_to_microns $least]]
}

# stretch of its edge (dbu) that a side pin's group gives it
proc pin_stretch {name die} {
  global pin_groups
  set base [lindex [split $name {[}] 0]
  foreach group $pin_groups {
    lassign $group side span patterns
    if {$side ni {left right}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name] || [string match $pattern $base]} {
        set low [$die yMin]
        set high [$die yMax]
        set middle [expr {($low + $high) / 2}]
        switch $span {
          all {return [list $low $high]}
          low {return [list $low $middle]}
          high {return [list $middle $high]}
        }
        lassign [split $span -] from to
        return [list [ord::microns_to_dbu $from] [ord::microns_to_dbu $to]]
      }
    }
  }
  error "floorplan: side pin $name belongs to no pin group"
}

# The M6 strap pairs end 0.8 um inside the west and east die edges. A pin on those edges level
# with a strap has no way out on M6, and the router left a short M5 stub there (min area), so
# such pins move to the nearest free M6 track beside the pair within their group's stretch.
proc move_pins_off_straps {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set track [ord::microns_to_dbu 0.064]
  set spans {}
  foreach strap [m6_straps] {
    lassign $strap net x_low y_low x_high y_high
    lappend spans [list [expr {$y_low - $track}] [expr {$y_high + $track}]]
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
    if {![strap_level $y $spans]} {
      continue
    }
    lassign [pin_stretch $name $die] low high
    set found ""
    set steps [expr {($high - $low) / $track}]
    for {set step 1} {$step <= $steps && $found eq ""} {incr step} {
      foreach candidate [list [expr {$y + $step * $track}] [expr {$y - $step * $track}]] {
        if {$candidate < $low + $track || $candidate > $high - $track || [strap_level $candidate $spans]} {
          continue
        }
        set clash 0
        foreach other $taken {
          if {abs($other - $candidate) < 2 * $track} {
            set clash 1
          }
        }
        if {!$clash} {
          set found $candidate
          break
        }
      }
    }
    if {$found eq ""} {
      error "floorplan: no free M6 track for pin $name within its stretch"
    }
    place_pin -pin_name $name -layer M6 -location [list [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $found]] -force_to_die_boundary
    lappend taken $found
    incr moved
  }
  puts "floorplan: $moved side pins moved off the M6 strap pairs"
}

proc strap_level {y spans} {
  foreach span $spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
