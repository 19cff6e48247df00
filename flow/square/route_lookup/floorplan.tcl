# outline from the partitions: the banks side by side over the search_reorder strip, square die
lassign $strips south north west east
set block [ord::get_db_block]
foreach name [concat $bank_row [list $strip_partition]] {
  if {[$block findInst $name] eq "NULL"} {
    error "floorplan: no partition $name"
  }
}
set banks [lmap name $bank_row {$block findInst $name}]
set strip [$block findInst $strip_partition]
set partitions [concat $banks [list $strip]]
proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size $strip] strip_width strip_height

# The partitions sit on the M5 and M6 track grids, so their pins meet the top's tracks.
set pitch_x 0.432
set pitch_y 0.192
lassign $channel_limits least most
set bottom [expr {ceil($south / $pitch_y) * $pitch_y}]
set bank_bottom [expr {ceil(($bottom + $strip_height + $square_channel) / $pitch_y) * $pitch_y}]
set height [expr {$bank_bottom + $bank_height + $north}]
set width [expr {$west + $east + [llength $banks] * $bank_width + ([llength $banks] - 1) * $square_channel}]
set side [expr {ceil(max($height, $width, $west + $east + $strip_width) / 0.001) * 0.001}]
lassign $core_margins core_bottom core_top core_left core_right
initialize_floorplan -site $site -die_area [list 0 0 $side $side] \
  -core_area [list $core_left $core_bottom [expr {$side - $core_right}] [expr {$side - $core_top}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# the strip against the south strip, the banks west to east above it at the channel width
set strip_x [expr {round($west / $pitch_x) * $pitch_x}]
place_macro -macro_name [$strip getName] -location [list $strip_x $bottom] -orientation R0
$strip setPlacementStatus FIRM
set x $west
set channels [list [expr {$bank_bottom - $bottom - $strip_height}]]
set previous_edge ""
foreach inst $banks {
  set snapped [expr {round($x / $pitch_x) * $pitch_x}]
  place_macro -macro_name [$inst getName] -location [list $snapped $bank_bottom] -orientation R0
  $inst setPlacementStatus FIRM
  if {$previous_edge ne ""} {
    lappend channels [expr {$snapped - $previous_edge}]
  }
  set previous_edge [expr {$snapped + $bank_width}]
  set x [expr {$x + $bank_width + $square_channel}]
}
foreach channel $channels {
  if {$channel < $least || $channel > $most} {
    error [format "floorplan: a channel of %.2f um, outside %s to %s um" $channel $least $most]
  }
}
puts [format "floorplan: die %.3f x %.3f um, channels %s um, strips south %.3f north %.3f west %.3f\
  east %.3f um" $side $side [join [lmap channel $channels {format %.2f $channel}] " "] $bottom \
  [expr {$side - $bank_bottom - $bank_height}] $strip_x [expr {$side - $previous_edge}]]

# M6 offset from the banks' middle row, where sign-off feeds their current
source flow/scripts/top_grid.tcl
set middle_row [banks_middle_row $banks]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set pair_pitch [expr {$horizontal_strap_width + $horizontal_strap_spacing}]
set ground_centre [expr {$middle_row + $middle_row_supply_gap - $pair_pitch}]
set pin_rows [bank_pin_rows $banks]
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
top_power_grid
check_bank_straps $banks

# pins: those of the released top where the settings name them (pin_file), else placed here
source flow/scripts/pins.tcl
source flow/scripts/released_pins.tcl
if {[info exists pin_file]} {
  place_released_pins $pin_file
} else {
  place_level_pins
}
move_pins_off_straps
