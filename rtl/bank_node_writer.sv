module bank_node_writer
  import rl_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // node bus
  input  logic                        node_valid,
  input  logic [2:0]                  node_level,
  input  logic [NODE_INDEX_WIDTH-1:0] node_index,
  input  logic                        node_raw,
  input  logic [CODE_WIDTH-1:0]       node_data,
  output logic                        node_done,

  // to the levels
  output logic [LEVELS-1:0]           write_request,
  output logic [NODE_INDEX_WIDTH-1:0] write_address,
  output logic [CODE_WIDTH-1:0]       write_code,
  input  logic [LEVELS-1:0]           write_taken,

  // to the admission
  output logic                        bubble
);

  localparam int WAIT_LIMIT = 16;
  localparam int WAIT_WIDTH = 5;

  logic                        pending_q;
  logic [2:0]                  level_q;
  logic [NODE_INDEX_WIDTH-1:0] index_q;
  logic                        raw_q;
  logic [CODE_WIDTH-1:0]       data_q;
  logic [WAIT_WIDTH-1:0]       wait_q;
  logic                        done_q;
  logic                        landed;
  logic                        no_level;
  logic [CODE_WIDTH-1:0]       encoded;

  // Held registers load only with the write that they take, so between writes they keep the
  // last one instead of following the bus.
  logic held_clock;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (node_valid && !pending_q),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    level_q <= node_level;
    index_q <= node_index;
    raw_q <= node_raw;
    data_q <= node_data;
  end

  // check bits unless raw
  secded_encode u_encode (
    .data (data_q[NODE_WIDTH-1:0]),
    .code (encoded)
  );

  assign write_code = raw_q ? data_q : encoded;
  assign write_address = index_q;

  always_comb begin
    for (int level = 0; level < LEVELS; level++)
      write_request[level] = pending_q && (level_q == level[2:0]);
  end

  // a level above 5 has no SRAM and ends at once
  assign no_level = (level_q >= LEVELS[2:0]);
  assign landed = pending_q && ((write_taken != '0) || no_level);

  // One bubble is asked for once the write has waited WAIT_LIMIT cycles. It reaches the level
  // within 2 * LEVEL cycles and nothing else can use it, so the write lands then.
  assign bubble = pending_q && (wait_q == WAIT_LIMIT[WAIT_WIDTH-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      wait_q <= '0;
      done_q <= 1'b0;
    end else begin
      if (!pending_q)
        pending_q <= node_valid;
      else if (landed)
        pending_q <= 1'b0;
      if (pending_q)
        wait_q <= wait_q + 1'b1;
      else
        wait_q <= '0;
      done_q <= landed;
    end
  end

  assign node_done = done_q;

endmodule
