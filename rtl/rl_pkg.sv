package rl_pkg;

  // sizing
  localparam int RANGE_COUNT = 32;
  localparam int BOUNDARY_COUNT = RANGE_COUNT - 1;
  localparam int SEARCH_STAGES = $clog2(RANGE_COUNT);
  localparam int RANGE_WIDTH = $clog2(RANGE_COUNT);

  // key link
  localparam int KEY_WIDTH = 64;
  localparam int CONTEXT_WIDTH = 8;
  localparam int KEY_LINK_WIDTH = KEY_WIDTH + CONTEXT_WIDTH;

  // walk
  localparam int BANKS = 4;
  localparam int STREAMS = 2;
  localparam int LEVELS = 6;
  localparam int STRIDE = 4;
  localparam int WALK_BITS = LEVELS * STRIDE;
  localparam int START_WIDTH = 6;
  localparam int NODE_INDEX_WIDTH = 8;
  localparam int LEAF_WIDTH = 18;
  localparam int NODE_WIDTH = 57;
  localparam int CODE_WIDTH = 64;
  localparam int TAG_WIDTH = 6;
  localparam int TAGS = 1 << TAG_WIDTH;

  // node fields inside the 57 data bits
  localparam int EXTERNAL_LSB = 0;
  localparam int INTERNAL_LSB = 16;
  localparam int CHILD_BASE_LSB = 31;
  localparam int RESULT_BASE_LSB = 39;

  // result word
  localparam int RESULT_WORD_WIDTH = 32;
  localparam int STATUS_HIT = 26;
  localparam int STATUS_CORRECTED = 27;
  localparam int STATUS_UNCORRECTABLE = 28;
  localparam int STATUS_PARTIAL = 29;
  localparam int BANK_WORD_WIDTH = 30;

  // partition buses
  localparam int DISPATCH_WIDTH = TAG_WIDTH + CONTEXT_WIDTH + WALK_BITS + NODE_INDEX_WIDTH;
  localparam int BANK_RESULT_WIDTH = TAG_WIDTH + BANK_WORD_WIDTH;

  // credit depths
  localparam int KEY_BUFFER_DEPTH = 8;
  localparam int QUEUE_DEPTH = 8;
  localparam int RESULT_BUFFER_DEPTH = 8;
  localparam int LANDING_SLOTS = 4;
  localparam int OUTPUT_FIFO_DEPTH = 8;

  // register bus
  localparam int CFG_ADDR_WIDTH = 10;

  // register port
  localparam int AHB_ADDRESS_WIDTH = 16;
  localparam int REGISTER_WIDTH = 32;
  localparam int WORD_ADDRESS_WIDTH = AHB_ADDRESS_WIDTH - 2;

  // scan chains
  localparam int BANK_SCAN_CHAINS = 7;
  // search_reorder chains of at most 400 flops, from the trial flop counts at 16 and 32
  // ranges (6,110 and 8,673): two boundary sets and the deeper search grow with the ranges
  localparam int CHAIN_FLOPS = 400;
  localparam int SEARCH_FLOP_ESTIMATE = 3550 + 160 * RANGE_COUNT;
  localparam int SEARCH_SCAN_CHAINS = (SEARCH_FLOP_ESTIMATE + CHAIN_FLOPS - 1) / CHAIN_FLOPS;
  localparam int TOP_CORE_SCAN_CHAINS = 6;
  localparam int TOP_FABRIC_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;
  localparam int SCAN_PORTS = BANKS * BANK_SCAN_CHAINS + SEARCH_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // key >= boundary in 4-bit fields, whose greater and equal flags merge in a balanced tree
  // with the most significant field on the left. As one operator the 64-bit compare came out
  // as a carry chain of 24 AO and OA levels.
  localparam int COMPARE_FIELD = 4;
  localparam int COMPARE_FIELDS = KEY_WIDTH / COMPARE_FIELD;

  function automatic logic key_at_least(input logic [KEY_WIDTH-1:0] key,
                                        input logic [KEY_WIDTH-1:0] boundary);
    logic [COMPARE_FIELDS-1:0] greater;
    logic [COMPARE_FIELDS-1:0] equal;

    for (int field = 0; field < COMPARE_FIELDS; field++) begin
      greater[field] = key[field * COMPARE_FIELD +: COMPARE_FIELD] >
                       boundary[field * COMPARE_FIELD +: COMPARE_FIELD];
      equal[field] = key[field * COMPARE_FIELD +: COMPARE_FIELD] ==
                     boundary[field * COMPARE_FIELD +: COMPARE_FIELD];
    end

    for (int width = COMPARE_FIELDS; width > 1; width = width / 2) begin
      for (int node = 0; node < width / 2; node++) begin
        greater[node] = greater[2 * node + 1] | (equal[2 * node + 1] & greater[2 * node]);
        equal[node] = equal[2 * node + 1] & equal[2 * node];
      end
    end

    return greater[0] | equal[0];
  endfunction

endpackage
