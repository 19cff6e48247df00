module dispatch_buffer
  import rl_pkg::*;
#(
  parameter int RANGE_COUNT = rl_pkg::RANGE_COUNT,
  localparam int BANK_WIDTH = $clog2(BANKS)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      admit,
  input  logic                      candidate_valid,
  input  logic [BANK_WIDTH-1:0]     candidate_bank,
  input  logic [DISPATCH_WIDTH-1:0] candidate_data,
  input  logic [BANKS-1:0]          queue_credit,
  output logic                      space_available,
  output logic [BANKS-1:0]          dispatch_valid,
  output logic [DISPATCH_WIDTH-1:0] dispatch_data
);

  // A key admitted in cycle t is dispatched at the earliest at the edge ending cycle
  // t + STAGES - 1, which also returns its space, so STAGES entries keep one key a cycle.
  localparam int DEPTH = $clog2(RANGE_COUNT);
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [DISPATCH_WIDTH-1:0] entry_data [DEPTH];
  logic [BANK_WIDTH-1:0]     entry_bank [DEPTH];
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [COUNT_WIDTH-1:0]    count;
  logic [COUNT_WIDTH-1:0]    space;
  logic [BANKS-1:0]          queue_credit_in;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credits;

  // Every key from the search is written at the tail, also one that passes straight to the
  // dispatch register, and the read pointer then steps over it. This keeps the late bank
  // choice off the write enables.
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (candidate_valid && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data[i] <= candidate_data;
      entry_bank[i] <= candidate_bank;
    end
  end

  // selection
  logic                      empty;
  logic                      selected_valid;
  logic [BANK_WIDTH-1:0]     selected_bank;
  logic [DISPATCH_WIDTH-1:0] selected_data;
  logic [BANKS-1:0]          bank_ready;
  logic                      fire;
  logic [BANKS-1:0]          spend;
  logic [BANK_WIDTH-1:0]     head_bank;
  logic [DISPATCH_WIDTH-1:0] head_data;

  // Entries are read through a copy of the whole array, so that no reader takes them for a
  // memory, which with a clock gate a word would have a write clock a word.
  logic [DISPATCH_WIDTH-1:0] data_copy [DEPTH];
  logic [BANK_WIDTH-1:0]     bank_copy [DEPTH];

  assign data_copy = entry_data;
  assign bank_copy = entry_bank;

  // DEPTH need not be a power of two
  always_comb begin
    head_bank = '0;
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        head_bank = bank_copy[i];
        head_data = data_copy[i];
      end
    end
  end

  assign empty = count == '0;
  assign selected_valid = !empty || candidate_valid;
  assign selected_bank = empty ? candidate_bank : head_bank;
  assign selected_data = empty ? candidate_data : head_data;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    assign bank_ready[b] = credits[b] != '0 || queue_credit_in[b];
    assign spend[b] = fire && selected_bank == b;
  end

  assign fire = selected_valid && bank_ready[selected_bank];

  // pointers, space and queue credits
  function automatic logic [POINTER_WIDTH-1:0] advance(logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space <= COUNT_WIDTH'(DEPTH);
      queue_credit_in <= '0;
      credits <= {BANKS{CREDIT_WIDTH'(QUEUE_DEPTH)}};
      dispatch_valid <= '0;
    end else begin
      if (candidate_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (fire) begin
        read_pointer <= advance(read_pointer);
      end
      count <= count + COUNT_WIDTH'(candidate_valid) - COUNT_WIDTH'(fire);
      space <= space - COUNT_WIDTH'(admit) + COUNT_WIDTH'(fire);
      queue_credit_in <= queue_credit;
      for (int b = 0; b < BANKS; b++) begin
        credits[b] <= credits[b] - CREDIT_WIDTH'(spend[b]) + CREDIT_WIDTH'(queue_credit_in[b]);
      end
      dispatch_valid <= spend;
    end
  end

  // Dispatch data is shared by the four banks, and only valid selects the bank. Its gate
  // takes selected_valid, which comes from flops, because spend settles too late for an enable.
  logic dispatch_clock;

  clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (selected_valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    dispatch_data <= selected_data;
  end

  assign space_available = space != '0;

endmodule
