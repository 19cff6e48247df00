module dispatch_buffer_miter
  import rl_pkg::*;
#(
  localparam int BANK_WIDTH = $clog2(BANKS),
  localparam int DEPTH = SEARCH_STAGES
) (
  input logic                      rst_n_next,
  input logic                      admit_next,
  input logic [BANK_WIDTH-1:0]     candidate_bank_next,
  input logic [DISPATCH_WIDTH-1:0] candidate_data_next,
  input logic [BANKS-1:0]          queue_credit_next
);

  // clock
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // inputs change after a rising edge, reset in the first cycle
  logic                      rst_n = 1'b0;
  logic                      admit;
  logic [BANK_WIDTH-1:0]     candidate_bank;
  logic [DISPATCH_WIDTH-1:0] candidate_data;
  logic [BANKS-1:0]          queue_credit;
  logic                      checking = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    admit <= admit_next;
    candidate_bank <= candidate_bank_next;
    candidate_data <= candidate_data_next;
    queue_credit <= queue_credit_next;
    checking <= 1'b1;
  end

  // keys admitted reach the buffer after the search stages, and only while there is space
  logic [DEPTH-2:0] flight;
  logic             candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[DEPTH-3:0], admit};
    end
  end

  assign candidate_valid = flight[DEPTH-2];

  // release 2.0 and gated copies
  logic                      space_available [2];
  logic [BANKS-1:0]          dispatch_valid [2];
  logic [DISPATCH_WIDTH-1:0] dispatch_data [2];

  dispatch_buffer_frozen frozen (
    .clk             (clk),
    .rst_n           (rst_n),
    .admit           (admit),
    .candidate_valid (candidate_valid),
    .candidate_bank  (candidate_bank),
    .candidate_data  (candidate_data),
    .queue_credit    (queue_credit),
    .space_available (space_available[0]),
    .dispatch_valid  (dispatch_valid[0]),
    .dispatch_data   (dispatch_data[0])
  );

  dispatch_buffer gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .admit           (admit),
    .candidate_valid (candidate_valid),
    .candidate_bank  (candidate_bank),
    .candidate_data  (candidate_data),
    .queue_credit    (queue_credit),
    .space_available (space_available[1]),
    .dispatch_valid  (dispatch_valid[1]),
    .dispatch_data   (dispatch_data[1])
  );

  always_comb begin
    assume (!admit || space_available[0]);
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
      assert (space_available[0] == space_available[1]);
      assert (dispatch_valid[0] == dispatch_valid[1]);
      if (dispatch_valid[0] != '0) begin
        assert (dispatch_data[0] == dispatch_data[1]);
      end
    end
  end

  // control state
  always_comb begin
    if (checking) begin
      assert (frozen.space + frozen.count + $countones(flight) == DEPTH);
      assert (frozen.read_pointer < DEPTH);
      assert (frozen.write_pointer == (frozen.read_pointer + frozen.count) % DEPTH);
      assert (frozen.write_pointer == gated.write_pointer);
      assert (frozen.read_pointer == gated.read_pointer);
      assert (frozen.count == gated.count);
      assert (frozen.space == gated.space);
      assert (frozen.queue_credit_in == gated.queue_credit_in);
      assert (frozen.credits == gated.credits);
    end
  end

  // entries take no reset, so every entry written since the first reset is compared
  for (genvar i = 0; i < DEPTH; i++) begin : entry
    logic [3:0] offset;
    logic       written = 1'b0;

    always_ff @(posedge clk) begin
      if (checking && candidate_valid && frozen.write_pointer == i) begin
        written <= 1'b1;
      end
    end

    assign offset = (i >= frozen.read_pointer) ? 4'(i - frozen.read_pointer) :
                                                 4'(i + DEPTH - frozen.read_pointer);

    always_comb begin
      if (!checking) begin
        assert (!written);
      end
      if (checking && offset < frozen.count) begin
        assert (written);
      end
      if (written) begin
        assert (frozen.entry_data[i] == gated.entry_data[i]);
        assert (frozen.entry_bank[i] == gated.entry_bank[i]);
      end
    end
  end

endmodule
