module bank_queue
  import rl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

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
  assign credit = credit_q;

  // Entries are read through a copy of the whole array, so that no reader takes them for a
  // memory, which with a clock gate a word would have eight write clocks.
  logic [DISPATCH_WIDTH-1:0] entries [QUEUE_DEPTH];

  assign entries = entry_q;
  assign head_data = entries[read_pointer_q];

  // entries, each clocked by a push to it
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer_q == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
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
