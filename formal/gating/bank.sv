module bank
  import rl_pkg::*;
(
  input logic                        rst_n_next,
  input logic                        test_mode_next,
  input logic                        dispatch0_valid_next,
  input logic [DISPATCH_WIDTH-1:0]   dispatch0_data_next,
  input logic                        dispatch1_valid_next,
  input logic [DISPATCH_WIDTH-1:0]   dispatch1_data_next,
  input logic                        result_credit0_next,
  input logic                        result_credit1_next,
  input logic                        node_valid_next,
  input logic [2:0]                  node_level_next,
  input logic [NODE_INDEX_WIDTH-1:0] node_index_next,
  input logic                        node_raw_next,
  input logic [CODE_WIDTH-1:0]       node_data_next
);

  localparam int QUEUE_POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int BUFFER_POINTER_WIDTH = $clog2(RESULT_BUFFER_DEPTH);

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
  logic                        dispatch0_valid;
  logic [DISPATCH_WIDTH-1:0]   dispatch0_data;
  logic                        dispatch1_valid;
  logic [DISPATCH_WIDTH-1:0]   dispatch1_data;
  logic                        result_credit0;
  logic                        result_credit1;
  logic                        node_valid;
  logic [2:0]                  node_level;
  logic [NODE_INDEX_WIDTH-1:0] node_index;
  logic                        node_raw;
  logic [CODE_WIDTH-1:0]       node_data;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    started <= 1'b1;
    test_mode <= test_mode_next;
    dispatch0_valid <= dispatch0_valid_next;
    dispatch0_data <= dispatch0_data_next;
    dispatch1_valid <= dispatch1_valid_next;
    dispatch1_data <= dispatch1_data_next;
    result_credit0 <= result_credit0_next;
    result_credit1 <= result_credit1_next;
    node_valid <= node_valid_next;
    node_level <= node_level_next;
    node_index <= node_index_next;
    node_raw <= node_raw_next;
    node_data <= node_data_next;
  end

  typedef struct packed {
    logic                         queue_credit0;
    logic                         queue_credit1;
    logic                         result0_valid;
    logic [BANK_RESULT_WIDTH-1:0] result0_data;
    logic                         result1_valid;
    logic [BANK_RESULT_WIDTH-1:0] result1_data;
    logic                         node_done;
  } bank_out_t;

  bank_out_t frozen;
  bank_out_t gated;

  lookup_bank_frozen u_frozen (
    .clk_core        (clk),
    .rst_core_n      (rst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .dispatch0_valid (dispatch0_valid),
    .dispatch0_data  (dispatch0_data),
    .dispatch1_valid (dispatch1_valid),
    .dispatch1_data  (dispatch1_data),
    .queue_credit0   (frozen.queue_credit0),
    .queue_credit1   (frozen.queue_credit1),
    .result0_valid   (frozen.result0_valid),
    .result0_data    (frozen.result0_data),
    .result1_valid   (frozen.result1_valid),
    .result1_data    (frozen.result1_data),
    .result_credit0  (result_credit0),
    .result_credit1  (result_credit1),
    .node_valid      (node_valid),
    .node_level      (node_level),
    .node_index      (node_index),
    .node_raw        (node_raw),
    .node_data       (node_data),
    .node_done       (frozen.node_done)
  );

  lookup_bank u_gated (
    .clk_core        (clk),
    .rst_core_n      (rst_n),
    .test_mode       (test_mode),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (),
    .dispatch0_valid (dispatch0_valid),
    .dispatch0_data  (dispatch0_data),
    .dispatch1_valid (dispatch1_valid),
    .dispatch1_data  (dispatch1_data),
    .queue_credit0   (gated.queue_credit0),
    .queue_credit1   (gated.queue_credit1),
    .result0_valid   (gated.result0_valid),
    .result0_data    (gated.result0_data),
    .result1_valid   (gated.result1_valid),
    .result1_data    (gated.result1_data),
    .result_credit0  (result_credit0),
    .result_credit1  (result_credit1),
    .node_valid      (node_valid),
    .node_level      (node_level),
    .node_index      (node_index),
    .node_raw        (node_raw),
    .node_data       (node_data),
    .node_done       (gated.node_done)
  );

  always_comb assert (started || !rst_n);

  // control outputs in every cycle, each result whenever it is valid
  always_comb begin
    if (started) begin
      assert (frozen.queue_credit0 == gated.queue_credit0);
      assert (frozen.queue_credit1 == gated.queue_credit1);
      assert (frozen.result0_valid == gated.result0_valid);
      assert (frozen.result1_valid == gated.result1_valid);
      assert (frozen.node_done == gated.node_done);
      if (gated.result0_valid)
        assert (frozen.result0_data == gated.result0_data);
      if (gated.result1_valid)
        assert (frozen.result1_data == gated.result1_data);
    end
  end

  // induction: admission and node writer
  always_comb begin
    if (started) begin
      assert (u_frozen.u_admit.occupancy0_q == u_gated.u_admit.occupancy0_q);
      assert (u_frozen.u_admit.occupancy1_q == u_gated.u_admit.occupancy1_q);
      assert (u_frozen.u_admit.last_stream_q == u_gated.u_admit.last_stream_q);
      assert (u_frozen.u_node_writer.pending_q == u_gated.u_node_writer.pending_q);
      assert (u_frozen.u_node_writer.wait_q == u_gated.u_node_writer.wait_q);
      assert (u_frozen.u_node_writer.done_q == u_gated.u_node_writer.done_q);
      if (u_gated.u_node_writer.pending_q) begin
        assert (u_frozen.u_node_writer.level_q == u_gated.u_node_writer.level_q);
        assert (u_frozen.u_node_writer.index_q == u_gated.u_node_writer.index_q);
        assert (u_frozen.u_node_writer.raw_q == u_gated.u_node_writer.raw_q);
        assert (u_frozen.u_node_writer.data_q == u_gated.u_node_writer.data_q);
      end
    end
  end

  // induction: queues, pointers and count equal and consistent, and every held key equal
  `define QUEUE_INVARIANTS(QUEUE) \
    always_comb begin \
      if (started) begin \
        assert (u_frozen.QUEUE.write_pointer_q == u_gated.QUEUE.write_pointer_q); \
        assert (u_frozen.QUEUE.read_pointer_q == u_gated.QUEUE.read_pointer_q); \
        assert (u_frozen.QUEUE.count_q == u_gated.QUEUE.count_q); \
        assert (u_frozen.QUEUE.credit_q == u_gated.QUEUE.credit_q); \
        assert (u_gated.QUEUE.count_q <= QUEUE_DEPTH); \
        assert (QUEUE_POINTER_WIDTH'(u_gated.QUEUE.write_pointer_q - u_gated.QUEUE.read_pointer_q) == \
                QUEUE_POINTER_WIDTH'(u_gated.QUEUE.count_q)); \
      end \
    end \
    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_``QUEUE \
      logic [QUEUE_POINTER_WIDTH-1:0] offset; \
      assign offset = QUEUE_POINTER_WIDTH'(entry) - u_gated.QUEUE.read_pointer_q; \
      always_comb begin \
        if (started && ({1'b0, offset} < u_gated.QUEUE.count_q)) \
          assert (u_frozen.QUEUE.entry_q[entry] == u_gated.QUEUE.entry_q[entry]); \
      end \
    end

  `QUEUE_INVARIANTS(u_queue0)
  `QUEUE_INVARIANTS(u_queue1)

  // induction: walk levels, as in proof walk_level
  `define LEVEL_INVARIANTS(LEVEL) \
    always_comb assume (u_frozen.LEVEL.sram_read_data == u_gated.LEVEL.sram_read_data); \
    always_comb begin \
      if (started) begin \
        assert (u_frozen.LEVEL.a_valid_q == u_gated.LEVEL.a_valid_q); \
        assert (u_frozen.LEVEL.a_read_q == u_gated.LEVEL.a_read_q); \
        assert (u_frozen.LEVEL.b_valid_q == u_gated.LEVEL.b_valid_q); \
        assert (u_frozen.LEVEL.b_read_q == u_gated.LEVEL.b_read_q); \
        assert (!u_gated.LEVEL.a_read_q || u_gated.LEVEL.a_valid_q); \
        assert (!u_gated.LEVEL.b_read_q || u_gated.LEVEL.b_valid_q); \
        if (u_gated.LEVEL.a_valid_q) begin \
          assert (u_frozen.LEVEL.a_stream_q == u_gated.LEVEL.a_stream_q); \
          assert (u_frozen.LEVEL.a_tag_q == u_gated.LEVEL.a_tag_q); \
          assert (u_frozen.LEVEL.a_context_q == u_gated.LEVEL.a_context_q); \
          assert (u_frozen.LEVEL.a_walk_q == u_gated.LEVEL.a_walk_q); \
          assert (u_frozen.LEVEL.a_best_leaf_q == u_gated.LEVEL.a_best_leaf_q); \
          assert (u_frozen.LEVEL.a_hit_q == u_gated.LEVEL.a_hit_q); \
          assert (u_frozen.LEVEL.a_corrected_q == u_gated.LEVEL.a_corrected_q); \
          assert (u_frozen.LEVEL.a_uncorrectable_q == u_gated.LEVEL.a_uncorrectable_q); \
          assert (u_frozen.LEVEL.a_partial_q == u_gated.LEVEL.a_partial_q); \
        end \
        if (u_gated.LEVEL.b_read_q) begin \
          assert (u_frozen.LEVEL.node_q == u_gated.LEVEL.node_q); \
          assert (u_frozen.LEVEL.node_corrected_q == u_gated.LEVEL.node_corrected_q); \
          assert (u_frozen.LEVEL.node_uncorrectable_q == u_gated.LEVEL.node_uncorrectable_q); \
        end \
        if (u_gated.LEVEL.b_valid_q) begin \
          assert (u_frozen.LEVEL.b_stream_q == u_gated.LEVEL.b_stream_q); \
          assert (u_frozen.LEVEL.b_tag_q == u_gated.LEVEL.b_tag_q); \
          assert (u_frozen.LEVEL.b_context_q == u_gated.LEVEL.b_context_q); \
          assert (u_frozen.LEVEL.b_walk_q == u_gated.LEVEL.b_walk_q); \
          assert (u_frozen.LEVEL.b_best_leaf_q == u_gated.LEVEL.b_best_leaf_q); \
          assert (u_frozen.LEVEL.b_hit_q == u_gated.LEVEL.b_hit_q); \
          assert (u_frozen.LEVEL.b_corrected_q == u_gated.LEVEL.b_corrected_q); \
          assert (u_frozen.LEVEL.b_uncorrectable_q == u_gated.LEVEL.b_uncorrectable_q); \
          assert (u_frozen.LEVEL.b_partial_q == u_gated.LEVEL.b_partial_q); \
        end \
      end \
    end

  `LEVEL_INVARIANTS(u_level0)
  `LEVEL_INVARIANTS(u_level1)
  `LEVEL_INVARIANTS(u_level2)
  `LEVEL_INVARIANTS(u_level3)
  `LEVEL_INVARIANTS(u_level4)
  `LEVEL_INVARIANTS(u_level5)

  // Each stream's occupancy counts its keys in the walk and its results in the buffer, which
  // bounds the buffer's count.
  function automatic int walk_keys(logic stream_bit);
    int keys;
    keys = 0;
    keys += int'(u_gated.u_level0.a_valid_q && u_gated.u_level0.a_stream_q == stream_bit);
    keys += int'(u_gated.u_level0.b_valid_q && u_gated.u_level0.b_stream_q == stream_bit);
    keys += int'(u_gated.u_level1.a_valid_q && u_gated.u_level1.a_stream_q == stream_bit);
    keys += int'(u_gated.u_level1.b_valid_q && u_gated.u_level1.b_stream_q == stream_bit);
    keys += int'(u_gated.u_level2.a_valid_q && u_gated.u_level2.a_stream_q == stream_bit);
    keys += int'(u_gated.u_level2.b_valid_q && u_gated.u_level2.b_stream_q == stream_bit);
    keys += int'(u_gated.u_level3.a_valid_q && u_gated.u_level3.a_stream_q == stream_bit);
    keys += int'(u_gated.u_level3.b_valid_q && u_gated.u_level3.b_stream_q == stream_bit);
    keys += int'(u_gated.u_level4.a_valid_q && u_gated.u_level4.a_stream_q == stream_bit);
    keys += int'(u_gated.u_level4.b_valid_q && u_gated.u_level4.b_stream_q == stream_bit);
    keys += int'(u_gated.u_level5.a_valid_q && u_gated.u_level5.a_stream_q == stream_bit);
    keys += int'(u_gated.u_level5.b_valid_q && u_gated.u_level5.b_stream_q == stream_bit);
    return keys;
  endfunction

  always_comb begin
    if (started) begin
      assert (int'(u_gated.u_admit.occupancy0_q) == walk_keys(1'b0) + int'(u_gated.u_result0.count_q));
      assert (int'(u_gated.u_admit.occupancy1_q) == walk_keys(1'b1) + int'(u_gated.u_result1.count_q));
      assert (u_gated.u_admit.occupancy0_q <= RESULT_BUFFER_DEPTH);
      assert (u_gated.u_admit.occupancy1_q <= RESULT_BUFFER_DEPTH);
    end
  end

  // induction: result buffers, control equal, held results equal and the result register equal
  // while it shows a result
  `define BUFFER_INVARIANTS(BUFFER) \
    always_comb begin \
      if (started) begin \
        assert (u_frozen.BUFFER.write_pointer_q == u_gated.BUFFER.write_pointer_q); \
        assert (u_frozen.BUFFER.read_pointer_q == u_gated.BUFFER.read_pointer_q); \
        assert (u_frozen.BUFFER.count_q == u_gated.BUFFER.count_q); \
        assert (u_frozen.BUFFER.credit_q == u_gated.BUFFER.credit_q); \
        assert (u_frozen.BUFFER.valid_q == u_gated.BUFFER.valid_q); \
        assert (BUFFER_POINTER_WIDTH'(u_gated.BUFFER.write_pointer_q - u_gated.BUFFER.read_pointer_q) == \
                BUFFER_POINTER_WIDTH'(u_gated.BUFFER.count_q)); \
        if (u_gated.BUFFER.valid_q) \
          assert (u_frozen.BUFFER.data_q == u_gated.BUFFER.data_q); \
      end \
    end \
    for (genvar entry = 0; entry < RESULT_BUFFER_DEPTH; entry++) begin : g_``BUFFER \
      logic [BUFFER_POINTER_WIDTH-1:0] offset; \
      assign offset = BUFFER_POINTER_WIDTH'(entry) - u_gated.BUFFER.read_pointer_q; \
      always_comb begin \
        if (started && ({1'b0, offset} < u_gated.BUFFER.count_q)) \
          assert (u_frozen.BUFFER.entry_q[entry] == u_gated.BUFFER.entry_q[entry]); \
      end \
    end

  `BUFFER_INVARIANTS(u_result0)
  `BUFFER_INVARIANTS(u_result1)

endmodule
