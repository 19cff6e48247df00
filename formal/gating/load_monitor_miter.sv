module load_monitor_miter
  import rl_pkg::*;
#(
  localparam int WINDOW_WIDTH = 16,
  localparam int LOAD_WIDTH = 18
) (
  input logic                          rst_n_next,
  input logic [STREAMS-1:0][BANKS-1:0] dispatched_next,
  input logic [WINDOW_WIDTH-1:0]       load_window_next,
  input logic [LOAD_WIDTH-1:0]         threshold_next
);

  // clock
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // inputs change after a rising edge, reset in the first cycle
  logic                          rst_n = 1'b0;
  logic [STREAMS-1:0][BANKS-1:0] dispatched;
  logic [WINDOW_WIDTH-1:0]       load_window;
  logic [LOAD_WIDTH-1:0]         threshold;
  logic                          checking = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    dispatched <= dispatched_next;
    load_window <= load_window_next;
    threshold <= threshold_next;
    checking <= 1'b1;
  end

  // release 2.0 and gated copies
  logic [BANKS-1:0][LOAD_WIDTH-1:0] load [2];
  logic                             imbalance [2];

  load_monitor_frozen frozen (
    .clk         (clk),
    .rst_n       (rst_n),
    .dispatched  (dispatched),
    .load_window (load_window),
    .threshold   (threshold),
    .load        (load[0]),
    .imbalance   (imbalance[0])
  );

  load_monitor gated (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .dispatched  (dispatched),
    .load_window (load_window),
    .threshold   (threshold),
    .load        (load[1]),
    .imbalance   (imbalance[1])
  );

  // the first rising edge resets both copies
  always_comb begin
    if (!checking) begin
      assert (!clk && !rst_n);
    end
  end

  // outputs and window state, in every cycle
  always_comb begin
    if (checking) begin
      assert (load[0] == load[1]);
      assert (imbalance[0] == imbalance[1]);
      assert (frozen.remaining == gated.remaining);
      assert (frozen.window_closed == gated.window_closed);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    always_comb begin
      if (checking) begin
        assert (frozen.bank[b].running == gated.bank[b].running);
      end
    end
  end

endmodule
