module key_input_stage
  import rl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      key_valid,
  input  logic [KEY_LINK_WIDTH-1:0] key_data,
  output logic                      key_ready,

  output logic                      search_valid,
  output logic [KEY_LINK_WIDTH-1:0] search_data,
  input  logic                      search_credit
);

  localparam int FIFO_DEPTH = 2;
  localparam int INDEX_WIDTH = $clog2(FIFO_DEPTH);
  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 2);
  localparam int CREDIT_WIDTH = $clog2(KEY_BUFFER_DEPTH + 1);

  logic                      port_valid;
  logic [KEY_LINK_WIDTH-1:0] port_data;
  logic [KEY_LINK_WIDTH-1:0] fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]     entry_clock;
  logic [INDEX_WIDTH-1:0]    write_index;
  logic [INDEX_WIDTH-1:0]    read_index;
  logic [COUNT_WIDTH-1:0]    fifo_count;
  logic [COUNT_WIDTH-1:0]    fifo_count_next;
  logic                      data_from_port;
  logic [CREDIT_WIDTH-1:0]   credit_count;
  logic                      credit_available;
  logic                      fifo_empty;
  logic                      send;
  logic                      fifo_push;
  logic                      fifo_pop;
  logic                      ready_next;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= key_valid && key_ready;
  end

  always_ff @(posedge clk) begin
    port_data <= key_data;
  end

  // fifo with bypass
  assign fifo_empty = fifo_count == '0;
  assign credit_available = credit_count != '0;
  assign send = credit_available && (port_valid || !fifo_empty);
  assign fifo_push = port_valid && !(fifo_empty && credit_available);
  assign fifo_pop = send && !fifo_empty;
  assign fifo_count_next = fifo_count + COUNT_WIDTH'(fifo_push) - COUNT_WIDTH'(fifo_pop);

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : fifo_entry
    logic [KEY_LINK_WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      stored <= port_data;
    end

    assign fifo_data[entry] = stored;
  end

  // Ready is registered, so two more keys can arrive after it is computed: the one taken in
  // this cycle and the one taken in the next. It stays high only while both still fit.
  assign ready_next = fifo_count_next + COUNT_WIDTH'(key_ready) < COUNT_WIDTH'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      fifo_count <= '0;
      key_ready <= 1'b0;
    end else begin
      write_index <= write_index + INDEX_WIDTH'(fifo_push);
      read_index <= read_index + INDEX_WIDTH'(fifo_pop);
      fifo_count <= fifo_count_next;
      key_ready <= ready_next;
    end
  end

  // credits for the key buffer in the search partition
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_count <= CREDIT_WIDTH'(KEY_BUFFER_DEPTH);
    else
      credit_count <= credit_count - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(search_credit);
  end

  // key bus register
  // data_from_port copies the empty flag of the fifo for the 72 select inputs alone, so that
  // their load stays off the ready and credit logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
      data_from_port <= 1'b1;
    end else begin
      search_valid <= send;
      data_from_port <= fifo_count_next == '0;
    end
  end

  always_ff @(posedge clk) begin
    search_data <= data_from_port ? port_data : fifo_data[read_index];
  end

endmodule
