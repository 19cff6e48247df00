module result_buffer
  import rl_pkg::*;
(
  input logic                         rst_n_next,
  input logic                         push_next,
  input logic [BANK_RESULT_WIDTH-1:0] push_data_next,
  input logic                         landing_credit_next
);

  // clock from the global step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // inputs change just after a rising edge, and reset is asserted at the first one
  logic                         rst_n = 1'b0;
  logic                         started = 1'b0;
  logic                         push;
  logic [BANK_RESULT_WIDTH-1:0] push_data;
  logic                         landing_credit;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    started <= 1'b1;
    push <= push_next;
    push_data <= push_data_next;
    landing_credit <= landing_credit_next;
  end

  logic                         frozen_valid;
  logic                         gated_valid;
  logic [BANK_RESULT_WIDTH-1:0] frozen_data;
  logic [BANK_RESULT_WIDTH-1:0] gated_data;
  logic                         frozen_sent;
  logic                         gated_sent;

  bank_result_buffer_frozen u_frozen (
    .clk            (clk),
    .rst_n          (rst_n),
    .push           (push),
    .push_data      (push_data),
    .landing_credit (landing_credit),
    .result_valid   (frozen_valid),
    .result_data    (frozen_data),
    .sent           (frozen_sent)
  );

  bank_result_buffer u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .push           (push),
    .push_data      (push_data),
    .landing_credit (landing_credit),
    .result_valid   (gated_valid),
    .result_data    (gated_data),
    .sent           (gated_sent)
  );

  // Entries and the result register have no reset, and the first edge loads them from control
  // flops that reset has not cleared yet, so both copies power up in the same state.
  always_comb begin
    if (!started) begin
      assume (u_frozen.data_q == u_gated.data_q);
      assume (u_frozen.entry_q == u_gated.entry_q);
      assume (u_frozen.write_pointer_q == u_gated.write_pointer_q);
      assume (u_frozen.read_pointer_q == u_gated.read_pointer_q);
      assume (u_frozen.count_q == u_gated.count_q);
      assume (u_frozen.credit_q == u_gated.credit_q);
      assume (u_frozen.valid_q == u_gated.valid_q);
    end
  end

  always_comb assert (started || !rst_n);

  // every output in every cycle
  always_comb begin
    if (started) begin
      assert (frozen_valid == gated_valid);
      assert (frozen_sent == gated_sent);
      assert (frozen_data == gated_data);
    end
  end

  // induction: control flops, entries and the result register equal
  always_comb begin
    if (started) begin
      assert (u_frozen.write_pointer_q == u_gated.write_pointer_q);
      assert (u_frozen.read_pointer_q == u_gated.read_pointer_q);
      assert (u_frozen.count_q == u_gated.count_q);
      assert (u_frozen.credit_q == u_gated.credit_q);
      assert (u_frozen.valid_q == u_gated.valid_q);
    end
    assert (u_frozen.data_q == u_gated.data_q);
    assert (u_frozen.entry_q == u_gated.entry_q);
  end

endmodule
