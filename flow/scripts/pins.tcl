# pins of a level from its pin_groups and clock_pin settings
proc edge_region {side span} {
  set die [[ord::get_db_block] getDieArea]
  if {$side in {bottom top}} {
    set length [ord::dbu_to_microns [$die dx]]
  } else {
    set length [ord::dbu_to_microns [$die dy]]
  }
  set middle [expr {$length / 2.0}]
  switch $span {
    all {return "$side:*"}
    low {return "$side:0-$middle"}
    high {return "$side:$middle-$length"}
  }
  if {[regexp {^([\d.]+)-([\d.]+)$} $span -> from to] && $from < $to && $to <= $length} {
    return "$side:$from-$to"
  }
  error "pins: unknown stretch $span"
}

proc place_level_pins {} {
  global pin_groups clock_pin pin_layers

  set taken {}
  set sides {}
  foreach group $pin_groups {
    lassign $group side span patterns
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        if {$name ni $taken} {
          lappend ports $port
          lappend taken $name
        }
      }
    }
    if {[llength $ports] == 0} {
      error "pins: no port matches $patterns"
    }
    set_io_pin_constraint -pin_names $ports -region [edge_region $side $span]
    lappend sides $side
  }

  lassign $clock_pin side name layer
  set die [[ord::get_db_block] getDieArea]
  set x [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  switch $side {
    bottom {set y 0}
    top {set y [ord::dbu_to_microns [$die yMax]]}
    left {set x 0}
    right {set x [ord::dbu_to_microns [$die xMax]]}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary

  set horizontal {}
  set vertical {}
  foreach layer [concat $pin_layers [lindex $clock_pin 2]] {
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      lappend horizontal $layer
    } else {
      lappend vertical $layer
    }
  }
  set excluded {}
  foreach side {bottom top left right} {
    if {$side ni $sides} {
      lappend excluded -exclude $side:*
    }
  }
  place_pins -hor_layers [lsort -unique $horizontal] -ver_layers [lsort -unique $vertical] {*}$excluded
}
