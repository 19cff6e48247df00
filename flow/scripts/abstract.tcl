source flow/scripts/load.tcl
read_db $::env(BUILD_DIR)/final.odb

# The model leaves out the clock port's driving cell, which write_timing_model would count
# into every arc and the top counts again.
set views $::env(BUILD_DIR)/views
set source [open $::env(SDC)]
set model_sdc [open $views/model_$::env(CORNER).sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc

# one corner a session, on the routed wires
set ::clock_tree_built 1
read_sdc $views/model_$::env(CORNER).sdc
set_dont_use $::env(DONT_USE)
read_spef $::env(BUILD_DIR)/final.spef
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) \
  $views/$::env(LEVEL)_$::env(CORNER).lib
report_clock_latency -digits 1

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
}
