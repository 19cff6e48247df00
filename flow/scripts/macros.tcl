# macros of one master, by the level number in their instance names
proc macros_by_index {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp {(\d+)} [$inst getName] -> index]} {
        error "macros: no index in [$inst getName]"
      }
      lappend found [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $found]
}

# hard and soft placement keep-outs in front of the pin edge, which faces east when the
# macro is mirrored and west otherwise
proc macro_keepouts {inst hard soft} {
  set box [$inst getBBox]
  set low [ord::dbu_to_microns [$box yMin]]
  set high [ord::dbu_to_microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [ord::dbu_to_microns [$box xMax]]
    set side 1
  } else {
    set edge [ord::dbu_to_microns [$box xMin]]
    set side -1
  }
  foreach depth [list $hard $soft] kind {hard soft} {
    set span [lsort -real [list $edge [expr {$edge + $side * $depth}]]]
    set region [list [lindex $span 0] $low [lindex $span 1] $high]
    if {$kind eq "soft"} {
      create_blockage -region $region -inst [$inst getName] -soft
    } else {
      create_blockage -region $region -inst [$inst getName]
    }
  }
}
