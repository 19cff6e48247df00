module lookup_bank
  import rl_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out,

  // dispatch
  input  logic                         dispatch0_valid,
  input  logic [DISPATCH_WIDTH-1:0]    dispatch0_data,
  input  logic                         dispatch1_valid,
  input  logic [DISPATCH_WIDTH-1:0]    dispatch1_data,
  output logic                         queue_credit0,
  output logic                         queue_credit1,

  // results
  output logic                         result0_valid,
  output logic [BANK_RESULT_WIDTH-1:0] result0_data,
  output logic                         result1_valid,
  output logic [BANK_RESULT_WIDTH-1:0] result1_data,
  input  logic                         result_credit0,
  input  logic                         result_credit1,

  // node writes
  input  logic                         node_valid,
  input  logic [2:0]                   node_level,
  input  logic [NODE_INDEX_WIDTH-1:0]  node_index,
  input  logic                         node_raw,
  input  logic [CODE_WIDTH-1:0]        node_data,
  output logic                         node_done
);

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // dispatch bus fields
  localparam int TAG_LSB = 0;
  localparam int CONTEXT_LSB = TAG_LSB + TAG_WIDTH;
  localparam int WALK_LSB = CONTEXT_LSB + CONTEXT_WIDTH;
  localparam int ROOT_LSB = WALK_LSB + WALK_BITS;

  // queues
  logic                      queue_ready0;
  logic                      queue_ready1;
  logic [DISPATCH_WIDTH-1:0] head0;
  logic [DISPATCH_WIDTH-1:0] head1;
  logic                      pop0;
  logic                      pop1;

  bank_queue u_queue0 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .push_valid (dispatch0_valid),
    .push_data  (dispatch0_data),
    .pop        (pop0),
    .not_empty  (queue_ready0),
    .head_data  (head0),
    .credit     (queue_credit0)
  );

  bank_queue u_queue1 (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_en    (scan_en),
    .push_valid (dispatch1_valid),
    .push_data  (dispatch1_data),
    .pop        (pop1),
    .not_empty  (queue_ready1),
    .head_data  (head1),
    .credit     (queue_credit1)
  );

  // admission
  logic admit;
  logic admit_stream;
  logic result_sent0;
  logic result_sent1;
  logic bubble;

  bank_admit u_admit (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .queue_ready0 (queue_ready0),
    .queue_ready1 (queue_ready1),
    .result_sent0 (result_sent0),
    .result_sent1 (result_sent1),
    .bubble       (bubble),
    .admit        (admit),
    .admit_stream (admit_stream),
    .pop0         (pop0),
    .pop1         (pop1)
  );

  // node writes
  logic [LEVELS-1:0]           write_request;
  logic [LEVELS-1:0]           write_taken;
  logic [NODE_INDEX_WIDTH-1:0] write_address;
  logic [CODE_WIDTH-1:0]       write_code;

  bank_node_writer u_node_writer (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .node_valid    (node_valid),
    .node_level    (node_level),
    .node_index    (node_index),
    .node_raw      (node_raw),
    .node_data     (node_data),
    .node_done     (node_done),
    .write_request (write_request),
    .write_address (write_address),
    .write_code    (write_code),
    .write_taken   (write_taken),
    .bubble        (bubble)
  );

  // key state between the levels: entry L enters level L, entry LEVELS is the finished walk
  logic                        stage_valid [LEVELS+1];
  logic                        stage_read [LEVELS+1];
  logic [NODE_INDEX_WIDTH-1:0] stage_address [LEVELS+1];
  logic                        stage_stream [LEVELS+1];
  logic [TAG_WIDTH-1:0]        stage_tag [LEVELS+1];
  logic [CONTEXT_WIDTH-1:0]    stage_context [LEVELS+1];
  logic [WALK_BITS-1:0]        stage_walk [LEVELS+1];
  logic [LEAF_WIDTH-1:0]       stage_best_leaf [LEVELS+1];
  logic                        stage_hit [LEVELS+1];
  logic                        stage_corrected [LEVELS+1];
  logic                        stage_uncorrectable [LEVELS+1];
  logic                        stage_partial [LEVELS+1];

  // admitted key
  logic [DISPATCH_WIDTH-1:0] admitted;

  assign admitted = admit_stream ? head1 : head0;

  assign stage_valid[0] = admit;
  assign stage_read[0] = admit;
  assign stage_address[0] = admitted[ROOT_LSB +: NODE_INDEX_WIDTH];
  assign stage_stream[0] = admit_stream;
  assign stage_tag[0] = admitted[TAG_LSB +: TAG_WIDTH];
  assign stage_context[0] = admitted[CONTEXT_LSB +: CONTEXT_WIDTH];
  assign stage_walk[0] = admitted[WALK_LSB +: WALK_BITS];
  assign stage_best_leaf[0] = '0;
  assign stage_hit[0] = 1'b0;
  assign stage_corrected[0] = 1'b0;
  assign stage_uncorrectable[0] = 1'b0;
  assign stage_partial[0] = 1'b0;

  // walk levels
  bank_walk_level #(.LEVEL(0)) u_level0 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .in_valid          (stage_valid[0]),
    .in_read           (stage_read[0]),
    .in_address        (stage_address[0]),
    .in_stream         (stage_stream[0]),
    .in_tag            (stage_tag[0]),
    .in_context        (stage_context[0]),
    .in_walk           (stage_walk[0][WALK_BITS-1:STRIDE*0]),
    .in_best_leaf      (stage_best_leaf[0]),
    .in_hit            (stage_hit[0]),
    .in_corrected      (stage_corrected[0]),
    .in_uncorrectable  (stage_uncorrectable[0]),
    .in_partial        (stage_partial[0]),
    .write_request     (write_request[0]),
    .write_address     (write_address),
    .write_code        (write_code),
    .write_taken       (write_taken[0]),
    .out_valid         (stage_valid[1]),
    .out_read          (stage_read[1]),
    .out_address       (stage_address[1]),
    .out_stream        (stage_stream[1]),
    .out_tag           (stage_tag[1]),
    .out_context       (stage_context[1]),
    .out_walk          (stage_walk[1]),
    .out_best_leaf     (stage_best_leaf[1]),
    .out_hit           (stage_hit[1]),
    .out_corrected     (stage_corrected[1]),
    .out_uncorrectable (stage_uncorrectable[1]),
    .out_partial       (stage_partial[1])
  );

  bank_walk_level #(.LEVEL(1)) u_level1 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .in_valid          (stage_valid[1]),
    .in_read           (stage_read[1]),
    .in_address        (stage_address[1]),
    .in_stream         (stage_stream[1]),
    .in_tag            (stage_tag[1]),
    .in_context        (stage_context[1]),
    .in_walk           (stage_walk[1][WALK_BITS-1:STRIDE*1]),
    .in_best_leaf      (stage_best_leaf[1]),
    .in_hit            (stage_hit[1]),
    .in_corrected      (stage_corrected[1]),
    .in_uncorrectable  (stage_uncorrectable[1]),
    .in_partial        (stage_partial[1]),
    .write_request     (write_request[1]),
    .write_address     (write_address),
    .write_code        (write_code),
    .write_taken       (write_taken[1]),
    .out_valid         (stage_valid[2]),
    .out_read          (stage_read[2]),
    .out_address       (stage_address[2]),
    .out_stream        (stage_stream[2]),
    .out_tag           (stage_tag[2]),
    .out_context       (stage_context[2]),
    .out_walk          (stage_walk[2]),
    .out_best_leaf     (stage_best_leaf[2]),
    .out_hit           (stage_hit[2]),
    .out_corrected     (stage_corrected[2]),
    .out_uncorrectable (stage_uncorrectable[2]),
    .out_partial       (stage_partial[2])
  );

  bank_walk_level #(.LEVEL(2)) u_level2 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .in_valid          (stage_valid[2]),
    .in_read           (stage_read[2]),
    .in_address        (stage_address[2]),
    .in_stream         (stage_stream[2]),
    .in_tag            (stage_tag[2]),
    .in_context        (stage_context[2]),
    .in_walk           (stage_walk[2][WALK_BITS-1:STRIDE*2]),
    .in_best_leaf      (stage_best_leaf[2]),
    .in_hit            (stage_hit[2]),
    .in_corrected      (stage_corrected[2]),
    .in_uncorrectable  (stage_uncorrectable[2]),
    .in_partial        (stage_partial[2]),
    .write_request     (write_request[2]),
    .write_address     (write_address),
    .write_code        (write_code),
    .write_taken       (write_taken[2]),
    .out_valid         (stage_valid[3]),
    .out_read          (stage_read[3]),
    .out_address       (stage_address[3]),
    .out_stream        (stage_stream[3]),
    .out_tag           (stage_tag[3]),
    .out_context       (stage_context[3]),
    .out_walk          (stage_walk[3]),
    .out_best_leaf     (stage_best_leaf[3]),
    .out_hit           (stage_hit[3]),
    .out_corrected     (stage_corrected[3]),
    .out_uncorrectable (stage_uncorrectable[3]),
    .out_partial       (stage_partial[3])
  );

  bank_walk_level #(.LEVEL(3)) u_level3 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .in_valid          (stage_valid[3]),
    .in_read           (stage_read[3]),
    .in_address        (stage_address[3]),
    .in_stream         (stage_stream[3]),
    .in_tag            (stage_tag[3]),
    .in_context        (stage_context[3]),
    .in_walk           (stage_walk[3][WALK_BITS-1:STRIDE*3]),
    .in_best_leaf      (stage_best_leaf[3]),
    .in_hit            (stage_hit[3]),
    .in_corrected      (stage_corrected[3]),
    .in_uncorrectable  (stage_uncorrectable[3]),
    .in_partial        (stage_partial[3]),
    .write_request     (write_request[3]),
    .write_address     (write_address),
    .write_code        (write_code),
    .write_taken       (write_taken[3]),
    .out_valid         (stage_valid[4]),
    .out_read          (stage_read[4]),
    .out_address       (stage_address[4]),
    .out_stream        (stage_stream[4]),
    .out_tag           (stage_tag[4]),
    .out_context       (stage_context[4]),
    .out_walk          (stage_walk[4]),
    .out_best_leaf     (stage_best_leaf[4]),
    .out_hit           (stage_hit[4]),
    .out_corrected     (stage_corrected[4]),
    .out_uncorrectable (stage_uncorrectable[4]),
    .out_partial       (stage_partial[4])
  );

  bank_walk_level #(.LEVEL(4)) u_level4 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .in_valid          (stage_valid[4]),
    .in_read           (stage_read[4]),
    .in_address        (stage_address[4]),
    .in_stream         (stage_stream[4]),
    .in_tag            (stage_tag[4]),
    .in_context        (stage_context[4]),
    .in_walk           (stage_walk[4][WALK_BITS-1:STRIDE*4]),
    .in_best_leaf      (stage_best_leaf[4]),
    .in_hit            (stage_hit[4]),
    .in_corrected      (stage_corrected[4]),
    .in_uncorrectable  (stage_uncorrectable[4]),
    .in_partial        (stage_partial[4]),
    .write_request     (write_request[4]),
    .write_address     (write_address),
    .write_code        (write_code),
    .write_taken       (write_taken[4]),
    .out_valid         (stage_valid[5]),
    .out_read          (stage_read[5]),
    .out_address       (stage_address[5]),
    .out_stream        (stage_stream[5]),
    .out_tag           (stage_tag[5]),
    .out_context       (stage_context[5]),
    .out_walk          (stage_walk[5]),
    .out_best_leaf     (stage_best_leaf[5]),
    .out_hit           (stage_hit[5]),
    .out_corrected     (stage_corrected[5]),
    .out_uncorrectable (stage_uncorrectable[5]),
    .out_partial       (stage_partial[5])
  );

  bank_walk_level #(.LEVEL(5)) u_level5 (
    .clk               (clk_core),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .in_valid          (stage_valid[5]),
    .in_read           (stage_read[5]),
    .in_address        (stage_address[5]),
    .in_stream         (stage_stream[5]),
    .in_tag            (stage_tag[5]),
    .in_context        (stage_context[5]),
    .in_walk           (stage_walk[5][WALK_BITS-1:STRIDE*5]),
    .in_best_leaf      (stage_best_leaf[5]),
    .in_hit            (stage_hit[5]),
    .in_corrected      (stage_corrected[5]),
    .in_uncorrectable  (stage_uncorrectable[5]),
    .in_partial        (stage_partial[5]),
    .write_request     (write_request[5]),
    .write_address     (write_address),
    .write_code        (write_code),
    .write_taken       (write_taken[5]),
    .out_valid         (stage_valid[6]),
    .out_read          (stage_read[6]),
    .out_address       (stage_address[6]),
    .out_stream        (stage_stream[6]),
    .out_tag           (stage_tag[6]),
    .out_context       (stage_context[6]),
    .out_walk          (stage_walk[6]),
    .out_best_leaf     (stage_best_leaf[6]),
    .out_hit           (stage_hit[6]),
    .out_corrected     (stage_corrected[6]),
    .out_uncorrectable (stage_uncorrectable[6]),
    .out_partial       (stage_partial[6])
  );

  // result word
  logic [BANK_RESULT_WIDTH-1:0] walk_result;

  assign walk_result[LEAF_WIDTH-1:0] = stage_best_leaf[LEVELS];
  assign walk_result[LEAF_WIDTH +: CONTEXT_WIDTH] = stage_context[LEVELS];
  assign walk_result[STATUS_HIT] = stage_hit[LEVELS];
  assign walk_result[STATUS_CORRECTED] = stage_corrected[LEVELS];
  assign walk_result[STATUS_UNCORRECTABLE] = stage_uncorrectable[LEVELS];
  assign walk_result[STATUS_PARTIAL] = stage_partial[LEVELS];
  assign walk_result[BANK_WORD_WIDTH +: TAG_WIDTH] = stage_tag[LEVELS];

  // result buffers
  bank_result_buffer u_result0 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .push           (stage_valid[LEVELS] && !stage_stream[LEVELS]),
    .push_data      (walk_result),
    .landing_credit (result_credit0),
    .result_valid   (result0_valid),
    .result_data    (result0_data),
    .sent           (result_sent0)
  );

  bank_result_buffer u_result1 (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scan_en        (scan_en),
    .push           (stage_valid[LEVELS] && stage_stream[LEVELS]),
    .push_data      (walk_result),
    .landing_credit (result_credit1),
    .result_valid   (result1_valid),
    .result_data    (result1_data),
    .sent           (result_sent1)
  );

endmodule
