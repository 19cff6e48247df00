# outline: a strip under the banks that runs west to east, 157 rows by 4,838 sites at 54% after
# routing (flow/scripts/outline.py --product square)
set core_rows 157
set core_sites 4838

# pins: each bank's buses on the north edge under that bank, keys in from the west end of the
# south edge, the register bus on the west edge and the output buses on the east edge, both below
# the reorder buffers
set pin_layers {M4 M5 M6}
set clock_pin {bottom clk_core M5}
set pin_groups {
  {bottom 2-80 {key0_* key1_* key_credit*}}
  {bottom 110-150 {rst_core_n test_mode scan_*}}
  {left 0.5-12 {cfg_* imbalance}}
  {right 0.5-12 {out0_* out1_* out_credit*}}
  {top 16-56 {bank0_dispatch* bank0_queue_credit* bank0_result*}}
  {top 70-124 {bank1_dispatch* bank1_queue_credit* bank1_result*}}
  {top 138-192 {bank2_dispatch* bank2_queue_credit* bank2_result*}}
  {top 206-245 {bank3_dispatch* bank3_queue_credit* bank3_result*}}
}

# reorder buffers at the north ends of the west and east edges, as in the 2:1 block, with their
# clock gates fenced within 8 um of their pin edges (floorplan.tcl of the square's search_reorder)
set clock_gate_fence 8.0
