source flow/scripts/load.tcl
read_db $::env(ECO_START)

# cells, ports and signal connections of the routed database, for the patch
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]
puts $out "units [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [list inst [$inst getName] $master [$inst getPlacementStatus] $x $y]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$net getSigType]]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [list port [$bterm getName] [$bterm getIoType] [$net getName]]
}
close $out
