module bank_admit
  import rl_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic queue_ready0,
  input  logic queue_ready1,
  input  logic result_sent0,
  input  logic result_sent1,
  input  logic bubble,

  output logic admit,
  output logic admit_stream,
  output logic pop0,
  output logic pop1
);

  localparam int OCCUPANCY_WIDTH = $clog2(RESULT_BUFFER_DEPTH) + 1;

  // keys in the walk plus results in the buffer, per stream
  logic [OCCUPANCY_WIDTH-1:0] occupancy0_q;
  logic [OCCUPANCY_WIDTH-1:0] occupancy1_q;
  logic                       last_stream_q;
  logic                       eligible0;
  logic                       eligible1;

  // A result leaving in this cycle does not make room until the next, which keeps the check on
  // flop outputs.
  assign eligible0 = queue_ready0 && (occupancy0_q < RESULT_BUFFER_DEPTH[OCCUPANCY_WIDTH-1:0]) && !bubble;
  assign eligible1 = queue_ready1 && (occupancy1_q < RESULT_BUFFER_DEPTH[OCCUPANCY_WIDTH-1:0]) && !bubble;

  // round robin
  assign admit = eligible0 || eligible1;
  assign admit_stream = eligible1 && (!eligible0 || !last_stream_q);
  assign pop0 = admit && !admit_stream;
  assign pop1 = admit && admit_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy0_q <= '0;
      occupancy1_q <= '0;
      last_stream_q <= 1'b0;
    end else begin
      occupancy0_q <= occupancy0_q + {{(OCCUPANCY_WIDTH-1){1'b0}}, pop0} - {{(OCCUPANCY_WIDTH-1){1'b0}}, result_sent0};
      occupancy1_q <= occupancy1_q + {{(OCCUPANCY_WIDTH-1){1'b0}}, pop1} - {{(OCCUPANCY_WIDTH-1){1'b0}}, result_sent1};
      if (admit)
        last_stream_q <= admit_stream;
    end
  end

endmodule
