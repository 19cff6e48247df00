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

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x 1.0 -halo_width_y 1.0

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing $horizontal_strap_spacing -pitch $upper_strap_pitch \
  -offset $horizontal_strap_offset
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
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114 -max_rows 8 -max_columns 8

# partition supply pins: the banks' on M5, the search partition's on M6
define_pdn_grid -name banks -macro -cells lookup_bank -voltage_domains CORE
add_pdn_connect -grid banks -layers {M5 M6}
# The search partition's side pins are on M4 and M6, and a top strap pair that ended at its edge
# on the level of an M6 pin left the pin no way out (22 shorts at 32 ranges). The top's straps
# below M7 stop 1 um short of its west and east edges, so every pin can turn there.
define_pdn_grid -name search -macro -cells search_reorder -voltage_domains CORE -halo {1.0 0.0}
add_pdn_connect -grid search -layers {M6 M7} -cut_pitch 0.078
pdngen

# pins
source flow/scripts/pins.tcl
place_level_pins

# The M6 strap pairs end 0.8 um inside the west and east die edges. A pin on those edges level
# with a strap has no way out on M6, and the router left a short M5 stub there (min area), so
# such pins move to the nearest free M6 track beside the pair.
set block [ord::get_db_block]
set die [$block getDieArea]
set track [ord::microns_to_dbu 0.064]
set strap_spans {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend strap_spans [list [expr {[$box yMin] - $track}] [expr {[$box yMax] + $track}]]
      }
    }
  }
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
