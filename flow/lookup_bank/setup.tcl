# outline: rows that both partitions share (2:1 die, channels of about 10 um) and the width
# for the utilization target after routing, as flow/scripts/outline.py derives them
set core_rows 632
set core_sites 1279
set core_margins {0 0 0.216 0.216}
set target_utilization 52

# routing
set signal_layers M2-M5
set top_routing_layer M5
set supply_pin_layer M5

# pins, by edge and stretch of the edge; the clock enters at the middle of the south edge
set pin_layers {M5}
set clock_pin {bottom clk_core M5}
set pin_groups {
  {bottom all {dispatch* queue_credit* rst_core_n scan_* test_mode}}
  {top all {result* node_*}}
}

# SRAM columns
set sram_master fakeram_256x64
set sram_level_step 23.0
set sram_hard_keepout 1.5
set sram_soft_keepout 5.0

# straps
set strap_pitch 5.4
set strap_offset 1.0

# placement
set place_density 0.60
