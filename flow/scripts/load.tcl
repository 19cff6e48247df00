set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach library $::env(LIBERTY) {
  read_liberty $library
}

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/setup.tcl
source flow/$::env(LEVEL)/setup.tcl

proc read_constraints {} {
  read_sdc $::env(SDC)
  set_dont_use $::env(DONT_USE)
}

proc write_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
  write_def $::env(BUILD_DIR)/$stage.def
}
