# outline: the four banks west to east over the search_reorder strip, square die, channels of
# about 10 um between the banks and between the banks and the strip
set strips {12 12 8 8}
set bank_row {u_bank0 u_bank1 u_bank2 u_bank3}
set strip_partition u_search
set square_channel 10.0

# pins: keys in at the west edge and results out at the east edge, both beside the strip,
# the register bus on the north edge and test control on the south edge
set pin_groups {
  {left 2-54 {key0_* key1_*}}
  {right 2-54 {result0_* result1_*}}
  {top all {ahb_* irq clk_fabric rst_fabric_n}}
  {bottom all {rst_core_n scan_* test_mode}}
}
# every signal pin where release 2.3 put it (the groups above placed them then)
set pin_file flow/square/route_lookup/pins.txt

# spare clusters: four columns and four rows over the die
set spare_grid {4 4}

# least setup of a key input at SS after the tree stage (ps)
# The key valid inputs pass an AND3 ahead of their port registers and stood at 8.3 and 9.2 ps after
# the square's tree stage, and at 15.1 and 14.4 ps after global route on the trial route's wires,
# above the flow's floor of 10 ps there (key_setup_floor_groute), which stays. With the pins of
# release 2.3 and the key registers at their pins' height the valids stood at 4.8 and 5.8 ps after
# the tree stage; the floor here takes the 5.2 ps or more that global route added to them.
set key_setup_floor_cts 4

# The bumps' columns stand so that the middle of the strip, where sign-off feeds the current of
# search_reorder (x = 139.05 um), lies midway between a supply and a ground column. With columns
# from half a pitch in, as on the 2:1 die, that point stood 14.1 um from the nearest supply
# column and the top dropped 1.54% of VDD there (limit 1.5%). A supply column on the point itself
# left its ground 24.8 um away and bank 0's 27 um away (the westmost ground column was not written
# then), and the top dropped 1.78% of VSS at that bank.
# The first supply column is at 139.05 - 12.5 - 2 x 50 um.
set bump_first_column 26.55
