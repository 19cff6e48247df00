# outline: edge strips around one row of partitions, die exactly twice as wide as tall
set strips {12 12 8 8}
set partition_order {u_bank0 u_bank1 u_search u_bank2 u_bank3}
set channel_limits {8 12}
set core_margins {0.216 0.216 0.216 0.216}

# routing
set signal_layers M2-M7
set top_routing_layer M7
set supply_pin_layer M9

# pins: keys in at the west edge low, results out at the east edge high, the register bus
# on the north edge and test control on the south edge
set pin_layers {M5 M6}
set clock_pin {bottom clk_core M5}
set pin_groups {
  {left low {key0_* key1_*}}
  {right high {result0_* result1_*}}
  {top all {ahb_* irq clk_fabric rst_fabric_n}}
  {bottom all {rst_core_n scan_* test_mode}}
}

# grid: M5 and M6 straps down to the bank pins (M5) and M7 to the search pins (M6), under an
# M8 and M9 mesh
set strap_pitch 10.8
set mesh_pitch 50.0

# placement
set place_density 0.55
