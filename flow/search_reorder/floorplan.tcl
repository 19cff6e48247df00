# outline; the rails stop short of the east and west edges so that only the straps are pins
initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margins
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# reorder buffers: results land at the north end, so both regfiles stand there with their
# pin edges toward each other
source flow/scripts/macros.tcl
set regfiles [macros_by_index $regfile_master]
if {[llength $regfiles] != 2} {
  error "floorplan: expected two reorder buffers, found [llength $regfiles]"
}
set master [[lindex $regfiles 0 1] getMaster]
set regfile_width [ord::dbu_to_microns [$master getWidth]]
set regfile_height [ord::dbu_to_microns [$master getHeight]]
set y [expr {$core_top - $regfile_height}]

lassign [lindex $regfiles 0] stream inst
place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
$inst setPlacementStatus FIRM
lassign [lindex $regfiles 1] stream inst
place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $regfile_width}] $y] \
  -orientation R0
$inst setPlacementStatus FIRM

foreach entry $regfiles {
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
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $upper_strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the regfiles' M4 stripes meet the M5 straps
define_pdn_grid -name regfile -macro -cells $regfile_master -voltage_domains CORE
add_pdn_connect -grid regfile -layers {M4 M5}
pdngen

# pins on the west and east edges, the clock at the middle of the south edge
source flow/scripts/pins.tcl
place_level_pins
