# outline: rows that both partitions share (2:1 die, channels of about 10 um) and the width
# that flow/scripts/outline.py gives for the utilization target after routing. The clock gates
# took the load multiplexers out of the netlist, and its cells grew by 13.2% to the routed
# layout of release 2.1 (4,829 to 5,467 um2), more than the 10% that all levels assume.
set cell_growth 1.13
set core_rows 636
set core_sites 1195
set core_margins {0 0 0.216 0.216}
set target_utilization 54

# routing
set signal_layers M2-M6
set top_routing_layer M6
set supply_pin_layer M6

# pins: keys and dispatch low, results high; banks 0 and 1 lie west, banks 2 and 3 east and
# the result output stages beyond them
set pin_layers {M4 M6}
set clock_pin {bottom clk_core M5}

# The result pins stop 2 um below the reorder buffers, which stand against the west and east
# edges from 143.7 um up. Beside a buffer an M4 pin can only leave over it on M6 between the straps,
# and with the gated netlist the route stage stopped at extraction on a short left among the
# east pins at 147.6 to 148 um.
set pin_groups {
  {left low {key0_* key1_* key_credit* bank0_dispatch* bank0_queue_credit* bank1_dispatch*
             bank1_queue_credit* rst_core_n test_mode scan_*}}
  {left 84.5-141.7 {bank0_result* bank1_result* cfg_* imbalance}}
  {right low {bank2_dispatch* bank2_queue_credit* bank3_dispatch* bank3_queue_credit*}}
  {right 84.5-141.7 {bank2_result* bank3_result* out0_* out1_* out_credit*}}
}

# reorder buffers: results land at the north end, so both stand there level with their pin
# edges toward each other, stream 0 west and stream 1 east
set sram_master fakeregfile_64x64
set sram_count 2
set sram_level_step 0.0
set sram_column_align top
set sram_hard_keepout 1.5
set sram_soft_keepout 5.0

# The reorder buffers lie at the north end, 170 um from the clock pin, behind their clock
# gates, so each 10 ps of advance at their pins costs a delay cell in front of all 6,100
# flops. Hold repair covers the rest of their 55 ps hold, and the register latency stays
# close to the bank's.
set macro_clock_advance 30

# straps: M5 at half the M6 pitch, as at 5.4 um each reorder buffer's supply current met
# too few M5 straps on its M4 stripes and dropped 0.74% of the supply (limit 0.5%)
set strap_pitch 2.7
set upper_strap_pitch 5.4
set strap_offset 1.0

# In the key window the reorder buffers draw 16.1 mW, and over them the 0.12 um straps dropped
# 0.70% (power and ir run grid_base), most of it in the two small V4 cuts of each crossing and
# in the M5 between the M6 straps. Each register file therefore takes its own M5 straps at
# 0.216 um, in pairs 1.35 um apart, so that twice as many crossings share its current.
set macro_strap_width 0.216
set macro_strap_spacing 0.216
set macro_strap_pitch 1.35
set macro_strap_offset 0.589

# A register file has no layout of its own, so the M4 of each via onto its stripes stands alone
# in the GDS. The kit's wide bar via, and any array of three cuts, fill the stripe's 96 nm, an
# even multiple of the M4 width that the deck refuses (M4.W.3). Each crossing therefore takes
# two single cuts, whose M4 is one track high, as under the core straps. With pairs 2.7 um apart
# that gave 0.4996% (run grid_fix_ir), and with pairs 1.35 um apart 0.415% on VDD and 0.396% on
# VSS (run grid_fix_ir2).
set macro_strap_unused_vias M5_M4widePWR0p864
set macro_strap_via_cuts 2

# placement
set place_density 0.65

# spare clusters on a grid over the die
set spare_grid {3 8}
