# outline: rows that both partitions share (2:1 die, channels of about 10 um) and the width
# for the utilization target after routing, as flow/scripts/outline.py derives them. The gated
# netlist's cells grew by 15.4% to the routed layout of release 2.1 (1,510 to 1,742 um2).
set cell_growth 1.15
set core_rows 636
set core_sites 1244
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
# Each level's correction and decode logic sits in the strip beside its SRAM, so the levels
# climb north in steps of half a column pitch, even ones west and odd ones east, and the
# column is centred in the die.
set sram_master fakeram_256x64
set sram_count 6
set sram_level_step 23.0
set sram_column_align middle
set sram_hard_keepout 1.5
set sram_soft_keepout 5.0

# node SRAMs clocked at least 50 ps ahead of the flops at FF, with 5 ps for routing
set macro_clock_advance 55

# straps; the rows beside the SRAM keep-outs end between two straps, and at a pitch of
# 5.4 um the SRAM clock buffers at those row ends dropped 0.57% of the supply (limit 0.5%)
set strap_pitch 2.7
set strap_offset 1.0

# placement
set place_density 0.60

# spare clusters: three along each decode strip, two of them with a spare flop, and two more
# in the middle of the die
set spare_strip_clusters 3
set spare_strip_flops 2
set spare_grid {1 2}
