module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic settle_stage;
  logic timed_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The asynchronous assertion can reach second_stage at any point of the cycle, so two
  // plain flops follow it and only the second one drives logic.
  always_ff @(posedge clk) begin
    settle_stage <= second_stage;
    timed_stage <= settle_stage;
  end

  assign rst_n = timed_stage;

endmodule
