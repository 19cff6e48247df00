# scan flops in place of plain ones, but for the flops that scan_exempt names

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: the design has no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
    continue
  }
  set name [$inst getName]
  set exempt 0
  foreach pattern $scan_exempt {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  # scan-in stays on the flop's own output until the chains are stitched
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $connections QN]
  $flop setOrient $orient
  $flop setLocation {*}$location
  $flop setPlacementStatus $status
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $kept kept plain"
