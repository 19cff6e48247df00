module search_key_buffer_miter
  import rl_pkg::*;
#(
  localparam int POINTER_WIDTH = $clog2(KEY_BUFFER_DEPTH)
) (
  input logic                      rst_n_next,
  input logic                      key_valid_next,
  input logic [KEY_LINK_WIDTH-1:0] key_data_next,
  input logic                      pop_next
);

  // clock
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // inputs change after a rising edge, reset in the first cycle
  logic                      rst_n = 1'b0;
  logic                      key_valid;
  logic [KEY_LINK_WIDTH-1:0] key_data;
  logic                      pop;
  logic                      checking = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    key_valid <= key_valid_next;
    key_data <= key_data_next;
    pop <= pop_next;
    checking <= 1'b1;
  end

  // release 2.0 and gated copies
  logic                      available [2];
  logic [KEY_LINK_WIDTH-1:0] head [2];
  logic                      key_credit [2];

  search_key_buffer_frozen frozen (
    .clk        (clk),
    .rst_n      (rst_n),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .pop        (pop),
    .available  (available[0]),
    .head       (head[0]),
    .key_credit (key_credit[0])
  );

  search_key_buffer gated (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .key_valid  (key_valid),
    .key_data   (key_data),
    .pop        (pop),
    .available  (available[1]),
    .head       (head[1]),
    .key_credit (key_credit[1])
  );

  // keys come only against credits, and only a held key is popped
  always_comb begin
    assume (!pop || available[0]);
    assume (!key_valid || pop || frozen.count < KEY_BUFFER_DEPTH);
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
      assert (key_credit[0] == key_credit[1]);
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
      assert (frozen.count <= KEY_BUFFER_DEPTH);
      assert (frozen.write_pointer == POINTER_WIDTH'(frozen.read_pointer + frozen.count));
    end
  end

  // entries take no reset, so every entry written since the first reset is compared
  for (genvar i = 0; i < KEY_BUFFER_DEPTH; i++) begin : entry
    logic [POINTER_WIDTH-1:0] offset;
    logic                     written = 1'b0;

    always_ff @(posedge clk) begin
      if (checking && key_valid && frozen.write_pointer == i) begin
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
        assert (frozen.entries[i] == gated.entries[i]);
      end
    end
  end

endmodule
