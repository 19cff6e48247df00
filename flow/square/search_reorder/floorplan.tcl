source flow/scripts/partition_floorplan.tcl

# In the strip the reorder buffers' logic spreads toward the output pins at the east end, and the
# placer took stream 0's clock gates 160 um from its buffer at the west end, whose clock then came
# 64 ps after the registers' mean at FF. Each buffer's clock gates are therefore fenced in front
# of its pin edge. Buffers in the strip's middle left 1,089 tracks across it for 1,414 nets.
set block [ord::get_db_block]
foreach entry [macros_by_index $sram_master] {
  set macro [lindex $entry 1]
  set gates {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }
  set gates [lsort -unique $gates]
  if {[llength $gates] == 0} {
    error "floorplan: no clock gate drives [$macro getName]"
  }
  set box [$macro getBBox]
  set depth [ord::microns_to_dbu $clock_gate_fence]
  if {[$macro getOrient] eq "MY"} {
    set x_low [$box xMax]
    set x_high [expr {[$box xMax] + $depth}]
  } else {
    set x_low [expr {[$box xMin] - $depth}]
    set x_high [$box xMin]
  }
  set name "clock_gates_[lindex $entry 0]"
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low [$box yMin] $x_high [$box yMax]
  set group [odb::dbGroup_create $region $name]
  foreach gate $gates {
    $group addInst $gate
  }
  puts "floorplan: [llength $gates] clock gates of [$macro getName] fenced within $clock_gate_fence um of its pin edge"
}
