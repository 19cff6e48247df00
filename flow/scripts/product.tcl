# A stage of a derivative product: the stage script runs as for the 2:1 block, and wherever it
# reads a level's settings, the product's settings for that level follow and override them.
proc product_settings {command code result op} {
  if {![info exists ::env(LEVEL)] || [lindex $command 0] ne "source"} {
    return
  }
  if {[lindex $command end] eq "flow/$::env(LEVEL)/setup.tcl"} {
    uplevel 1 [list source "flow/$::env(PRODUCT)/$::env(LEVEL)/setup.tcl"]
  }
}
trace add execution source leave product_settings

source $::env(STAGE_SCRIPT)
