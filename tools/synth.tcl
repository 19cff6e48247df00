# gatesyn script; the make include passes every setting through the environment

set_thread_count $env(THREADS)

foreach library $env(SYNTH_LIBERTY) {
  read_liberty $library
}

# scan twins are put in after the floorplan, and DFFHQx4 has none
set_dont_use $env(SYNTH_DONT_USE)

# registers stay one to one with the RTL, as the sign-off checks pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) -library_dir $env(SYNTH_RTL_DIR) $env(SYNTH_SOURCES)

read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# instantiated clock gates stay, also those that are always open
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -stages $env(SYNTH_STAGES)

report_results > $env(SYNTH_REPORTS)/results.txt
report_cell_usage > $env(SYNTH_REPORTS)/cells.txt
report_estimate > $env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/paths.txt
write_netlist $env(SYNTH_NETLIST)
