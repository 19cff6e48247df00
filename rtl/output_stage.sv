module output_stage
  import rl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         read_fire,
  input  logic [RESULT_WORD_WIDTH-1:0] read_word,
  input  logic                         out_credit,
  output logic                         output_ready,
  output logic                         out_valid,
  output logic [RESULT_WORD_WIDTH-1:0] out_data
);

  localparam int CREDIT_WIDTH = $clog2(OUTPUT_FIFO_DEPTH + 1);

  logic                    out_credit_in;
  logic [CREDIT_WIDTH-1:0] credits;
  logic                    read_pending;

  // a read spends its credit when it is issued
  assign output_ready = credits != '0 || out_credit_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_credit_in <= 1'b0;
      credits <= CREDIT_WIDTH'(OUTPUT_FIFO_DEPTH);
      read_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_credit_in <= out_credit;
      credits <= credits - CREDIT_WIDTH'(read_fire) + CREDIT_WIDTH'(out_credit_in);
      read_pending <= read_fire;
      out_valid <= read_pending;
    end
  end

  // The memory output holds between reads because its read clock is gated, so the
  // output register loads it every cycle.
  always_ff @(posedge clk) begin
    out_data <= read_word;
  end

endmodule
