module bank_walk_level
  import rl_pkg::*;
#(
  parameter int LEVEL = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,

  // key entering the level, in the cycle that addresses its SRAM
  input  logic                        in_valid,
  input  logic                        in_read,
  input  logic [NODE_INDEX_WIDTH-1:0] in_address,
  input  logic                        in_stream,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  input  logic [CONTEXT_WIDTH-1:0]    in_context,
  input  logic [WALK_BITS-STRIDE*LEVEL-1:0] in_walk,
  input  logic [LEAF_WIDTH-1:0]       in_best_leaf,
  input  logic                        in_hit,
  input  logic                        in_corrected,
  input  logic                        in_uncorrectable,
  input  logic                        in_partial,

  // node write
  input  logic                        write_request,
  input  logic [NODE_INDEX_WIDTH-1:0] write_address,
  input  logic [CODE_WIDTH-1:0]       write_code,
  output logic                        write_taken,

  // key leaving the level, in the cycle that addresses the next SRAM
  output logic                        out_valid,
  output logic                        out_read,
  output logic [NODE_INDEX_WIDTH-1:0] out_address,
  output logic                        out_stream,
  output logic [TAG_WIDTH-1:0]        out_tag,
  output logic [CONTEXT_WIDTH-1:0]    out_context,
  output logic [WALK_BITS-1:0]        out_walk,
  output logic [LEAF_WIDTH-1:0]       out_best_leaf,
  output logic                        out_hit,
  output logic                        out_corrected,
  output logic                        out_uncorrectable,
  output logic                        out_partial
);

  localparam int REMAINING = WALK_BITS - STRIDE * LEVEL;
  localparam bit LAST = (LEVEL == LEVELS - 1);

  // sram port
  logic                        sram_enable;
  logic                        sram_write;
  logic [NODE_INDEX_WIDTH-1:0] sram_address;
  logic [CODE_WIDTH-1:0]       sram_read_data;

  // A write takes the cycle only when the key in the address slot does not read this level, so
  // reads never wait for writes.
  assign write_taken = write_request && !in_read;
  assign sram_enable = in_read || write_taken;
  assign sram_write = write_taken && !test_mode;
  assign sram_address = write_taken ? write_address : in_address;

  sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_code),
    .read_data  (sram_read_data)
  );

  // stage A registers
  logic                     a_valid_q;
  logic                     a_read_q;
  logic                     a_stream_q;
  logic [TAG_WIDTH-1:0]     a_tag_q;
  logic [CONTEXT_WIDTH-1:0] a_context_q;
  logic [REMAINING-1:0]     a_walk_q;
  logic [LEAF_WIDTH-1:0]    a_best_leaf_q;
  logic                     a_hit_q;
  logic                     a_corrected_q;
  logic                     a_uncorrectable_q;
  logic                     a_partial_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
      a_read_q <= 1'b0;
    end else begin
      a_valid_q <= in_valid;
      a_read_q <= in_read;
    end
  end

  // stage A data, loaded with a valid key
  logic stage_a_clock;

  clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clock)
  );

  always_ff @(posedge stage_a_clock) begin
    a_stream_q <= in_stream;
    a_tag_q <= in_tag;
    a_context_q <= in_context;
    a_walk_q <= in_walk;
    a_best_leaf_q <= in_best_leaf;
    a_hit_q <= in_hit;
    a_corrected_q <= in_corrected;
    a_uncorrectable_q <= in_uncorrectable;
    a_partial_q <= in_partial;
  end

  // read correction
  logic [NODE_WIDTH-1:0] corrected_node;
  logic                  correct_single;
  logic                  correct_double;

  secded_decode u_correct (
    .code          (sram_read_data),
    .data          (corrected_node),
    .corrected     (correct_single),
    .uncorrectable (correct_double)
  );

  // stage B registers
  logic [NODE_WIDTH-1:0]    node_q;
  logic                     node_corrected_q;
  logic                     node_uncorrectable_q;
  logic                     b_valid_q;
  logic                     b_read_q;
  logic                     b_stream_q;
  logic [TAG_WIDTH-1:0]     b_tag_q;
  logic [CONTEXT_WIDTH-1:0] b_context_q;
  logic [REMAINING-1:0]     b_walk_q;
  logic [LEAF_WIDTH-1:0]    b_best_leaf_q;
  logic                     b_hit_q;
  logic                     b_corrected_q;
  logic                     b_uncorrectable_q;
  logic                     b_partial_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
      b_read_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
      b_read_q <= a_read_q;
    end
  end

  // node, loaded with a key that read it
  logic node_clock;

  clock_gate u_node_gate (
    .clk         (clk),
    .enable      (a_read_q),
    .test_enable (scan_en),
    .gated_clk   (node_clock)
  );

  always_ff @(posedge node_clock) begin
    node_q <= corrected_node;
    node_corrected_q <= correct_single;
    node_uncorrectable_q <= correct_double;
  end

  // stage B data, loaded with a valid key
  logic stage_b_clock;

  clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (a_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clock)
  );

  always_ff @(posedge stage_b_clock) begin
    b_stream_q <= a_stream_q;
    b_tag_q <= a_tag_q;
    b_context_q <= a_context_q;
    b_walk_q <= a_walk_q;
    b_best_leaf_q <= a_best_leaf_q;
    b_hit_q <= a_hit_q;
    b_corrected_q <= a_corrected_q;
    b_uncorrectable_q <= a_uncorrectable_q;
    b_partial_q <= a_partial_q;
  end

  // node decode
  logic                        level_match;
  logic [LEAF_WIDTH-1:0]       level_leaf;
  // the last level has no child, so its external bitmap and child base stay unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        child_present;
  logic [NODE_INDEX_WIDTH-1:0] child_index;
  /* verilator lint_on UNUSEDSIGNAL */

  bank_node_decode u_node (
    .node          (node_q),
    .nibble        (b_walk_q[REMAINING-1 -: STRIDE]),
    .match         (level_match),
    .leaf          (level_leaf),
    .child_present (child_present),
    .child_index   (child_index)
  );

  // match update
  bank_match_update u_match (
    .read               (b_read_q),
    .level_match        (level_match),
    .level_leaf         (level_leaf),
    .node_corrected     (node_corrected_q),
    .node_uncorrectable (node_uncorrectable_q),
    .best_leaf_in       (b_best_leaf_q),
    .hit_in             (b_hit_q),
    .corrected_in       (b_corrected_q),
    .uncorrectable_in   (b_uncorrectable_q),
    .partial_in         (b_partial_q),
    .best_leaf_out      (out_best_leaf),
    .hit_out            (out_hit),
    .corrected_out      (out_corrected),
    .uncorrectable_out  (out_uncorrectable),
    .partial_out        (out_partial)
  );

  // key to the next level
  assign out_valid = b_valid_q;
  assign out_stream = b_stream_q;
  assign out_tag = b_tag_q;
  assign out_context = b_context_q;

  if (LAST) begin : g_last
    assign out_read = 1'b0;
    assign out_address = '0;
    assign out_walk = '0;
  end else begin : g_next
    assign out_read = b_read_q && child_present;
    assign out_address = child_index;
    assign out_walk = {b_walk_q[REMAINING-STRIDE-1:0], {(WALK_BITS-REMAINING+STRIDE){1'b0}}};
  end

endmodule
