module landing_slots_miter
  import rl_pkg::*;
#(
  localparam int POINTER_WIDTH = $clog2(LANDING_SLOTS)
) (
  input logic                         rst_n_next,
  input logic                         result_valid_next,
  input logic [BANK_RESULT_WIDTH-1:0] result_data_next,
  input logic                         pop_next
);

  // clock
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // inputs change after a rising edge, reset in the first cycle
  logic                         rst_n = 1'b0;
  logic                         result_valid;
  logic [BANK_RESULT_WIDTH-1:0] result_data;
  logic                         pop;
  logic                         checking = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    result_valid <= result_valid_next;
    result_data <= result_data_next;
    pop <= pop_next;
    checking <= 1'b1;
  end

  // release 2.0 and gated copies
  logic                         available [2];
  logic [BANK_RESULT_WIDTH-1:0] head [2];

  landing_slots_frozen frozen (
    .clk          (clk),
    .rst_n        (rst_n),
    .result_valid (result_valid),
    .result_data  (result_data),
    .pop          (pop),
    .available    (available[0]),
    .head         (head[0])
  );

  landing_slots gated (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .result_valid (result_valid),
    .result_data  (result_data),
    .pop          (pop),
    .available    (available[1]),
    .head         (head[1])
  );

  // results come only against landing credits, and only a held result is popped
  always_comb begin
    assume (!pop || available[0]);
    assume (!result_valid || pop || frozen.count < LANDING_SLOTS);
  end

  // the first rising edge resets both copies
  always_comb begin
    if (!checking) begin
      assert (!clk && !rst_n);
    end
  end

  // outputs
  always_comb begin
    if (checking) begin
      assert (available[0] == available[1]);
      if (available[0]) begin
        assert (head[0] == head[1]);
      end
    end
  end

  // control state
  always_comb begin
    if (checking) begin
      assert (frozen.write_pointer == gated.write_pointer);
      assert (frozen.read_pointer == gated.read_pointer);
      assert (frozen.count == gated.count);
      assert (frozen.count <= LANDING_SLOTS);
      assert (frozen.write_pointer == POINTER_WIDTH'(frozen.read_pointer + frozen.count));
    end
  end

  // slots take no reset, so every slot written since the first reset is compared
  for (genvar i = 0; i < LANDING_SLOTS; i++) begin : slot
    logic [POINTER_WIDTH-1:0] offset;
    logic                     written = 1'b0;

    always_ff @(posedge clk) begin
      if (checking && result_valid && frozen.write_pointer == i) begin
        written <= 1'b1;
      end
    end

    assign offset = POINTER_WIDTH'(i) - frozen.read_pointer;

    always_comb begin
      if (!checking) begin
        assert (!written);
      end
      if (checking && offset < frozen.count) begin
        assert (written);
      end
      if (written) begin
        assert (frozen.slots[i] == gated.slots[i]);
      end
    end
  end

endmodule
