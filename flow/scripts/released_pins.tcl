# The top's signal pins where a release placed them: the file that the settings name (pin_file,
# written by scripts/pin_file.py from that release's DEF) gives each pin's layer and rectangle in
# database units, and place_pin puts a fixed pin of that centre and size there. place_pin keeps a
# pin's width to an even count of database units, so a pin of an odd width comes out one unit
# wider, half a unit each way (make route_lookup.pins-check allows that unit). Every signal port
# of the netlist must be in the file, and every pin in the file must be a port.
proc place_released_pins {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6} {
      close $channel
      error "pins: $file: can't read the line '$line'"
    }
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
      close $channel
      error "pins: $file names $name on $layer_name, which the netlist or the technology lacks"
    }
    set unit [expr {1.0 * [$block getDbUnitsPerMicron]}]
    place_pin -pin_name $name -layer $layer_name \
      -location [list [expr {($x0 + $x1) / 2.0 / $unit}] [expr {($y0 + $y1) / 2.0 / $unit}]] \
      -pin_size [list [expr {($x1 - $x0) / $unit}] [expr {($y1 - $y0) / $unit}]]
    incr count
  }
  close $channel
  set missing {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pins: $file places no pin for [llength $missing] ports, such as [lrange $missing 0 4]"
  }
  puts "pins: $count signal pins placed from $file"
}
