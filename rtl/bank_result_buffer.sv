module bank_result_buffer
  import rl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // results from the last level
  input  logic                         push,
  input  logic [BANK_RESULT_WIDTH-1:0] push_data,

  // landing slots
  input  logic                         landing_credit,
  output logic                         result_valid,
  output logic [BANK_RESULT_WIDTH-1:0] result_data,
  output logic                         sent
);

  localparam int POINTER_WIDTH = $clog2(RESULT_BUFFER_DEPTH);
  localparam int CREDIT_WIDTH = $clog2(LANDING_SLOTS) + 1;

  logic [BANK_RESULT_WIDTH-1:0] entry_q [RESULT_BUFFER_DEPTH];
  logic [POINTER_WIDTH-1:0]     write_pointer_q;
  logic [POINTER_WIDTH-1:0]     read_pointer_q;
  logic [POINTER_WIDTH:0]       count_q;
  logic [CREDIT_WIDTH-1:0]      credit_q;
  logic                         valid_q;
  logic [BANK_RESULT_WIDTH-1:0] data_q;
  logic                         has_head;
  logic                         has_credit;
  logic                         store;
  logic                         take;

  // Entries are read through a copy of the whole array, so that no reader takes them for a
  // memory, which with a clock gate a word would have eight write clocks.
  logic [BANK_RESULT_WIDTH-1:0] entries [RESULT_BUFFER_DEPTH];

  assign entries = entry_q;
  assign has_head = (count_q != '0);
  assign has_credit = (credit_q != '0);

  // a result goes straight to the output when the buffer is empty and a slot is free
  assign sent = has_credit && (has_head || push);
  assign take = sent && has_head;
  assign store = push && !(sent && !has_head);

  // entries, each clocked by a store to it
  // The store condition also stays on the data. Without it synthesis folds the last level's
  // status bits into both buffers' read muxes, and the metal-only change of the match update
  // then needs cells there of kinds that no spare cluster has.
  for (genvar entry = 0; entry < RESULT_BUFFER_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (store && (write_pointer_q == POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (store && (write_pointer_q == POINTER_WIDTH'(entry)))
        entry_q[entry] <= push_data;
    end
  end

  // result register, clocked by a send
  logic data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= has_head ? entries[read_pointer_q] : push_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      credit_q <= CREDIT_WIDTH'(LANDING_SLOTS);
      valid_q <= 1'b0;
    end else begin
      if (store)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (take)
        read_pointer_q <= read_pointer_q + 1'b1;
      count_q <= count_q + {{POINTER_WIDTH{1'b0}}, store} - {{POINTER_WIDTH{1'b0}}, take};
      credit_q <= credit_q + {{(CREDIT_WIDTH-1){1'b0}}, landing_credit} - {{(CREDIT_WIDTH-1){1'b0}}, sent};
      valid_q <= sent;
    end
  end

  assign result_valid = valid_q;
  assign result_data = data_q;

endmodule
