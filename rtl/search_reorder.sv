module search_reorder
  import rl_pkg::*;
#(
  parameter int RANGE_COUNT = rl_pkg::RANGE_COUNT
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic [SEARCH_SCAN_CHAINS-1:0] scan_in,
  output logic [SEARCH_SCAN_CHAINS-1:0] scan_out,

  input  logic                         key0_valid,
  input  logic [KEY_LINK_WIDTH-1:0]    key0_data,
  input  logic                         key1_valid,
  input  logic [KEY_LINK_WIDTH-1:0]    key1_data,
  output logic                         key_credit0,
  output logic                         key_credit1,

  output logic                         bank0_dispatch0_valid,
  output logic [DISPATCH_WIDTH-1:0]    bank0_dispatch0_data,
  output logic                         bank0_dispatch1_valid,
  output logic [DISPATCH_WIDTH-1:0]    bank0_dispatch1_data,
  input  logic                         bank0_queue_credit0,
  input  logic                         bank0_queue_credit1,
  input  logic                         bank0_result0_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] bank0_result0_data,
  input  logic                         bank0_result1_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] bank0_result1_data,
  output logic                         bank0_result_credit0,
  output logic                         bank0_result_credit1,

  output logic                         bank1_dispatch0_valid,
  output logic [DISPATCH_WIDTH-1:0]    bank1_dispatch0_data,
  output logic                         bank1_dispatch1_valid,
  output logic [DISPATCH_WIDTH-1:0]    bank1_dispatch1_data,
  input  logic                         bank1_queue_credit0,
  input  logic                         bank1_queue_credit1,
  input  logic                         bank1_result0_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] bank1_result0_data,
  input  logic                         bank1_result1_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] bank1_result1_data,
  output logic                         bank1_result_credit0,
  output logic                         bank1_result_credit1,

  output logic                         bank2_dispatch0_valid,
  output logic [DISPATCH_WIDTH-1:0]    bank2_dispatch0_data,
  output logic                         bank2_dispatch1_valid,
  output logic [DISPATCH_WIDTH-1:0]    bank2_dispatch1_data,
  input  logic                         bank2_queue_credit0,
  input  logic                         bank2_queue_credit1,
  input  logic                         bank2_result0_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] bank2_result0_data,
  input  logic                         bank2_result1_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] bank2_result1_data,
  output logic                         bank2_result_credit0,
  output logic                         bank2_result_credit1,

  output logic                         bank3_dispatch0_valid,
  output logic [DISPATCH_WIDTH-1:0]    bank3_dispatch0_data,
  output logic                         bank3_dispatch1_valid,
  output logic [DISPATCH_WIDTH-1:0]    bank3_dispatch1_data,
  input  logic                         bank3_queue_credit0,
  input  logic                         bank3_queue_credit1,
  input  logic                         bank3_result0_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] bank3_result0_data,
  input  logic                         bank3_result1_valid,
  input  logic [BANK_RESULT_WIDTH-1:0] bank3_result1_data,
  output logic                         bank3_result_credit0,
  output logic                         bank3_result_credit1,

  output logic                         out0_valid,
  output logic [RESULT_WORD_WIDTH-1:0] out0_data,
  output logic                         out1_valid,
  output logic [RESULT_WORD_WIDTH-1:0] out1_data,
  input  logic                         out_credit0,
  input  logic                         out_credit1,

  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]    cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_done,
  output logic [31:0]                  cfg_rdata,

  output logic                         imbalance
);

  localparam int STAGES = $clog2(RANGE_COUNT);
  localparam int BOUNDARIES = RANGE_COUNT - 1;
  localparam int BANK_WIDTH = $clog2(BANKS);
  localparam int ENTRY_WIDTH = NODE_INDEX_WIDTH + BANK_WIDTH + START_WIDTH;
  localparam int WINDOW_WIDTH = 16;
  localparam int LOAD_WIDTH = 18;

  // chains are stitched in the layout flow
  assign scan_out = '0;

  // ports by stream and bank
  logic [STREAMS-1:0]                                   key_valid;
  logic [STREAMS-1:0][KEY_LINK_WIDTH-1:0]               key_data;
  logic [STREAMS-1:0]                                   key_credit;
  logic [STREAMS-1:0][BANKS-1:0]                        dispatch_valid;
  logic [STREAMS-1:0][DISPATCH_WIDTH-1:0]               dispatch_data;
  logic [STREAMS-1:0][BANKS-1:0]                        queue_credit;
  logic [STREAMS-1:0][BANKS-1:0]                        result_valid;
  logic [STREAMS-1:0][BANKS-1:0][BANK_RESULT_WIDTH-1:0] result_data;
  logic [STREAMS-1:0][BANKS-1:0]                        result_credit;
  logic [STREAMS-1:0]                                   out_valid;
  logic [STREAMS-1:0][RESULT_WORD_WIDTH-1:0]            out_data;
  logic [STREAMS-1:0]                                   out_credit;

  assign key_valid[0] = key0_valid;
  assign key_data[0] = key0_data;
  assign key_credit0 = key_credit[0];
  assign out0_valid = out_valid[0];
  assign out0_data = out_data[0];
  assign out_credit[0] = out_credit0;

  assign key_valid[1] = key1_valid;
  assign key_data[1] = key1_data;
  assign key_credit1 = key_credit[1];
  assign out1_valid = out_valid[1];
  assign out1_data = out_data[1];
  assign out_credit[1] = out_credit1;

  assign bank0_dispatch0_valid = dispatch_valid[0][0];
  assign bank0_dispatch0_data = dispatch_data[0];
  assign queue_credit[0][0] = bank0_queue_credit0;
  assign result_valid[0][0] = bank0_result0_valid;
  assign result_data[0][0] = bank0_result0_data;
  assign bank0_result_credit0 = result_credit[0][0];
  assign bank0_dispatch1_valid = dispatch_valid[1][0];
  assign bank0_dispatch1_data = dispatch_data[1];
  assign queue_credit[1][0] = bank0_queue_credit1;
  assign result_valid[1][0] = bank0_result1_valid;
  assign result_data[1][0] = bank0_result1_data;
  assign bank0_result_credit1 = result_credit[1][0];

  assign bank1_dispatch0_valid = dispatch_valid[0][1];
  assign bank1_dispatch0_data = dispatch_data[0];
  assign queue_credit[0][1] = bank1_queue_credit0;
  assign result_valid[0][1] = bank1_result0_valid;
  assign result_data[0][1] = bank1_result0_data;
  assign bank1_result_credit0 = result_credit[0][1];
  assign bank1_dispatch1_valid = dispatch_valid[1][1];
  assign bank1_dispatch1_data = dispatch_data[1];
  assign queue_credit[1][1] = bank1_queue_credit1;
  assign result_valid[1][1] = bank1_result1_valid;
  assign result_data[1][1] = bank1_result1_data;
  assign bank1_result_credit1 = result_credit[1][1];

  assign bank2_dispatch0_valid = dispatch_valid[0][2];
  assign bank2_dispatch0_data = dispatch_data[0];
  assign queue_credit[0][2] = bank2_queue_credit0;
  assign result_valid[0][2] = bank2_result0_valid;
  assign result_data[0][2] = bank2_result0_data;
  assign bank2_result_credit0 = result_credit[0][2];
  assign bank2_dispatch1_valid = dispatch_valid[1][2];
  assign bank2_dispatch1_data = dispatch_data[1];
  assign queue_credit[1][2] = bank2_queue_credit1;
  assign result_valid[1][2] = bank2_result1_valid;
  assign result_data[1][2] = bank2_result1_data;
  assign bank2_result_credit1 = result_credit[1][2];

  assign bank3_dispatch0_valid = dispatch_valid[0][3];
  assign bank3_dispatch0_data = dispatch_data[0];
  assign queue_credit[0][3] = bank3_queue_credit0;
  assign result_valid[0][3] = bank3_result0_valid;
  assign result_data[0][3] = bank3_result0_data;
  assign bank3_result_credit0 = result_credit[0][3];
  assign bank3_dispatch1_valid = dispatch_valid[1][3];
  assign bank3_dispatch1_data = dispatch_data[1];
  assign queue_credit[1][3] = bank3_queue_credit1;
  assign result_valid[1][3] = bank3_result1_valid;
  assign result_data[1][3] = bank3_result1_data;
  assign bank3_result_credit1 = result_credit[1][3];

  // register bus
  logic                                    shadow_write;
  logic                                    range_write;
  logic [STAGES-1:0]                       write_index;
  logic                                    shadow_high;
  logic [31:0]                             write_data;
  logic [STAGES-1:0]                       commit_copy;
  logic [WINDOW_WIDTH-1:0]                 load_window;
  logic [LOAD_WIDTH-1:0]                   threshold;
  logic [BOUNDARIES-1:0][KEY_WIDTH-1:0]    shadow;
  logic [BOUNDARIES-1:0][KEY_WIDTH-1:0]    active;
  logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0] range_entries;
  logic [BANKS-1:0][LOAD_WIDTH-1:0]        load;

  search_registers #(
    .RANGE_COUNT (RANGE_COUNT)
  ) u_registers (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done),
    .cfg_rdata     (cfg_rdata),
    .shadow_write  (shadow_write),
    .range_write   (range_write),
    .write_index   (write_index),
    .shadow_high   (shadow_high),
    .write_data    (write_data),
    .commit_copy   (commit_copy),
    .load_window   (load_window),
    .threshold     (threshold),
    .shadow        (shadow),
    .active        (active),
    .range_entries (range_entries),
    .load          (load)
  );

  boundary_registers #(
    .RANGE_COUNT (RANGE_COUNT)
  ) u_boundaries (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .shadow_write (shadow_write),
    .shadow_index (write_index),
    .shadow_high  (shadow_high),
    .write_data   (write_data),
    .commit_copy  (commit_copy),
    .shadow       (shadow),
    .active       (active)
  );

  range_table #(
    .RANGE_COUNT (RANGE_COUNT)
  ) u_range_table (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .write       (range_write),
    .write_index (write_index),
    .write_data  (write_data[ENTRY_WIDTH-1:0]),
    .entries     (range_entries)
  );

  load_monitor u_load_monitor (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .dispatched  (dispatch_valid),
    .load_window (load_window),
    .threshold   (threshold),
    .load        (load),
    .imbalance   (imbalance)
  );

  // streams
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    logic                                    key_available;
    logic [KEY_LINK_WIDTH-1:0]               key_head;
    logic                                    admit;
    logic                                    tag_free;
    logic [TAG_WIDTH-1:0]                    tag;
    logic                                    space_available;
    logic                                    candidate_valid;
    logic [BANK_WIDTH-1:0]                   candidate_bank;
    logic [DISPATCH_WIDTH-1:0]               candidate_data;
    logic [BANKS-1:0]                        landing_available;
    logic [BANKS-1:0][BANK_RESULT_WIDTH-1:0] landing_head;
    logic [BANKS-1:0]                        grant;
    logic                                    write_valid;
    logic [TAG_WIDTH-1:0]                    write_tag;
    logic [RESULT_WORD_WIDTH-1:0]            write_word;
    logic                                    output_ready;
    logic                                    read_fire;
    logic [TAG_WIDTH:0]                      head;
    logic [RESULT_WORD_WIDTH-1:0]            read_word;

    search_key_buffer u_key_buffer (
      .clk        (clk_core),
      .rst_n      (rst_core_n),
      .scan_en    (scan_en),
      .key_valid  (key_valid[s]),
      .key_data   (key_data[s]),
      .pop        (admit),
      .available  (key_available),
      .head       (key_head),
      .key_credit (key_credit[s])
    );

    tag_allocator u_tag_allocator (
      .clk      (clk_core),
      .rst_n    (rst_core_n),
      .admit    (admit),
      .head     (head),
      .tag_free (tag_free),
      .tag      (tag)
    );

    search_pipeline #(
      .RANGE_COUNT (RANGE_COUNT)
    ) u_search_pipeline (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .key_available   (key_available),
      .key_head        (key_head),
      .tag_free        (tag_free),
      .tag             (tag),
      .space_available (space_available),
      .boundaries      (active),
      .range_entries   (range_entries),
      .admit           (admit),
      .candidate_valid (candidate_valid),
      .candidate_bank  (candidate_bank),
      .candidate_data  (candidate_data)
    );

    dispatch_buffer #(
      .RANGE_COUNT (RANGE_COUNT)
    ) u_dispatch_buffer (
      .clk             (clk_core),
      .rst_n           (rst_core_n),
      .scan_en         (scan_en),
      .admit           (admit),
      .candidate_valid (candidate_valid),
      .candidate_bank  (candidate_bank),
      .candidate_data  (candidate_data),
      .queue_credit    (queue_credit[s]),
      .space_available (space_available),
      .dispatch_valid  (dispatch_valid[s]),
      .dispatch_data   (dispatch_data[s])
    );

    for (genvar b = 0; b < BANKS; b++) begin : bank
      landing_slots u_landing_slots (
        .clk          (clk_core),
        .rst_n        (rst_core_n),
        .scan_en      (scan_en),
        .result_valid (result_valid[s][b]),
        .result_data  (result_data[s][b]),
        .pop          (grant[b]),
        .available    (landing_available[b]),
        .head         (landing_head[b])
      );
    end

    result_arbiter u_result_arbiter (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .request       (landing_available),
      .heads         (landing_head),
      .grant         (grant),
      .write_valid   (write_valid),
      .write_tag     (write_tag),
      .write_word    (write_word),
      .result_credit (result_credit[s])
    );

    reorder_buffer u_reorder_buffer (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .write_valid  (write_valid),
      .write_tag    (write_tag),
      .write_word   (write_word),
      .output_ready (output_ready),
      .read_fire    (read_fire),
      .head         (head),
      .read_word    (read_word)
    );

    output_stage u_output_stage (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .read_fire    (read_fire),
      .read_word    (read_word),
      .out_credit   (out_credit[s]),
      .output_ready (output_ready),
      .out_valid    (out_valid[s]),
      .out_data     (out_data[s])
    );
  end

endmodule
