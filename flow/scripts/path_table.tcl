# Endpoints of one level, check and corner, each put in the first class of flow/path_classes.txt
# whose start and end patterns match, with the worst path of each class as JSON for the causes.
source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb
# parasitics ahead of the constraints, so that the port budgets' reference register is chosen
# on the extracted wires, as at sign-off
read_spef $::env(BUILD_DIR)/final.spef
set ::clock_tree_built 1
read_constraints
source flow/scripts/scan_shift.tcl
hold_scan_flops_only

set rules {}
set source [open $::env(CLASSES)]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split [regsub -all {\s+\|\s+} $line "\x1f"] "\x1f"]
  if {[llength $fields] != 4} {
    error "path classes: unreadable line '$line'"
  }
  lassign [lmap field $fields {string trim $field}] level class start end
  if {$level eq $::env(LEVEL)} {
    lappend rules $class $start $end
  }
}
close $source
if {[llength $rules] == 0} {
  error "path classes: none for $::env(LEVEL)"
}

proc class_of {start end} {
  foreach {class start_pattern end_pattern} $::rules {
    if {[regexp -- $start_pattern $start] && [regexp -- $end_pattern $end]} {
      return $class
    }
  }
  return "unclassed"
}

set delay [dict get {setup max hold min} $::env(CHECK)]
set out [open $::env(OUT).txt w]
puts $out "# level $::env(LEVEL), $::env(CHECK) at $::env(CORNER), mode from $::env(SDC),\
  endpoints with slack below $::env(SLACK_MAX) ps"
set worst [dict create]
set count 0
foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max $::env(SLACK_MAX) -sort_by_slack] {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [get_property $end slack]
  set class [class_of $start $finish]
  puts $out [format "%s|%.2f|%s|%s" $class $slack $start $finish]
  if {![dict exists $worst $class]} {
    dict set worst $class [list $end $slack]
  }
  incr count
}
close $out
puts "path table: $count endpoints below $::env(SLACK_MAX) ps in [dict size $worst] classes"

set index 0
dict for {class entry} $worst {
  lassign $entry end slack
  set from [get_property $end startpoint]
  set to [get_property $end endpoint]
  with_output_to_variable report {
    report_checks -path_delay $delay -from $from -to $to -format json
  }
  set file [open $::env(OUT)_$index.json w]
  puts $file [string map [list "\"checks\"" "\"class\": \"$class\", \"checks\""] $report]
  close $file
  incr index
}
