set_thread_count $::env(THREADS)

set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set estimate [expr {[info exists ::env(TOP_ESTIMATE)] && $::env(TOP_ESTIMATE)}]

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing: $path is missing or empty"
  }
}

# libraries and netlists, linked down to the cells
foreach library $::env(LIBERTY) {
  require_file $library
  read_liberty $library
}
require_file $::env(TOP_NETLIST)
read_verilog $::env(TOP_NETLIST)
foreach {block netlist spef} $::env(BLOCK_VIEWS) {
  require_file $netlist
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  error "flat timing: $top does not link, as a cell is in no netlist or Liberty file read"
}

# parasitics, the top's and then each block's on every copy of it
proc read_parasitics {spef design {instance ""}} {
  require_file $spef
  set channel [open $spef]
  set text [read $channel]
  close $channel
  set found ""
  regexp {\*DESIGN\s+"([^"]*)"} $text -> found
  if {$found ne $design} {
    error "flat timing: $spef describes '$found', not $design"
  }
  if {$instance eq ""} {
    read_spef $spef
    return
  }

  # A block's port net that the file lacks keeps only the top's part of its wire, and no
  # check of the timer sees that.
  set connected [dict create]
  foreach {match port} [regexp -all -inline {\n\*P (\S+)} $text] {
    dict set connected $port 1
  }
  set missing {}
  if {[regexp {\n\*PORTS\n(.*?)\n\s*\n} $text -> section]} {
    foreach line [split $section "\n"] {
      regexp {^(\S+)} $line -> port
      if {[dict exists $connected $port]} {
        continue
      }
      set net [get_nets -quiet $instance/$port]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]]} {
        lappend missing $port
      }
    }
  }
  if {[llength $missing]} {
    error "flat timing: $spef has no net for [llength $missing] ports of $design, such as\
      [lrange $missing 0 4]"
  }
  read_spef -path $instance $spef
}

read_parasitics $::env(TOP_SPEF) $top
set copies {}
foreach {block netlist spef} $::env(BLOCK_VIEWS) {
  set instances [lmap cell [get_cells -quiet -filter "ref_name == $block" *] {
    get_full_name $cell
  }]
  if {![llength $instances]} {
    error "flat timing: $top has no copy of $block"
  }
  foreach instance $instances {
    read_parasitics $spef $block $instance
    lappend copies $instance
  }
}

proc copy_of {name} {
  foreach instance $::copies {
    if {[string first $instance/ $name] == 0} {
      return $instance
    }
  }
  return ""
}

# constraints of the mode, as after the tree
set ::clock_tree_built 1
require_file $::env(SDC)
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    error "flat timing: $::env(SDC) leaves [get_property $clock name] ideal after the tree"
  }
}
source flow/scripts/scan_shift.tcl
hold_scan_flops_only

# The memories inside the partitions have a typical view only. The partitions' constraints
# derate them, and the top's cannot name them, so the same derates are set here.
foreach memory $::env(TYPICAL_ONLY) {
  set cells [get_lib_cells -quiet */$memory]
  if {![llength $cells]} {
    error "flat timing: no Liberty read has $memory"
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
  set_timing_derate -early 1.10 -cell_check $cells
  set_timing_derate -late 1.10 -cell_check $cells
}

# the reference table reads the hierarchy from here and times it in its own way
if {[info exists ::flat_load_only] && $::flat_load_only} {
  return
}

# mean of a pin property over the pins that have a finite value
proc mean_property {pins properties} {
  set values {}
  foreach pin $pins {
    set sum 0.0
    foreach property $properties {
      set value [get_property $pin $property]
      if {![string is double -strict $value] || abs($value) > 1e9} {
        set sum ""
        break
      }
      set sum [expr {$sum + $value}]
    }
    if {$sum ne ""} {
      lappend values [expr {$sum / [llength $properties]}]
    }
  }
  if {![llength $values]} {
    return {0 0 0 0}
  }
  list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# register clock pins of each level, without the memories, which are clocked early on purpose
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set level [copy_of [get_full_name $pin]]
  dict lappend register_clock_pins [expr {$level eq "" ? $top : $level}] $pin
}

# The placed top has no clock tree yet, and each of its clock nets is one long wire. Its clock
# nets are timed without wire delay at the partitions' mean register clock slew, and each
# branch from a clock port is delayed so that the registers behind it are clocked at the
# partitions' mean register latency, as a balanced tree would clock them.
proc clock_leaves {pin} {
  set cell [get_cells -of_objects $pin]
  if {![get_property $cell is_clock_gate] && ![get_property $cell is_buffer]
      && ![get_property $cell is_inverter]} {
    return [list $pin]
  }
  set leaves {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set loads [sta::net_load_pins [get_nets -of_objects $output]]
    if {![llength $loads]} {
      continue
    }
    set_assigned_delay -net -from $output -to $loads 0
    lappend ::top_clock_loads {*}$loads
    foreach load $loads {
      lappend leaves {*}[clock_leaves $load]
    }
  }
  return $leaves
}

set estimate_note ""
if {$estimate} {
  set roots {}
  set branches {}
  set top_clock_loads {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set loads [sta::net_load_pins [get_nets -of_objects $source]]
      set_assigned_delay -net -from $source -to $loads 0
      foreach load $loads {
        if {[copy_of [get_full_name $load]] ne ""} {
          lappend roots $load
          continue
        }
        lappend top_clock_loads $load
        lappend branches $source $load [clock_leaves $load]
      }
    }
  }

  set block_clock_pins {}
  foreach instance $copies {
    if {[dict exists $register_clock_pins $instance]} {
      lappend block_clock_pins {*}[dict get $register_clock_pins $instance]
    }
  }
  lassign [mean_property $block_clock_pins {slew_max_rise}] count clock_slew
  if {!$count} {
    error "flat timing: no register of a partition is clocked"
  }
  set_assigned_transition $clock_slew [concat $roots $top_clock_loads]
  lassign [mean_property $block_clock_pins {arrival_min_rise arrival_max_rise}] count clock_latency

  set branch_delays {}
  foreach {source load leaves} $branches {
    lassign [mean_property $leaves {arrival_min_rise arrival_max_rise}] count arrival
    if {$count} {
      lappend branch_delays $source $load [expr {max(0.0, $clock_latency - $arrival)}]
    }
  }
  foreach {source load delay} $branch_delays {
    set_assigned_delay -net -from $source -to $load $delay
  }

  set estimate_note [format "The top's wires are estimated from its placement (set_wire_rc). The\
    top has no clock tree yet, so its clock nets have no wire delay and a slew of %.1f ps, and\
    each of its %d clock branches is delayed so that its registers are clocked at %.1f ps, the\
    means of the partitions' registers." $clock_slew [expr {[llength $branches] / 3}] \
    $clock_latency]
  puts "ESTIMATE: $estimate_note"
}

# every net that carries a transition has parasitics, while the nets of tie cells need none
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation "\n"] {
  if {![string match " *" $line]} {
    continue
  }
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  set port 0
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
    set port 1
  }
  if {$driver eq ""} {
    lappend bare $name
    continue
  }
  # an open output (a spare cell's) has no net to annotate
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || ![llength [sta::net_load_pins $net]]} {
    continue
  }
  if {!$port} {
    set arrival [get_property $driver arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      continue
    }
  }
  lappend bare $name
}
if {[llength $bare]} {
  error "flat timing: [llength $bare] nets have no parasitics, such as [lrange $bare 0 9]"
}

# paths by where they run
set group_titles {
  inside "inside a partition"
  into "from the top into a partition"
  out "from a partition out to the top"
  between "from a partition to a partition through the top"
  top "top only"
}

# the kind of a path, from the levels of its start and end and whether it was found through
# a partition's ports
proc path_group {end crossing} {
  set start [copy_of [get_full_name [get_property $end startpoint]]]
  set finish [copy_of [get_full_name [get_property $end endpoint]]]
  if {!$crossing} {
    return [expr {$start eq "" ? "top" : [list inside $start]}]
  }
  if {$finish eq ""} {
    return [list out $start]
  }
  if {$start eq ""} {
    return [list into $finish]
  }
  return between
}

proc count_slack {statistics slack} {
  dict with statistics {
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set negative [expr {$negative + $slack}]
      incr violating
    }
  }
  return $statistics
}

proc statistics_row {title statistics} {
  dict with statistics {
    format "  %-48s %9d %9s %11.1f %9d" $title $count \
      [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $negative $violating
  }
}

set path_limit 20
set summary {}
set paths {}
set failures {}

lappend summary "Flat timing of $top, mode $mode, corner $corner" ""
lappend summary [format "  %-18s %s" "top netlist" $::env(TOP_NETLIST)]
lappend summary [format "  %-18s %s%s" "top parasitics" $::env(TOP_SPEF) \
  [expr {$estimate ? " (estimate)" : ""}]]
foreach {block netlist spef} $::env(BLOCK_VIEWS) {
  lappend summary [format "  %-18s %s, %s" $block $netlist $spef]
}
lappend summary [format "  %-18s %s" copies $copies]
lappend summary [format "  %-18s %s" constraints $::env(SDC)]
lappend summary [format "  %-18s %d files of corner %s" liberty [llength $::env(LIBERTY)] \
  $corner] ""
lappend paths "Flat timing of $top, mode $mode, corner $corner" ""
if {$estimate} {
  lappend summary "ESTIMATE: $estimate_note" ""
  lappend paths "ESTIMATE: $estimate_note Where a clock path starts at its port, the port's\
    line shows the estimated wire delay that the set delays replace, and the next line takes\
    it back." ""
}

# register clock latency of each level, midway between early and late
lappend summary "register clock latency (ps)"
lappend summary [format "  %-16s %10s %8s %8s %8s" level registers mean min max]
foreach level [concat $top $copies] {
  if {![dict exists $register_clock_pins $level]} {
    continue
  }
  lassign [mean_property [dict get $register_clock_pins $level] \
    {arrival_min_rise arrival_max_rise}] count mean low high
  lappend summary [format "  %-16s %10d %8.1f %8.1f %8.1f" $level $count $mean $low $high]
}
lappend summary ""

# A register that no clock edge reaches has no path at all, so its endpoints would be missing
# from the counts below without a failure.
set unclocked [unclocked_register_pins]
lappend summary [format "  register clock pins without a clock  %d" [llength $unclocked]] ""
if {[llength $unclocked]} {
  lappend failures [format "%d register clock pins have no clock, such as %s" [llength $unclocked] \
    [lrange $unclocked 0 4]]
}

# Worst path of each kind at every endpoint. Each search's paths are summed up before the next
# search, which takes them away.
proc search_paths {delay crossing kinds args} {
  global groups candidates path_limit
  array set taken {}
  set chosen {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -sort_by_slack {*}$args] {
    lassign [path_group $end $crossing] group instance
    if {$group ni $kinds} {
      continue
    }
    set slack [get_property $end slack]
    dict set groups $group [count_slack [dict get $groups $group] $slack]
    if {$instance ne ""} {
      dict set groups $group,$instance [count_slack [dict get $groups $group,$instance] $slack]
    }
    if {[incr taken($group)] <= $path_limit} {
      lappend chosen $group $slack $end
    }
  }

  # reports only after the walk, which reporting would upset
  foreach {group slack end} $chosen {
    set line [format "  %9.1f  %s -> %s" $slack [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    with_output_to_variable report { sta::report_path_end $end }
    dict lappend candidates $group [list $slack $line $report]
  }
}

set boundary_pins {}
foreach instance $copies {
  lappend boundary_pins {*}[get_pins $instance/*]
}
set top_cells {}
foreach cell [get_cells *] {
  if {[get_full_name $cell] ni $copies} {
    lappend top_cells $cell
  }
}

foreach check $::env(CHECKS) {
  set delay [dict get {setup max hold min} $check]
  set check_worst [worst_slack -$delay]
  set check_negative [total_negative_slack -$delay]
  set check_violating [sta::endpoint_violation_count $delay]

  set empty {count 0 worst {} negative 0.0 violating 0}
  set groups [dict create]
  set candidates [dict create]
  foreach group [dict keys $group_titles] {
    dict set groups $group $empty
    dict set candidates $group {}
    foreach instance $copies {
      dict set groups $group,$instance $empty
    }
  }
  search_paths $delay 1 {into out between} -through $boundary_pins
  foreach instance $copies {
    set cells [get_cells $instance/*]
    search_paths $delay 0 inside -from $cells -to $cells
  }
  search_paths $delay 0 top -from [concat $top_cells [all_inputs -no_clocks]] \
    -to [concat $top_cells [all_outputs]]

  set heading "[string totitle $check] at $corner"
  lappend summary $heading [string repeat - [string length $heading]]
  lappend summary [format "  worst slack           %10.1f ps" $check_worst]
  lappend summary [format "  total negative slack  %10.1f ps" $check_negative]
  lappend summary [format "  violating endpoints   %10d" $check_violating] ""
  lappend summary "  worst path of each kind at every endpoint"
  lappend summary [format "  %-48s %9s %9s %11s %9s" kind endpoints worst "negative" violating]
  dict for {group title} $group_titles {
    lappend summary [statistics_row $title [dict get $groups $group]]
    if {$group ni {between top}} {
      foreach instance $copies {
        lappend summary [statistics_row "    $instance" [dict get $groups $group,$instance]]
      }
    }
  }
  lappend summary ""

  dict for {group title} $group_titles {
    set worst_paths [lrange [lsort -real -index 0 [dict get $candidates $group]] 0 $path_limit-1]
    if {![llength $worst_paths]} {
      continue
    }
    lappend summary "  worst paths $title"
    lappend paths "$heading, $title" ""
    foreach candidate $worst_paths {
      lassign $candidate slack line report
      lappend summary $line
      lappend paths $report
    }
    lappend summary ""
  }

  if {$check_worst < 0} {
    lappend failures [format "%s slack %.1f ps, %d endpoints violating" $check $check_worst \
      $check_violating]
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    lappend summary "fail: $failure"
  }
  lappend summary "result: fail"
} else {
  lappend summary "result: pass"
}

file mkdir $::env(FLAT_DIR)
set base $::env(FLAT_DIR)/${mode}_$corner
set channel [open ${base}_paths.txt w]
puts $channel [join $paths "\n"]
close $channel
set channel [open $base.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

if {[llength $failures]} {
  exit 1
}
