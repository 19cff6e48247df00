module search_pipeline
  import rl_pkg::*;
#(
  parameter int RANGE_COUNT = rl_pkg::RANGE_COUNT,
  localparam int STAGES = $clog2(RANGE_COUNT),
  localparam int BOUNDARIES = RANGE_COUNT - 1,
  localparam int BANK_WIDTH = $clog2(BANKS),
  localparam int ENTRY_WIDTH = NODE_INDEX_WIDTH + BANK_WIDTH + START_WIDTH
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic                                    key_available,
  input  logic [KEY_LINK_WIDTH-1:0]               key_head,
  input  logic                                    tag_free,
  input  logic [TAG_WIDTH-1:0]                    tag,
  input  logic                                    space_available,
  input  logic [BOUNDARIES-1:0][KEY_WIDTH-1:0]    boundaries,
  input  logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0] range_entries,
  output logic                                    admit,
  output logic                                    candidate_valid,
  output logic [BANK_WIDTH-1:0]                   candidate_bank,
  output logic [DISPATCH_WIDTH-1:0]               candidate_data
);

  localparam int LAST = STAGES - 1;

  // admission
  assign admit = key_available & tag_free & space_available;

  // stage 1 compares the key at the buffer head
  logic [KEY_WIDTH-1:0] head_key;
  logic                 head_above;

  assign head_key = key_head[KEY_WIDTH-1:0];
  assign head_above = key_at_least(head_key, boundaries[(1 << (STAGES - 1)) - 1]);

  // stage[k] holds a key after k comparisons and makes comparison k+1. These registers never
  // stall, so the commit wave, which moves one stage a cycle, meets every key with one whole set.
  for (genvar k = 1; k < STAGES; k++) begin : stage
    logic                          valid;
    logic [KEY_WIDTH-1:0]          key;
    logic [CONTEXT_WIDTH-1:0]      key_context;
    logic [TAG_WIDTH-1:0]          key_tag;
    logic [k-1:0]                  range_bits;
    logic [(1 << k)-1:0][KEY_WIDTH-1:0] candidates;
    logic [KEY_WIDTH-1:0]          boundary;
    logic                          above;
    logic                          stage_clock;

    if (k == 1) begin : from_head
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= admit;
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (admit),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        key <= head_key;
        key_context <= key_head[KEY_LINK_WIDTH-1:KEY_WIDTH];
        key_tag <= tag;
        range_bits <= head_above;
      end
    end else begin : from_stage
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= stage[k-1].valid;
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (stage[k-1].valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
      );

      always_ff @(posedge stage_clock) begin
        key <= stage[k-1].key;
        key_context <= stage[k-1].key_context;
        key_tag <= stage[k-1].key_tag;
        range_bits <= {stage[k-1].range_bits, stage[k-1].above};
      end
    end

    // boundaries of stage k+1
    for (genvar p = 0; p < (1 << k); p++) begin : candidate
      assign candidates[p] = boundaries[p * (1 << (STAGES - k)) + (1 << (STAGES - k - 1)) - 1];
    end

    assign boundary = candidates[range_bits];
    assign above = key_at_least(key, boundary);
  end

  // range table and walk field, in the cycle of the last comparison
  logic [STAGES-1:0]      range_index;
  logic [ENTRY_WIDTH-1:0] entry;
  logic [START_WIDTH-1:0] start;
  logic [KEY_WIDTH-1:0]   shifted_key;

  assign range_index = {stage[LAST].range_bits, stage[LAST].above};
  assign entry = range_entries[range_index];
  assign start = entry[ENTRY_WIDTH-1 -: START_WIDTH];

  // key bit 0 is key_data[63], so a left shift by start brings key bit start to [63]
  assign shifted_key = stage[LAST].key << start;

  assign candidate_valid = stage[LAST].valid;
  assign candidate_bank = entry[NODE_INDEX_WIDTH +: BANK_WIDTH];
  assign candidate_data = {entry[NODE_INDEX_WIDTH-1:0],
                           shifted_key[KEY_WIDTH-1 -: WALK_BITS],
                           stage[LAST].key_context,
                           stage[LAST].key_tag};

endmodule
