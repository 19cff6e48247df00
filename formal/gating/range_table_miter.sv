module range_table_miter
  import rl_pkg::*;
#(
  localparam int ENTRY_WIDTH = NODE_INDEX_WIDTH + $clog2(BANKS) + START_WIDTH
) (
  input logic                   rst_n_next,
  input logic                   write_next,
  input logic [RANGE_WIDTH-1:0] write_index_next,
  input logic [ENTRY_WIDTH-1:0] write_data_next
);

  // clock
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // inputs change after a rising edge, reset in the first cycle
  logic                   rst_n = 1'b0;
  logic                   write;
  logic [RANGE_WIDTH-1:0] write_index;
  logic [ENTRY_WIDTH-1:0] write_data;
  logic                   checking = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    write <= write_next;
    write_index <= write_index_next;
    write_data <= write_data_next;
    checking <= 1'b1;
  end

  // release 2.0 and gated copies
  logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0] entries [2];

  range_table_frozen frozen (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (write),
    .write_index (write_index),
    .write_data  (write_data),
    .entries     (entries[0])
  );

  range_table gated (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .write       (write),
    .write_index (write_index),
    .write_data  (write_data),
    .entries     (entries[1])
  );

  // the first rising edge resets both copies
  always_comb begin
    if (!checking) begin
      assert (!clk && !rst_n);
    end
  end

  // every entry, in every cycle
  for (genvar r = 0; r < RANGE_COUNT; r++) begin : range
    always_comb begin
      if (checking) begin
        assert (entries[0][r] == entries[1][r]);
      end
    end
  end

endmodule
