module boundary_registers_miter
  import rl_pkg::*;
(
  input logic                      rst_n_next,
  input logic                      shadow_write_next,
  input logic [SEARCH_STAGES-1:0]  shadow_index_next,
  input logic                      shadow_high_next,
  input logic [31:0]               write_data_next,
  input logic [SEARCH_STAGES-1:0]  commit_copy_next
);

  // clock
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // inputs change after a rising edge, reset in the first cycle
  logic                     rst_n = 1'b0;
  logic                     shadow_write;
  logic [SEARCH_STAGES-1:0] shadow_index;
  logic                     shadow_high;
  logic [31:0]              write_data;
  logic [SEARCH_STAGES-1:0] commit_copy;
  logic                     checking = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    shadow_write <= shadow_write_next;
    shadow_index <= shadow_index_next;
    shadow_high <= shadow_high_next;
    write_data <= write_data_next;
    commit_copy <= commit_copy_next;
    checking <= 1'b1;
  end

  // release 2.0 and gated copies
  logic [BOUNDARY_COUNT-1:0][KEY_WIDTH-1:0] shadow [2];
  logic [BOUNDARY_COUNT-1:0][KEY_WIDTH-1:0] active [2];

  boundary_registers_frozen frozen (
    .clk          (clk),
    .rst_n        (rst_n),
    .shadow_write (shadow_write),
    .shadow_index (shadow_index),
    .shadow_high  (shadow_high),
    .write_data   (write_data),
    .commit_copy  (commit_copy),
    .shadow       (shadow[0]),
    .active       (active[0])
  );

  boundary_registers gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .shadow_write (shadow_write),
    .shadow_index (shadow_index),
    .shadow_high  (shadow_high),
    .write_data   (write_data),
    .commit_copy  (commit_copy),
    .shadow       (shadow[1]),
    .active       (active[1])
  );

  // the first rising edge resets both copies
  always_comb begin
    if (!checking) begin
      assert (!clk && !rst_n);
    end
  end

  // every boundary of both sets, in every cycle
  for (genvar i = 0; i < BOUNDARY_COUNT; i++) begin : boundary
    always_comb begin
      if (checking) begin
        assert (shadow[0][i] == shadow[1][i]);
        assert (active[0][i] == active[1][i]);
      end
    end
  end

endmodule
