module range_table
  import rl_pkg::*;
#(
  parameter int RANGE_COUNT = rl_pkg::RANGE_COUNT,
  localparam int ENTRY_WIDTH = NODE_INDEX_WIDTH + $clog2(BANKS) + START_WIDTH
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 write,
  input  logic [$clog2(RANGE_COUNT)-1:0]       write_index,
  input  logic [ENTRY_WIDTH-1:0]               write_data,
  output logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0] entries
);

  // one write changes one whole entry
  for (genvar r = 0; r < RANGE_COUNT; r++) begin : range
    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (write && write_index == r) begin
        entry <= write_data;
      end
    end

    assign entries[r] = entry;
  end

endmodule
