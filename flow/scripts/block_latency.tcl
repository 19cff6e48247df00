source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl
read_db $::env(BUILD_DIR)/final.odb

# the timing model's own constraints and wires, one corner a session
set ::clock_tree_built 1
read_sdc $::env(BUILD_DIR)/views/model_$::env(CORNER).sdc
read_spef $::env(BUILD_DIR)/final.spef

set pins [register_clock_pins]
if {[llength $pins] == 0} {
  error "block latency: $::env(LEVEL) has no register clock pin"
}
set scene [[lindex [sta::scenes] 0] name]
set latency [mean_register_latency $pins $scene]

set channel [open $::env(LATENCY_REPORT).tmp w]
puts $channel [format "%s %s %.1f %d" $::env(LEVEL) $::env(CORNER) $latency [llength $pins]]
close $channel
file rename -force $::env(LATENCY_REPORT).tmp $::env(LATENCY_REPORT)
