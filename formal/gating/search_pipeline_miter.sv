module search_pipeline_miter
  import rl_pkg::*;
#(
  localparam int STAGES = SEARCH_STAGES,
  localparam int BANK_WIDTH = $clog2(BANKS),
  localparam int ENTRY_WIDTH = NODE_INDEX_WIDTH + BANK_WIDTH + START_WIDTH
) (
  input logic                                        rst_n_next,
  input logic                                        key_available_next,
  input logic [KEY_LINK_WIDTH-1:0]                   key_head_next,
  input logic                                        tag_free_next,
  input logic [TAG_WIDTH-1:0]                        tag_next,
  input logic                                        space_available_next,
  input logic [BOUNDARY_COUNT-1:0][KEY_WIDTH-1:0]    boundaries_next,
  input logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0]     range_entries_next
);

  // clock
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // inputs change after a rising edge, reset in the first cycle
  logic                                     rst_n = 1'b0;
  logic                                     key_available;
  logic [KEY_LINK_WIDTH-1:0]                key_head;
  logic                                     tag_free;
  logic [TAG_WIDTH-1:0]                     tag;
  logic                                     space_available;
  logic [BOUNDARY_COUNT-1:0][KEY_WIDTH-1:0] boundaries;
  logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0]  range_entries;
  logic                                     checking = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    key_available <= key_available_next;
    key_head <= key_head_next;
    tag_free <= tag_free_next;
    tag <= tag_next;
    space_available <= space_available_next;
    boundaries <= boundaries_next;
    range_entries <= range_entries_next;
    checking <= 1'b1;
  end

  // release 2.0 and gated copies
  logic                      admit [2];
  logic                      candidate_valid [2];
  logic [BANK_WIDTH-1:0]     candidate_bank [2];
  logic [DISPATCH_WIDTH-1:0] candidate_data [2];

  search_pipeline_frozen frozen (
    .clk             (clk),
    .rst_n           (rst_n),
    .key_available   (key_available),
    .key_head        (key_head),
    .tag_free        (tag_free),
    .tag             (tag),
    .space_available (space_available),
    .boundaries      (boundaries),
    .range_entries   (range_entries),
    .admit           (admit[0]),
    .candidate_valid (candidate_valid[0]),
    .candidate_bank  (candidate_bank[0]),
    .candidate_data  (candidate_data[0])
  );

  search_pipeline gated (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .key_available   (key_available),
    .key_head        (key_head),
    .tag_free        (tag_free),
    .tag             (tag),
    .space_available (space_available),
    .boundaries      (boundaries),
    .range_entries   (range_entries),
    .admit           (admit[1]),
    .candidate_valid (candidate_valid[1]),
    .candidate_bank  (candidate_bank[1]),
    .candidate_data  (candidate_data[1])
  );

  // the first rising edge resets both copies
  always_comb begin
    if (!checking) begin
      assert (!clk && !rst_n);
    end
  end

  // outputs
  always_comb begin
    if (checking) begin
      assert (admit[0] == admit[1]);
      assert (candidate_valid[0] == candidate_valid[1]);
      if (candidate_valid[0]) begin
        assert (candidate_bank[0] == candidate_bank[1]);
        assert (candidate_data[0] == candidate_data[1]);
      end
    end
  end

  // stage registers agree wherever their valid is high
  for (genvar k = 1; k < STAGES; k++) begin : stage
    always_comb begin
      if (checking) begin
        assert (frozen.stage[k].valid == gated.stage[k].valid);
        if (frozen.stage[k].valid) begin
          assert (frozen.stage[k].key == gated.stage[k].key);
          assert (frozen.stage[k].key_context == gated.stage[k].key_context);
          assert (frozen.stage[k].key_tag == gated.stage[k].key_tag);
          assert (frozen.stage[k].range_bits == gated.stage[k].range_bits);
        end
      end
    end
  end

endmodule
