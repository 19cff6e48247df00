set_thread_count $::env(THREADS)

# stages from the clock tree on repair setup at SS and hold at SS and FF in one session
set corners {}
if {[info exists ::env(FAST_LIBERTY)]} {
  set corners {slow fast}
  define_corners {*}$corners
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
if {[llength $corners] > 0} {
  foreach library $::env(LIBERTY) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIBERTY) {
    read_liberty -corner fast $library
  }
} else {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
source flow/setup.tcl
source flow/$::env(LEVEL)/setup.tcl

proc read_constraints {} {
  read_sdc $::env(SDC)
  set_dont_use $::env(DONT_USE)
}

# Function mode holds scan_en at 0, so shift paths from one flop to the next would get no
# hold repair. The flow leaves the enable free, and sign-off's shift mode times them.
proc release_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# Design repair leaves a net under a constant alone, while sign-off reads the slew of every
# net, so the ports that the settings name are repaired with their case analysis released.
proc repair_every_net {} {
  foreach port $::repair_constant_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $::slew_margin
  if {[llength $::repair_constant_ports] > 0} {
    read_constraints
    release_scan_enable
  }
}

proc write_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
  write_def $::env(BUILD_DIR)/$stage.def
}

# setup and hold at each corner, with the clock tree's latency and skew
proc report_corners {file} {
  set channel [open $file w]
  puts $channel [format "%-8s %12s %12s %12s %12s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach scene $::corners {
    puts $channel [format "%-8s %12.1f %12.1f %12.1f %12.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $channel
  foreach scene $::corners {
    report_clock_latency -scenes $scene -digits 1 >> $file
    report_clock_skew -scenes $scene -digits 1 >> $file
  }
  puts [exec cat $file]
}
