module bus_pipeline #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // valid and credit bits
  always_ff @(posedge clk) begin
    if (!rst_n)
      control_out <= '0;
    else
      control_out <= control_in;
  end

  // payload, qualified by its valid bit
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
