module queue
  import rl_pkg::*;
(
  input logic                      rst_n_next,
  input logic                      push_valid_next,
  input logic [DISPATCH_WIDTH-1:0] push_data_next,
  input logic                      pop_next
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  // clock from the global step
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // inputs change just after a rising edge, and reset is asserted at the first one
  logic                      rst_n = 1'b0;
  logic                      started = 1'b0;
  logic                      push_valid;
  logic [DISPATCH_WIDTH-1:0] push_data;
  logic                      pop;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    started <= 1'b1;
    push_valid <= push_valid_next;
    push_data <= push_data_next;
    pop <= pop_next;
  end

  logic                      frozen_not_empty;
  logic                      gated_not_empty;
  logic [DISPATCH_WIDTH-1:0] frozen_head;
  logic [DISPATCH_WIDTH-1:0] gated_head;
  logic                      frozen_credit;
  logic                      gated_credit;

  bank_queue_frozen u_frozen (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_valid (push_valid),
    .push_data  (push_data),
    .pop        (pop),
    .not_empty  (frozen_not_empty),
    .head_data  (frozen_head),
    .credit     (frozen_credit)
  );

  bank_queue u_gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push_valid (push_valid),
    .push_data  (push_data),
    .pop        (pop),
    .not_empty  (gated_not_empty),
    .head_data  (gated_head),
    .credit     (gated_credit)
  );

  // the admission pops only a queue that holds a key
  always_comb assume (!pop || !rst_n || gated_not_empty);

  always_comb assert (started || !rst_n);

  // control outputs in every cycle, the head whenever the queue holds a key
  always_comb begin
    if (started) begin
      assert (frozen_not_empty == gated_not_empty);
      assert (frozen_credit == gated_credit);
      if (gated_not_empty)
        assert (frozen_head == gated_head);
    end
  end

  // induction: pointers and count equal and consistent, and every held entry equal
  always_comb begin
    if (started) begin
      assert (u_frozen.write_pointer_q == u_gated.write_pointer_q);
      assert (u_frozen.read_pointer_q == u_gated.read_pointer_q);
      assert (u_frozen.count_q == u_gated.count_q);
      assert (u_frozen.credit_q == u_gated.credit_q);
      assert (u_gated.count_q <= QUEUE_DEPTH);
      assert (POINTER_WIDTH'(u_gated.write_pointer_q - u_gated.read_pointer_q) ==
              POINTER_WIDTH'(u_gated.count_q));
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic [POINTER_WIDTH-1:0] offset;

    assign offset = POINTER_WIDTH'(entry) - u_gated.read_pointer_q;

    always_comb begin
      if (started && ({1'b0, offset} < u_gated.count_q))
        assert (u_frozen.entry_q[entry] == u_gated.entry_q[entry]);
    end
  end

endmodule
