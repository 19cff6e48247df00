module node_writer
  import rl_pkg::*;
(
  input logic                        rst_n_next,
  input logic                        node_valid_next,
  input logic [2:0]                  node_level_next,
  input logic [NODE_INDEX_WIDTH-1:0] node_index_next,
  input logic                        node_raw_next,
  input logic [CODE_WIDTH-1:0]       node_data_next,
  input logic [LEVELS-1:0]           write_taken_next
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
  logic                        node_valid;
  logic [2:0]                  node_level;
  logic [NODE_INDEX_WIDTH-1:0] node_index;
  logic                        node_raw;
  logic [CODE_WIDTH-1:0]       node_data;
  logic [LEVELS-1:0]           write_taken;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    started <= 1'b1;
    node_valid <= node_valid_next;
    node_level <= node_level_next;
    node_index <= node_index_next;
    node_raw <= node_raw_next;
    node_data <= node_data_next;
    write_taken <= write_taken_next;
  end

  typedef struct packed {
    logic                        done;
    logic [LEVELS-1:0]           request;
    logic [NODE_INDEX_WIDTH-1:0] address;
    logic [CODE_WIDTH-1:0]       code;
    logic                        bubble;
  } writer_out_t;

  writer_out_t frozen;
  writer_out_t gated;

  bank_node_writer_frozen u_frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .node_valid    (node_valid),
    .node_level    (node_level),
    .node_index    (node_index),
    .node_raw      (node_raw),
    .node_data     (node_data),
    .node_done     (frozen.done),
    .write_request (frozen.request),
    .write_address (frozen.address),
    .write_code    (frozen.code),
    .write_taken   (write_taken),
    .bubble        (frozen.bubble)
  );

  bank_node_writer u_gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .node_valid    (node_valid),
    .node_level    (node_level),
    .node_index    (node_index),
    .node_raw      (node_raw),
    .node_data     (node_data),
    .node_done     (gated.done),
    .write_request (gated.request),
    .write_address (gated.address),
    .write_code    (gated.code),
    .write_taken   (write_taken),
    .bubble        (gated.bubble)
  );

  always_comb assert (started || !rst_n);

  // control outputs in every cycle, address and code whenever a level is asked to write
  always_comb begin
    if (started) begin
      assert (frozen.done == gated.done);
      assert (frozen.request == gated.request);
      assert (frozen.bubble == gated.bubble);
      if (gated.request != '0)
        assert (frozen == gated);
    end
  end

  // induction: control flops equal, and the held write equal while it is pending
  always_comb begin
    if (started) begin
      assert (u_frozen.pending_q == u_gated.pending_q);
      assert (u_frozen.wait_q == u_gated.wait_q);
      assert (u_frozen.done_q == u_gated.done_q);
      if (u_gated.pending_q) begin
        assert (u_frozen.level_q == u_gated.level_q);
        assert (u_frozen.index_q == u_gated.index_q);
        assert (u_frozen.raw_q == u_gated.raw_q);
        assert (u_frozen.data_q == u_gated.data_q);
      end
    end
  end

endmodule
