module walk_level
  import rl_pkg::*;
(
  input logic                        rst_n_next,
  input logic                        test_mode_next,
  input logic                        in_valid_next,
  input logic                        in_read_next,
  input logic [NODE_INDEX_WIDTH-1:0] in_address_next,
  input logic                        in_stream_next,
  input logic [TAG_WIDTH-1:0]        in_tag_next,
  input logic [CONTEXT_WIDTH-1:0]    in_context_next,
  input logic [WALK_BITS-1:0]        in_walk_next,
  input logic [LEAF_WIDTH-1:0]       in_best_leaf_next,
  input logic                        in_hit_next,
  input logic                        in_corrected_next,
  input logic                        in_uncorrectable_next,
  input logic                        in_partial_next,
  input logic                        write_request_next,
  input logic [NODE_INDEX_WIDTH-1:0] write_address_next,
  input logic [CODE_WIDTH-1:0]       write_code_next
);

  // clock from the global step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // inputs change just after a rising edge, and reset is asserted at the first one
  logic                        rst_n = 1'b0;
  logic                        started = 1'b0;
  logic                        test_mode;
  logic                        in_valid;
  logic                        in_read;
  logic [NODE_INDEX_WIDTH-1:0] in_address;
  logic                        in_stream;
  logic [TAG_WIDTH-1:0]        in_tag;
  logic [CONTEXT_WIDTH-1:0]    in_context;
  logic [WALK_BITS-1:0]        in_walk;
  logic [LEAF_WIDTH-1:0]       in_best_leaf;
  logic                        in_hit;
  logic                        in_corrected;
  logic                        in_uncorrectable;
  logic                        in_partial;
  logic                        write_request;
  logic [NODE_INDEX_WIDTH-1:0] write_address;
  logic [CODE_WIDTH-1:0]       write_code;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    started <= 1'b1;
    test_mode <= test_mode_next;
    in_valid <= in_valid_next;
    in_read <= in_read_next;
    in_address <= in_address_next;
    in_stream <= in_stream_next;
    in_tag <= in_tag_next;
    in_context <= in_context_next;
    in_walk <= in_walk_next;
    in_best_leaf <= in_best_leaf_next;
    in_hit <= in_hit_next;
    in_corrected <= in_corrected_next;
    in_uncorrectable <= in_uncorrectable_next;
    in_partial <= in_partial_next;
    write_request <= write_request_next;
    write_address <= write_address_next;
    write_code <= write_code_next;
  end

  // a key reads only while it is valid, as at every level of the bank
  always_comb assume (!in_read || in_valid);

  always_comb assert (started || !rst_n);

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int REMAINING = WALK_BITS - STRIDE * level;

    typedef struct packed {
      logic                        valid;
      logic                        read;
      logic [NODE_INDEX_WIDTH-1:0] address;
      logic                        stream;
      logic [TAG_WIDTH-1:0]        tag;
      logic [CONTEXT_WIDTH-1:0]    context_bits;
      logic [WALK_BITS-1:0]        walk;
      logic [LEAF_WIDTH-1:0]       best_leaf;
      logic                        hit;
      logic                        corrected;
      logic                        uncorrectable;
      logic                        partial;
      logic                        write_taken;
    } level_out_t;

    level_out_t frozen;
    level_out_t gated;

    bank_walk_level_frozen #(.LEVEL(level)) u_frozen (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .in_valid          (in_valid),
      .in_read           (in_read),
      .in_address        (in_address),
      .in_stream         (in_stream),
      .in_tag            (in_tag),
      .in_context        (in_context),
      .in_walk           (in_walk[REMAINING-1:0]),
      .in_best_leaf      (in_best_leaf),
      .in_hit            (in_hit),
      .in_corrected      (in_corrected),
      .in_uncorrectable  (in_uncorrectable),
      .in_partial        (in_partial),
      .write_request     (write_request),
      .write_address     (write_address),
      .write_code        (write_code),
      .write_taken       (frozen.write_taken),
      .out_valid         (frozen.valid),
      .out_read          (frozen.read),
      .out_address       (frozen.address),
      .out_stream        (frozen.stream),
      .out_tag           (frozen.tag),
      .out_context       (frozen.context_bits),
      .out_walk          (frozen.walk),
      .out_best_leaf     (frozen.best_leaf),
      .out_hit           (frozen.hit),
      .out_corrected     (frozen.corrected),
      .out_uncorrectable (frozen.uncorrectable),
      .out_partial       (frozen.partial)
    );

    bank_walk_level #(.LEVEL(level)) u_gated (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .scan_en           (1'b0),
      .in_valid          (in_valid),
      .in_read           (in_read),
      .in_address        (in_address),
      .in_stream         (in_stream),
      .in_tag            (in_tag),
      .in_context        (in_context),
      .in_walk           (in_walk[REMAINING-1:0]),
      .in_best_leaf      (in_best_leaf),
      .in_hit            (in_hit),
      .in_corrected      (in_corrected),
      .in_uncorrectable  (in_uncorrectable),
      .in_partial        (in_partial),
      .write_request     (write_request),
      .write_address     (write_address),
      .write_code        (write_code),
      .write_taken       (gated.write_taken),
      .out_valid         (gated.valid),
      .out_read          (gated.read),
      .out_address       (gated.address),
      .out_stream        (gated.stream),
      .out_tag           (gated.tag),
      .out_context       (gated.context_bits),
      .out_walk          (gated.walk),
      .out_best_leaf     (gated.best_leaf),
      .out_hit           (gated.hit),
      .out_corrected     (gated.corrected),
      .out_uncorrectable (gated.uncorrectable),
      .out_partial       (gated.partial)
    );

    // same SRAM read data in both copies
    always_comb assume (u_frozen.sram_read_data == u_gated.sram_read_data);

    // The next level reads the child address only with out_read, so it is compared then.
    level_out_t frozen_shown;
    level_out_t gated_shown;

    always_comb begin
      frozen_shown = frozen;
      gated_shown = gated;
      if (!gated.read) begin
        frozen_shown.address = '0;
        gated_shown.address = '0;
      end
    end

    // control outputs in every cycle, the key whenever it is valid
    always_comb begin
      if (started) begin
        assert (frozen.valid == gated.valid);
        assert (frozen.read == gated.read);
        assert (frozen.write_taken == gated.write_taken);
        assert (!gated.read || gated.valid);
        if (gated.valid)
          assert (frozen_shown == gated_shown);
      end
    end

    // induction: control flops equal, and each stage's data equal while its key is valid
    always_comb begin
      if (started) begin
        assert (u_frozen.a_valid_q == u_gated.a_valid_q);
        assert (u_frozen.a_read_q == u_gated.a_read_q);
        assert (u_frozen.b_valid_q == u_gated.b_valid_q);
        assert (u_frozen.b_read_q == u_gated.b_read_q);
        assert (!u_gated.a_read_q || u_gated.a_valid_q);
        assert (!u_gated.b_read_q || u_gated.b_valid_q);
        if (u_gated.a_valid_q) begin
          assert (u_frozen.a_stream_q == u_gated.a_stream_q);
          assert (u_frozen.a_tag_q == u_gated.a_tag_q);
          assert (u_frozen.a_context_q == u_gated.a_context_q);
          assert (u_frozen.a_walk_q == u_gated.a_walk_q);
          assert (u_frozen.a_best_leaf_q == u_gated.a_best_leaf_q);
          assert (u_frozen.a_hit_q == u_gated.a_hit_q);
          assert (u_frozen.a_corrected_q == u_gated.a_corrected_q);
          assert (u_frozen.a_uncorrectable_q == u_gated.a_uncorrectable_q);
          assert (u_frozen.a_partial_q == u_gated.a_partial_q);
        end
        if (u_gated.b_read_q) begin
          assert (u_frozen.node_q == u_gated.node_q);
          assert (u_frozen.node_corrected_q == u_gated.node_corrected_q);
          assert (u_frozen.node_uncorrectable_q == u_gated.node_uncorrectable_q);
        end
        if (u_gated.b_valid_q) begin
          assert (u_frozen.b_stream_q == u_gated.b_stream_q);
          assert (u_frozen.b_tag_q == u_gated.b_tag_q);
          assert (u_frozen.b_context_q == u_gated.b_context_q);
          assert (u_frozen.b_walk_q == u_gated.b_walk_q);
          assert (u_frozen.b_best_leaf_q == u_gated.b_best_leaf_q);
          assert (u_frozen.b_hit_q == u_gated.b_hit_q);
          assert (u_frozen.b_corrected_q == u_gated.b_corrected_q);
          assert (u_frozen.b_uncorrectable_q == u_gated.b_uncorrectable_q);
          assert (u_frozen.b_partial_q == u_gated.b_partial_q);
        end
      end
    end
  end

endmodule
