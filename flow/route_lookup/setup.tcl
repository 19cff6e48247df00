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
# The top keeps every signal pin where release 2.2 put it, so that a top laid out again gives
# chip integration the same abstract; the groups below placed them then (scripts/pin_file.py).
set pin_file flow/route_lookup/pins.txt
set pin_groups {
  {left low {key0_* key1_*}}
  {right high {result0_* result1_*}}
  {top all {ahb_* irq clk_fabric rst_fabric_n}}
  {bottom all {rst_core_n scan_* test_mode}}
}

# grid: M5 and M6 straps down to the bank pins (M5) and M7 to the search pins (M6), under an
# M8 and M9 mesh
set strap_pitch 10.8
# The banks draw their current through the top's M6 and M7 straps. At 0.288 um and 10.8 um
# apart the M6 straps between the M7 straps and the bank pins dropped most of 38 mV, so M6
# takes 0.544 um straps every 5.4 um, and M7 every 2.7 um, one pair for each pair of bank pins.
set upper_strap_pitch 5.4
set vertical_strap_pitch 2.7
# Sign-off feeds a partition's current into its pins along the row through its middle, and each
# 0.1 um of M5 pin between that row and the nearest M6 strap of a rail cost about 1 mV there.
# The floorplan sets the M6 offset from the placed banks so that one pair straddles that row,
# the supply strap's centre 0.28 um above it and the ground strap's 0.336 um below it, which
# evens out the two rails' drop. Every pair must also stand at least 1.1 um clear of the
# banks' pin rows, where a pair takes the router's pin vias (shorts at 1 um). Where a row count
# brings a strap onto a pin row, the floorplan takes the M6 pitch down in steps of 0.05 um until
# both rules hold (646 rows: 5.3 um).
set horizontal_strap_width 0.544
set horizontal_strap_spacing 0.072
set middle_row_block lookup_bank
set middle_row_supply_gap 0.28
set pin_row_clearance 1.1
# The M8 and M9 mesh carries the banks' current to bumps 50 um apart for each rail. With two
# 1.6 um straps per rail every 50 um, M7 ran 25 um between M8 straps and the drop at the banks
# was 9.7% against 1.5%. Both layers therefore take their widest straps (2 um) at the least
# spacing for that width (1 um), every 6 um for each rail, and a bump's pad covers two or three
# straps of its rail.
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_m8_pitch 6.0
set mesh_m9_pitch 6.0
# bumps of each rail on a square grid, the ground bumps half a pitch east of the supply bumps,
# and sign-off feeds a rail at its M9 straps under each pad
set bump_pitch 50.0
set bump_pad 16.0

# placement
set place_density 0.55
# After global placement each key port register, and the gates up to this many between it and
# its pin (buffers not counted), move to the pin's height in the column that the placer chose
# (scripts/key_placement.tcl): the placer had put some 75 um below their pins, short of the tree
# stage's floor.
set key_register_depth 2

# spare clusters: the grid's four columns fall in the four channels between the partitions,
# so that the west and east strips keep their room for the key and result port buffers
set spare_grid {4 3}

# scan: the core flops on six chains and the fabric flops on one, in port order
set scan_clock_chains {clk_core 6 clk_fabric 1}

# The chains are ordered again along the clock tree, and within a leaf the next flop is the
# nearest at least this far away (um). Shift paths between closer neighbours came out just under
# the hold margin.
set scan_reorder_hop 3.5

# clock tree: the spread allowed between the partitions' flops and the mean of the top's core
# registers
set block_balance_tolerance 10

# least setup of a key input at SS after the tree stage's repair (ps)
# The tree stage pads the key nets to hold_margin, as the trim after routing leaves them, so its
# estimate stands near the routed figure, and a top short here cannot make the floor at global
# route.
set key_setup_floor_cts 10

# repair
# Both modes hold test_mode constant, so design repair passed over its net, which runs over the
# partitions to their unbuffered test_mode pins (26 fF each), and sign-off read u_bank1/test_mode
# at 214.3 ps against its 214 ps limit. The top repairs it with the constant released, and keeps
# 10% under every slew limit.
set repair_constant_ports {test_mode}
set slew_margin 10
set port_buffer_cell BUFx2_ASAP7_75t_L

# hold repair of the key inputs at global route, above hold_margin (ps), so that the trim after
# routing finds padding to take off rather than nets under the margin
# The key nets are timed on a trial detailed route at global route (scripts/top_route.tcl), so
# the margin only covers the difference between the trial and the final route. Each ps of hold
# padding at FF costs about 2 ps of setup at SS on a key net in LVT.
set key_hold_margin 17

# least setup of a key input at SS after global route and its repair (ps)
set key_setup_floor_groute 10

# The fabric reset pin reaches the AHB slave's request flop and the held data's clock gate
# through gates of their own, and the clock gate must see its fall no earlier than the flop
# (scripts/reset_order.tcl). The first routed tops left windows of 4.4 ps (2:1) and 4.6 ps
# (square) at SS with both paths at their derated extremes, so the route stage's last step
# puts up to reset_order_buffers of these ahead of the clock gate's enable until it decides
# reset_order_guard (ps) after the flop at both corners.
set reset_order_guard 5
set reset_order_buffer BUFx2_ASAP7_75t_L
set reset_order_buffers 4

# Where the best reference register of the hand-off SDCs lies more than reference_trim_target (ps)
# off the helper's pin, the clock-tree stage and the trim after routing try the leaf buffers of
# the best candidate registers in their other Vt, and the clock-tree stage also one size up and
# down, one leaf a round (scripts/reference_trim.tcl).
set reference_trim_target 1.0
set reference_trim_candidates 400
set reference_trim_rounds 4
