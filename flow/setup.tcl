# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan: the reset synchronizers' first two stages keep their asynchronous clear
set scan_exempt {*reset_sync*first_stage* *reset_sync*second_stage*}
set scan_chain_limit 400

# standard cell area from the placed scan netlist to the routed layout (clock tree, hold
# buffers and timing repair), for the utilization check at placement
set cell_growth 1.15
set utilization_tolerance 1.5
