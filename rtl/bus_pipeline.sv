module bus_pipeline #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1,
  // The payload splits into LANES equal lanes, and lane n loads only when control bit
  // VALID_LSB + n, its valid, is high. With no lanes the payload loads every cycle.
  parameter int LANES = 0,
  parameter int VALID_LSB = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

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
  if (LANES == 0) begin : payload
    always_ff @(posedge clk) begin
      data_out <= data_in;
    end
  end else begin : payload
    localparam int LANE_WIDTH = DATA_WIDTH / LANES;

    for (genvar lane = 0; lane < LANES; lane++) begin : payload_lane
      logic lane_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (control_in[VALID_LSB + lane]),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        data_out[lane * LANE_WIDTH +: LANE_WIDTH] <= data_in[lane * LANE_WIDTH +: LANE_WIDTH];
      end
    end
  end

endmodule
