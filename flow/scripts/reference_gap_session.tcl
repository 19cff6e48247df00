source flow/scripts/load.tcl
source flow/scripts/macro_clock.tcl
source flow/scripts/clock_gates.tcl

read_db $::env(DATABASE)

# the clock-tree stage's last estimate: clock wires at M5, and at the top the clock nets of
# its trial route (or of its global route, on groute.odb)
set ::clock_tree_built 1
read_constraints
release_scan_enable
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach spef $::env(CLOCK_SPEF) {
  foreach scene $corners {
    read_spef -corner $scene $spef
  }
}

# a limit of its own for the failing case
if {[info exists ::env(REFERENCE_GAP_LIMIT)]} {
  set reference_gap_limit $::env(REFERENCE_GAP_LIMIT)
}
source flow/scripts/cts_reference_gap.tcl
