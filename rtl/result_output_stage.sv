module result_output_stage
  import rl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         search_valid,
  input  logic [RESULT_WORD_WIDTH-1:0] search_data,
  output logic                         search_credit,

  output logic                         result_valid,
  output logic [RESULT_WORD_WIDTH-1:0] result_data,
  input  logic                         result_ready
);

  localparam int INDEX_WIDTH = $clog2(OUTPUT_FIFO_DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;

  logic [RESULT_WORD_WIDTH-1:0] fifo_data [OUTPUT_FIFO_DEPTH];
  logic [OUTPUT_FIFO_DEPTH-1:0] entry_clock;
  logic [POINTER_WIDTH-1:0]     write_pointer;
  logic [POINTER_WIDTH-1:0]     read_pointer;
  logic                         fifo_empty;
  logic                         word_available;
  logic                         port_load;
  logic                         fifo_pop;

  // Every word is written at the write pointer, also one that goes straight on to the port
  // register, so that the write side does not depend on result_ready. A word that goes
  // straight on moves both pointers in the same cycle.
  for (genvar entry = 0; entry < OUTPUT_FIFO_DEPTH; entry++) begin : fifo_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (search_valid && write_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [RESULT_WORD_WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= search_data;
    end

    assign fifo_data[entry] = stored;
  end

  assign fifo_empty = write_pointer == read_pointer;
  assign word_available = search_valid || !fifo_empty;
  assign port_load = !result_valid || result_ready;
  assign fifo_pop = port_load && word_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      search_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(search_valid);
      read_pointer <= read_pointer + POINTER_WIDTH'(fifo_pop);
      search_credit <= fifo_pop;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else if (port_load)
      result_valid <= word_available;
  end

  // the data load leaves out word_available, so that the wide enable stays off the pointer path
  always_ff @(posedge clk) begin
    if (port_load)
      result_data <= fifo_empty ? search_data : fifo_data[read_pointer[INDEX_WIDTH-1:0]];
  end

endmodule
