module search_key_buffer
  import rl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      key_valid,
  input  logic [KEY_LINK_WIDTH-1:0] key_data,
  input  logic                      pop,
  output logic                      available,
  output logic [KEY_LINK_WIDTH-1:0] head,
  output logic                      key_credit
);

  localparam int POINTER_WIDTH = $clog2(KEY_BUFFER_DEPTH);
  localparam int COUNT_WIDTH = $clog2(KEY_BUFFER_DEPTH + 1);

  logic [KEY_LINK_WIDTH-1:0] entries [KEY_BUFFER_DEPTH];
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [COUNT_WIDTH-1:0]    count;

  // entries
  for (genvar i = 0; i < KEY_BUFFER_DEPTH; i++) begin : entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (key_valid && write_pointer == POINTER_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entries[i] <= key_data;
    end
  end

  // pointers and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      key_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(key_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count + COUNT_WIDTH'(key_valid) - COUNT_WIDTH'(pop);
      key_credit <= pop;
    end
  end

  assign available = count != '0;
  // Entries are read through a copy of the whole array, so that no reader takes them for a
  // memory, which with a clock gate a word would have a write clock a word.
  logic [KEY_LINK_WIDTH-1:0] entry_copy [KEY_BUFFER_DEPTH];

  assign entry_copy = entries;
  assign head = entry_copy[read_pointer];

endmodule
