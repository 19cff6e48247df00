module gating_clock (
  output reg clk
);

  // read by read_verilog, whose gclk flops step once in every solver step
  (* gclk *) reg global_clock;

  initial clk = 1'b0;

  always @(posedge global_clock) begin
    clk <= !clk;
  end

endmodule
