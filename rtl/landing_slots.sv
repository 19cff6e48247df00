module landing_slots
  import rl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         result_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] result_data,
  input  logic                         pop,
  output logic                         available,
  output logic [BANK_RESULT_WIDTH-1:0] head
);

  localparam int POINTER_WIDTH = $clog2(LANDING_SLOTS);
  localparam int COUNT_WIDTH = $clog2(LANDING_SLOTS + 1);

  logic [BANK_RESULT_WIDTH-1:0] slots [LANDING_SLOTS];
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic [COUNT_WIDTH-1:0]       count;

  // slots
  for (genvar i = 0; i < LANDING_SLOTS; i++) begin : slot
    logic slot_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slots[i] <= result_data;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(result_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count + COUNT_WIDTH'(result_valid) - COUNT_WIDTH'(pop);
    end
  end

  assign available = count != '0;
  // Slots are read through a copy of the whole array, so that no reader takes them for a
  // memory, which with a clock gate a word would have a write clock a word.
  logic [BANK_RESULT_WIDTH-1:0] slot_copy [LANDING_SLOTS];

  assign slot_copy = slots;
  assign head = slot_copy[read_pointer];

endmodule
