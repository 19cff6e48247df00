# outline; the rails stop short of the east and west edges so that only the straps are pins
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margins
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# memory macros, even indices on the west edge mirrored and odd ones on the east edge
source flow/scripts/macros.tcl
set macros [macros_by_index $sram_master]
set indices [lmap entry $macros {lindex $entry 0}]
set expected {}
for {set index 0} {$index < $sram_count} {incr index} {
  lappend expected $index
}
if {$indices ne $expected} {
  error "floorplan: expected $sram_master macros $expected, found [list $indices]"
}

set master [[lindex $macros 0 1] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]
switch $sram_column_align {
  middle {
    set column_span [expr {($sram_count - 1) * $sram_level_step + $macro_height}]
    set first_y [expr {($die_height - $column_span) / 2.0}]
  }
  top {
    set first_y [expr {$core_top - $macro_height - ($sram_count - 1) * $sram_level_step}]
  }
  default {
    error "floorplan: unknown sram_column_align $sram_column_align"
  }
}

foreach entry $macros {
  lassign $entry index inst
  set y [expr {$first_y + $index * $sram_level_step}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $macro_width}] $y] \
      -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# keep-outs in front of the pin edges
foreach entry $macros {
  macro_keepouts [lindex $entry 1] $sram_hard_keepout $sram_soft_keepout
}

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $sram_hard_keepout -halo_width_y 0.54

# power grid; a partition whose supply pins are on M6 gets M6 straps over its M5 straps
source flow/scripts/grid.tcl
define_core_grid $supply_pin_layer
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $strap_offset
if {$supply_pin_layer eq "M6"} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $upper_strap_pitch \
    -offset $strap_offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$supply_pin_layer eq "M6"} {
  add_pdn_connect -grid core -layers {M5 M6}
}

# the macros' M4 stripes meet the M5 straps, over the macros a level's own straps where it
# sets them, as they replace the core straps there
define_pdn_grid -name macros -macro -cells $sram_master -voltage_domains CORE
if {[info exists macro_strap_pitch]} {
  add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
  add_pdn_connect -grid macros -layers {M5 M6}
  add_pdn_connect -grid macros -layers {M4 M5} -dont_use_vias $macro_strap_unused_vias \
    -max_columns $macro_strap_via_cuts
} else {
  add_pdn_connect -grid macros -layers {M4 M5}
}
pdngen

# pins
source flow/scripts/pins.tcl
place_level_pins
