set_thread_count $::env(THREADS)

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(TOP_DB)

# wires of the placed top from the platform's resistance and capacitance per length
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
