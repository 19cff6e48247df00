module range_table
  import rl_pkg::*;
#(
  parameter int RANGE_COUNT = rl_pkg::RANGE_COUNT,
  localparam int ENTRY_WIDTH = NODE_INDEX_WIDTH + $clog2(BANKS) + START_WIDTH
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 write,
  input  logic [$clog2(RANGE_COUNT)-1:0]       write_index,
  input  logic [ENTRY_WIDTH-1:0]               write_data,
  output logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0] entries
);

  // one write changes one whole entry
  for (genvar r = 0; r < RANGE_COUNT; r++) begin : range
    logic [ENTRY_WIDTH-1:0] entry;
    logic                   entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && write_index == r) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_data;
      end
    end

    assign entries[r] = entry;
  end

endmodule
