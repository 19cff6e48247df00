# rows and taps
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan: the reset synchronizers' first two stages keep their asynchronous clear, no chain
# ends on a synchronizer's first stage, and a buffer drives each scan output
set scan_exempt {*reset_sync*first_stage* *reset_sync*second_stage*}
set scan_chain_limit 400
set scan_end_exempt {*first_stage*}
set scan_out_buffer BUFx2_ASAP7_75t_L

# standard cell area to the routed layout (port buffers, clock tree, hold buffers and timing
# repair): from the synthesized netlist for the outlines, and from the placed and stitched
# netlist for the utilization check before routing
set cell_growth 1.10
set placed_cell_growth 1.06
set utilization_tolerance 1.5

# clock tree: the root cell drives the register tree and the macro tree, and delay cells go
# at the root of the register tree until each macro is clocked macro_clock_advance (ps, in
# the level's settings) ahead of the mean register latency at FF
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_delay_cell BUFx12f_ASAP7_75t_L
set macro_clock_gate_cell ICGx4_ASAP7_75t_L
set clock_max_skew 20

# timing repair margins (ps)
set setup_margin 20
set hold_margin 15

# filler cells, widest first
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
