# Key port registers at their pins' height, after global placement.
#
# The placer weighs the key nets, from the west pins over the first bank to the registers in the
# channel, no more than the registers' own fan-out, and it put some of them 75 um below their
# pins (key1_data[6] of the 2:1 top at 143 ps from its pin at SS, 18 ps short of the tree
# stage's floor). A key net has only what the input delay leaves of the cycle, while the
# register's fan-out has a whole cycle, so each register and the gates between it and its pin
# keep the column that the placer chose and move to the pin's height. Legalization follows in
# the later stages.

proc key_path_cells {net depth} {
  set registers {}
  set gates {}
  if {$depth < 0} {
    return [list $registers $gates]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend registers $inst
      continue
    }
    lappend gates $inst
    # buffers, which the timing-driven placer may already have added, count as wire
    set next [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] ? $depth : $depth - 1}]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lassign [key_path_cells [$out getNet] $next] more_registers more_gates
        lappend registers {*}$more_registers
        lappend gates {*}$more_gates
      }
    }
  }
  return [list $registers $gates]
}

proc place_key_registers {ports depth} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  set before 0.0
  set after 0.0
  foreach port $ports {
    set name [get_full_name $port]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "key placement: no pin or net for $name"
    }
    set box [$bterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [key_path_cells [$bterm getNet] $depth] registers gates
    if {[llength $registers] == 0} {
      error "key placement: $name reaches no register within $depth gates"
    }
    foreach inst [concat $registers $gates] {
      lassign [$inst getLocation] x y
      set height [[$inst getMaster] getHeight]
      set target [expr {$pin_y - $height / 2}]
      set target [expr {max([$core yMin], min([$core yMax] - $height, $target))}]
      if {[lsearch -exact $registers $inst] >= 0} {
        set before [expr {$before + abs($y + $height / 2 - $pin_y)}]
        set after [expr {$after + abs($target + $height / 2 - $pin_y)}]
      }
      $inst setLocation $x $target
      incr moved
    }
  }
  set um [expr {1.0 * [$block getDbUnitsPerMicron]}]
  set count [llength $ports]
  puts [format "key placement: %d cells moved to their pins' height; registers %.1f um from it on average before, %.1f um after" \
    $moved [expr {$before / $um / $count}] [expr {$after / $um / $count}]]
}
