# outline; the rails stop short of the east and west edges so that only the straps are pins
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margins
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]

# SRAM columns
# Each level's correction and decode logic sits in the strip beside its SRAM, so the levels
# climb north in steps of half a column pitch, even ones west and odd ones east.
source flow/scripts/macros.tcl
set srams [macros_by_index $sram_master]
if {[llength $srams] != 6 || [lindex $srams 0 0] != 0 || [lindex $srams end 0] != 5} {
  error "floorplan: expected SRAMs of levels 0 to 5, found [llength $srams]"
}

set sram_master_db [[lindex $srams 0 1] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]
set column_span [expr {5 * $sram_level_step + $sram_height}]
set first_y [expr {($die_height - $column_span) / 2.0}]

foreach entry $srams {
  lassign $entry level inst
  set y [expr {$first_y + $level * $sram_level_step}]
  if {$level % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $sram_width}] $y] \
      -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# keep-outs in front of the pin edges
foreach entry $srams {
  macro_keepouts [lindex $entry 1] $sram_hard_keepout $sram_soft_keepout
}

# taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $sram_hard_keepout -halo_width_y 0.54

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the SRAMs' M4 stripes meet the M5 straps
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

# pins: keys in at the south edge, results and node writes out at the north edge
source flow/scripts/pins.tcl
place_level_pins
