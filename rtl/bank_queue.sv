module bank_queue
  import rl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      push_valid,
  input  logic [DISPATCH_WIDTH-1:0] push_data,

  input  logic                      pop,
  output logic                      not_empty,
  output logic [DISPATCH_WIDTH-1:0] head_data,

  output logic                      credit
);

  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

  logic [DISPATCH_WIDTH-1:0] entry_q [QUEUE_DEPTH];
  logic [POINTER_WIDTH-1:0]  write_pointer_q;
  logic [POINTER_WIDTH-1:0]  read_pointer_q;
  logic [POINTER_WIDTH:0]    count_q;
  logic                      credit_q;
  logic                      full;
  logic                      push;

  assign full = (count_q == QUEUE_DEPTH[POINTER_WIDTH:0]);
  assign push = push_valid && !full;
  assign not_empty = (count_q != '0);
  assign head_data = entry_q[read_pointer_q];
  assign credit = credit_q;

  // The free entry under the write pointer takes the port every cycle, so the dispatch valid
  // only moves the pointer and the port reaches the entries through one mux.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (!full && (write_pointer_q == entry[POINTER_WIDTH-1:0]))
        entry_q[entry] <= push_data;
    end
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      credit_q <= 1'b0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= read_pointer_q + 1'b1;
      count_q <= count_q + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
      credit_q <= pop;
    end
  end

endmodule
