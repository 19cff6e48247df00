# The fabric reset's fall at the AHB slave on the routed top, at SS and FF: every flop and clock
# gate that it reaches, and the window between the request flop and the held data's clock gate
# (scripts/reset_order.tcl), which must be -reset_order_guard or less at both corners.
# RESET_SETTINGS may name a file read after the settings. It builds nothing.
source flow/scripts/load.tcl
source flow/scripts/reset_order.tcl
if {$::env(RESET_SETTINGS) ne ""} {
  source $::env(RESET_SETTINGS)
}
read_db $::env(BUILD_DIR)/final.odb
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD_DIR)/final.spef
}
set ::clock_tree_built 1
read_constraints

set short [reset_order_short [report_reset_order $::env(RESET_REPORT)]]
if {[llength $short] > 0} {
  error "reset order: the held data's clock gate can decide before the request flop: [join $short ", "], guard $reset_order_guard ps"
}
puts "reset order: the held data's clock gate decides after the request flop by $reset_order_guard ps or more at SS and FF"
