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

# The clock tree stage orders the chains again along the tree, and within a leaf the next flop
# is the nearest at least this far away (um), as shift paths between closer neighbours came out
# just under the hold margin at the top.
set scan_reorder_hop 3.5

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

# Register clock gates take a cell by the registers behind them: ICGx1 up to 8, where the gate
# drives one leaf cluster, and ICGx4 above, where it drives a subtree in place of a tree buffer.
# Behind ICGx1 the early-to-late spread of the top's clk_fabric groups (15 to 32 registers) came
# out 4.2 ps wider at SS than on the ungated branches (design review, row 51). After the tree,
# a group whose mean arrival at SS lies more than clock_gate_tolerance (ps) off the ungated
# registers of its clock gets a delay cell in front of its gate or moves its gate up the tree.
set clock_gate_cells {ICGx1_ASAP7_75t_L 8 ICGx4_ASAP7_75t_L}
set clock_gate_tolerance 10

# The clock-tree stage stops when the best reference register of a clock for the hand-off SDCs
# lies more than this (ps) off the helper's pin at either edge, at SS or FF, on its estimate.
# The hand-off tolerance is 2 ps, and routing moved the top's best register from 1.03 to
# 1.99 ps off in release 2.1.
set reference_gap_limit 1.5

# timing repair margins (ps), the slew margin of design repair (percent of each pin's limit),
# and the input ports that design repair takes with their case analysis released
set setup_margin 20
set hold_margin 15
set slew_margin 0
set repair_constant_ports {}

# spare cells: a cluster's mix, its tie cell and the spare flop of the decode strips
# The kit has no MUX2, so AO22 stands for a multiplexer, and BUFx4 drives a byte-wide load.
set spare_cells {
  INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
  XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L OR2x2_ASAP7_75t_L OA21x2_ASAP7_75t_L
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_flop SDFHx1_ASAP7_75t_L
set spare_cluster_width 3.0
set spare_cluster_spacing 6.0
set spare_halo 1.0
set spare_step 1.08
set spare_strip_clusters 0
set spare_strip_flops 0

# filler cells, widest first
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
