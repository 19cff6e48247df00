module load_monitor
  import rl_pkg::*;
#(
  localparam int WINDOW_WIDTH = 16,
  localparam int LOAD_WIDTH = 18
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [STREAMS-1:0][BANKS-1:0]       dispatched,
  input  logic [WINDOW_WIDTH-1:0]             load_window,
  input  logic [LOAD_WIDTH-1:0]               threshold,
  output logic [BANKS-1:0][LOAD_WIDTH-1:0]    load,
  output logic                                imbalance
);

  localparam int SHORTEST_WINDOW = 16;

  // window timing
  // A new LOAD_WINDOW takes effect when the running window ends.
  logic [WINDOW_WIDTH-1:0] window_length;
  logic [WINDOW_WIDTH-1:0] remaining;
  logic                    window_end;
  logic                    window_closed;

  assign window_length = (load_window < WINDOW_WIDTH'(SHORTEST_WINDOW)) ? WINDOW_WIDTH'(SHORTEST_WINDOW) : load_window;
  assign window_end = remaining == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= window_length - 1'b1;
      window_closed <= 1'b0;
    end else begin
      remaining <= window_end ? window_length - 1'b1 : remaining - 1'b1;
      window_closed <= window_end;
    end
  end

  // keys per bank, both streams
  logic load_clock;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (window_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [LOAD_WIDTH-1:0] running;
    logic [LOAD_WIDTH-1:0] total;
    logic                  running_clock;

    assign total = running + LOAD_WIDTH'(dispatched[0][b]) + LOAD_WIDTH'(dispatched[1][b]);

    // the count holds its value in any cycle without a dispatch to the bank
    clock_gate u_running_gate (
      .clk         (clk),
      .enable      (window_end || dispatched[0][b] || dispatched[1][b] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (running_clock)
    );

    always_ff @(posedge running_clock) begin
      if (!rst_n) begin
        running <= '0;
      end else begin
        running <= window_end ? '0 : total;
      end
    end

    always_ff @(posedge load_clock) begin
      if (!rst_n) begin
        load[b] <= '0;
      end else begin
        load[b] <= total;
      end
    end
  end

  // imbalance from the loads of the window that closed in the cycle before
  logic [LOAD_WIDTH-1:0] high_01;
  logic [LOAD_WIDTH-1:0] low_01;
  logic [LOAD_WIDTH-1:0] high_23;
  logic [LOAD_WIDTH-1:0] low_23;
  logic [LOAD_WIDTH-1:0] highest;
  logic [LOAD_WIDTH-1:0] lowest;
  logic [LOAD_WIDTH-1:0] spread;

  assign high_01 = (load[0] > load[1]) ? load[0] : load[1];
  assign low_01 = (load[0] > load[1]) ? load[1] : load[0];
  assign high_23 = (load[2] > load[3]) ? load[2] : load[3];
  assign low_23 = (load[2] > load[3]) ? load[3] : load[2];
  assign highest = (high_01 > high_23) ? high_01 : high_23;
  assign lowest = (low_01 < low_23) ? low_01 : low_23;
  assign spread = highest - lowest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      imbalance <= 1'b0;
    end else if (window_closed) begin
      imbalance <= spread > threshold;
    end
  end

endmodule
