module route_lookup
  import rl_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         clk_fabric,
  input  logic                         rst_fabric_n,

  input  logic                         key0_valid,
  input  logic                         key1_valid,
  input  logic [KEY_LINK_WIDTH-1:0]    key0_data,
  input  logic [KEY_LINK_WIDTH-1:0]    key1_data,
  output logic                         key0_ready,
  output logic                         key1_ready,

  output logic                         result0_valid,
  output logic                         result1_valid,
  output logic [RESULT_WORD_WIDTH-1:0] result0_data,
  output logic [RESULT_WORD_WIDTH-1:0] result1_data,
  input  logic                         result0_ready,
  input  logic                         result1_ready,

  input  logic                         ahb_hsel,
  input  logic [AHB_ADDRESS_WIDTH-1:0] ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [2:0]                   ahb_hburst,
  input  logic [3:0]                   ahb_hprot,
  input  logic [REGISTER_WIDTH-1:0]    ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [REGISTER_WIDTH-1:0]    ahb_hrdata,

  output logic                         irq,

  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SCAN_PORTS-1:0]        scan_in,
  output logic [SCAN_PORTS-1:0]        scan_out
);

  localparam int BANK_SCAN_PORTS = BANKS * BANK_SCAN_CHAINS;
  localparam int SEARCH_SCAN_LSB = BANK_SCAN_PORTS;
  localparam int SEARCH_SCAN_MSB = SEARCH_SCAN_LSB + SEARCH_SCAN_CHAINS - 1;

  // resets
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_running;
  logic partition_reset_n;
  logic port_release_n;
  logic port_reset_n;

  // key and result buses
  logic [STREAMS-1:0]                        search_key_valid;
  logic [STREAMS-1:0][KEY_LINK_WIDTH-1:0]    search_key_data;
  logic [STREAMS-1:0]                        search_key_credit;
  logic [STREAMS-1:0]                        search_out_valid;
  logic [STREAMS-1:0][RESULT_WORD_WIDTH-1:0] search_out_data;
  logic [STREAMS-1:0]                        search_out_credit;
  logic [STREAMS-1:0]                        output_valid;
  logic [STREAMS-1:0][RESULT_WORD_WIDTH-1:0] output_data;

  // bank buses, at the search partition and at the banks
  logic [BANKS-1:0][STREAMS-1:0]                        search_dispatch_valid;
  logic [BANKS-1:0][STREAMS-1:0][DISPATCH_WIDTH-1:0]    search_dispatch_data;
  logic [BANKS-1:0][STREAMS-1:0]                        search_queue_credit;
  logic [BANKS-1:0][STREAMS-1:0]                        search_result_valid;
  logic [BANKS-1:0][STREAMS-1:0][BANK_RESULT_WIDTH-1:0] search_result_data;
  logic [BANKS-1:0][STREAMS-1:0]                        search_result_credit;
  logic [BANKS-1:0][STREAMS-1:0]                        bank_dispatch_valid;
  logic [BANKS-1:0][STREAMS-1:0][DISPATCH_WIDTH-1:0]    bank_dispatch_data;
  logic [BANKS-1:0][STREAMS-1:0]                        bank_queue_credit;
  logic [BANKS-1:0][STREAMS-1:0]                        bank_result_valid;
  logic [BANKS-1:0][STREAMS-1:0][BANK_RESULT_WIDTH-1:0] bank_result_data;
  logic [BANKS-1:0][STREAMS-1:0]                        bank_result_credit;
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0]               bank_scan_out;

  // register access
  logic                          address_load;
  logic                          data_load;
  logic                          request;
  logic                          acknowledge_seen;
  logic [REGISTER_WIDTH-1:0]     response_data;
  logic                          command_start;
  logic [WORD_ADDRESS_WIDTH-1:0] command_address;
  logic                          command_write;
  logic [REGISTER_WIDTH-1:0]     command_data;
  logic                          command_done;
  logic [REGISTER_WIDTH-1:0]     command_response;

  // node writes
  logic                          node_start;
  logic [1:0]                    node_bank;
  logic [2:0]                    node_level;
  logic [NODE_INDEX_WIDTH-1:0]   node_index;
  logic                          node_raw;
  logic [CODE_WIDTH-1:0]         node_data;
  logic                          node_done;
  logic [BANKS-1:0]              node_valid;
  logic [BANKS-1:0]              bank_node_done;

  // register bus and imbalance
  logic                          cfg_valid;
  logic                          cfg_write;
  logic [CFG_ADDR_WIDTH-1:0]     cfg_addr;
  logic [REGISTER_WIDTH-1:0]     cfg_wdata;
  logic                          search_cfg_done;
  logic [REGISTER_WIDTH-1:0]     search_cfg_rdata;
  logic                          search_imbalance;
  logic                          cfg_done;
  logic [REGISTER_WIDTH-1:0]     cfg_rdata;
  logic                          imbalance;

  // reset synchronizers
  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_async (rst_core_n),
    .rst_n       (core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk         (clk_fabric),
    .rst_n_async (rst_fabric_n),
    .rst_n       (fabric_reset_n)
  );

  reset_sync u_core_reset_fabric_sync (
    .clk         (clk_fabric),
    .rst_n_async (rst_core_n),
    .rst_n       (core_running)
  );

  // The partitions leave reset one cycle after the top and the port stages one cycle after
  // the partitions, so that key_ready rises only when every stage behind it runs. The port
  // stages still enter reset with the top.
  always_ff @(posedge clk_core) begin
    partition_reset_n <= core_reset_n;
    port_release_n <= partition_reset_n;
  end

  assign port_reset_n = core_reset_n && port_release_n;

  // west edge
  key_input_stage u_key_input0 (
    .clk           (clk_core),
    .rst_n         (port_reset_n),
    .scan_en       (scan_en),
    .key_valid     (key0_valid),
    .key_data      (key0_data),
    .key_ready     (key0_ready),
    .search_valid  (search_key_valid[0]),
    .search_data   (search_key_data[0]),
    .search_credit (search_key_credit[0])
  );

  key_input_stage u_key_input1 (
    .clk           (clk_core),
    .rst_n         (port_reset_n),
    .scan_en       (scan_en),
    .key_valid     (key1_valid),
    .key_data      (key1_data),
    .key_ready     (key1_ready),
    .search_valid  (search_key_valid[1]),
    .search_data   (search_key_data[1]),
    .search_credit (search_key_credit[1])
  );

  // east edge
  bus_pipeline #(
    .CONTROL_WIDTH (STREAMS),
    .DATA_WIDTH    (STREAMS * RESULT_WORD_WIDTH),
    .LANES         (STREAMS),
    .VALID_LSB     (0)
  ) u_out_pipeline (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .control_in  (search_out_valid),
    .data_in     (search_out_data),
    .control_out (output_valid),
    .data_out    (output_data)
  );

  result_output_stage u_result_output0 (
    .clk           (clk_core),
    .rst_n         (port_reset_n),
    .scan_en       (scan_en),
    .search_valid  (output_valid[0]),
    .search_data   (output_data[0]),
    .search_credit (search_out_credit[0]),
    .result_valid  (result0_valid),
    .result_data   (result0_data),
    .result_ready  (result0_ready)
  );

  result_output_stage u_result_output1 (
    .clk           (clk_core),
    .rst_n         (port_reset_n),
    .scan_en       (scan_en),
    .search_valid  (output_valid[1]),
    .search_data   (output_data[1]),
    .search_credit (search_out_credit[1]),
    .result_valid  (result1_valid),
    .result_data   (result1_data),
    .result_ready  (result1_ready)
  );

  // bus flops between the search partition and the banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_bus
    bus_pipeline #(
      .CONTROL_WIDTH (2 * STREAMS),
      .DATA_WIDTH    (STREAMS * DISPATCH_WIDTH),
      .LANES         (STREAMS),
      .VALID_LSB     (0)
    ) u_dispatch_pipeline (
      .clk         (clk_core),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .control_in  ({bank_queue_credit[bank], search_dispatch_valid[bank]}),
      .data_in     (search_dispatch_data[bank]),
      .control_out ({search_queue_credit[bank], bank_dispatch_valid[bank]}),
      .data_out    (bank_dispatch_data[bank])
    );

    bus_pipeline #(
      .CONTROL_WIDTH (2 * STREAMS),
      .DATA_WIDTH    (STREAMS * BANK_RESULT_WIDTH),
      .LANES         (STREAMS),
      .VALID_LSB     (0)
    ) u_result_pipeline (
      .clk         (clk_core),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .control_in  ({search_result_credit[bank], bank_result_valid[bank]}),
      .data_in     (bank_result_data[bank]),
      .control_out ({bank_result_credit[bank], search_result_valid[bank]}),
      .data_out    (search_result_data[bank])
    );
  end

  // north edge, fabric side
  ahb_slave u_ahb_slave (
    .clk              (clk_fabric),
    .rst_n            (fabric_reset_n),
    .bus_live         (rst_fabric_n),
    .scan_en          (scan_en),
    .core_running     (core_running),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_hrdata       (ahb_hrdata),
    .imbalance        (imbalance),
    .irq              (irq),
    .address_load     (address_load),
    .data_load        (data_load),
    .request          (request),
    .acknowledge_seen (acknowledge_seen),
    .response_data    (response_data)
  );

  fabric_crossing u_fabric_crossing (
    .clk_fabric       (clk_fabric),
    .clk_core         (clk_core),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .address_load     (address_load),
    .address_in       (ahb_haddr[AHB_ADDRESS_WIDTH-1:2]),
    .write_in         (ahb_hwrite),
    .data_load        (data_load),
    .data_in          (ahb_hwdata),
    .request          (request),
    .acknowledge_seen (acknowledge_seen),
    .response_data    (response_data),
    .command_start    (command_start),
    .command_address  (command_address),
    .command_write    (command_write),
    .command_data     (command_data),
    .command_done     (command_done),
    .command_response (command_response)
  );

  // north edge, core side
  register_decoder u_register_decoder (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .command_start    (command_start),
    .command_address  (command_address),
    .command_write    (command_write),
    .command_data     (command_data),
    .command_done     (command_done),
    .command_response (command_response),
    .node_start       (node_start),
    .node_bank        (node_bank),
    .node_level       (node_level),
    .node_index       (node_index),
    .node_raw         (node_raw),
    .node_data        (node_data),
    .node_done        (node_done),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata)
  );

  node_write_bus u_node_write_bus (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .node_start (node_start),
    .node_bank  (node_bank),
    .node_done  (node_done),
    .bank_valid (node_valid),
    .bank_done  (bank_node_done)
  );

  bus_pipeline #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (REGISTER_WIDTH),
    .LANES         (1),
    .VALID_LSB     (0)
  ) u_cfg_pipeline (
    .clk         (clk_core),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .control_in  ({search_imbalance, search_cfg_done}),
    .data_in     (search_cfg_rdata),
    .control_out ({imbalance, cfg_done}),
    .data_out    (cfg_rdata)
  );

  // partitions
  search_reorder u_search (
    .clk_core              (clk_core),
    .rst_core_n            (partition_reset_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .scan_in               (scan_in[SEARCH_SCAN_MSB:SEARCH_SCAN_LSB]),
    .scan_out              (scan_out[SEARCH_SCAN_MSB:SEARCH_SCAN_LSB]),
    .key0_valid            (search_key_valid[0]),
    .key0_data             (search_key_data[0]),
    .key1_valid            (search_key_valid[1]),
    .key1_data             (search_key_data[1]),
    .key_credit0           (search_key_credit[0]),
    .key_credit1           (search_key_credit[1]),
    .bank0_dispatch0_valid (search_dispatch_valid[0][0]),
    .bank0_dispatch0_data  (search_dispatch_data[0][0]),
    .bank0_dispatch1_valid (search_dispatch_valid[0][1]),
    .bank0_dispatch1_data  (search_dispatch_data[0][1]),
    .bank0_queue_credit0   (search_queue_credit[0][0]),
    .bank0_queue_credit1   (search_queue_credit[0][1]),
    .bank0_result0_valid   (search_result_valid[0][0]),
    .bank0_result0_data    (search_result_data[0][0]),
    .bank0_result1_valid   (search_result_valid[0][1]),
    .bank0_result1_data    (search_result_data[0][1]),
    .bank0_result_credit0  (search_result_credit[0][0]),
    .bank0_result_credit1  (search_result_credit[0][1]),
    .bank1_dispatch0_valid (search_dispatch_valid[1][0]),
    .bank1_dispatch0_data  (search_dispatch_data[1][0]),
    .bank1_dispatch1_valid (search_dispatch_valid[1][1]),
    .bank1_dispatch1_data  (search_dispatch_data[1][1]),
    .bank1_queue_credit0   (search_queue_credit[1][0]),
    .bank1_queue_credit1   (search_queue_credit[1][1]),
    .bank1_result0_valid   (search_result_valid[1][0]),
    .bank1_result0_data    (search_result_data[1][0]),
    .bank1_result1_valid   (search_result_valid[1][1]),
    .bank1_result1_data    (search_result_data[1][1]),
    .bank1_result_credit0  (search_result_credit[1][0]),
    .bank1_result_credit1  (search_result_credit[1][1]),
    .bank2_dispatch0_valid (search_dispatch_valid[2][0]),
    .bank2_dispatch0_data  (search_dispatch_data[2][0]),
    .bank2_dispatch1_valid (search_dispatch_valid[2][1]),
    .bank2_dispatch1_data  (search_dispatch_data[2][1]),
    .bank2_queue_credit0   (search_queue_credit[2][0]),
    .bank2_queue_credit1   (search_queue_credit[2][1]),
    .bank2_result0_valid   (search_result_valid[2][0]),
    .bank2_result0_data    (search_result_data[2][0]),
    .bank2_result1_valid   (search_result_valid[2][1]),
    .bank2_result1_data    (search_result_data[2][1]),
    .bank2_result_credit0  (search_result_credit[2][0]),
    .bank2_result_credit1  (search_result_credit[2][1]),
    .bank3_dispatch0_valid (search_dispatch_valid[3][0]),
    .bank3_dispatch0_data  (search_dispatch_data[3][0]),
    .bank3_dispatch1_valid (search_dispatch_valid[3][1]),
    .bank3_dispatch1_data  (search_dispatch_data[3][1]),
    .bank3_queue_credit0   (search_queue_credit[3][0]),
    .bank3_queue_credit1   (search_queue_credit[3][1]),
    .bank3_result0_valid   (search_result_valid[3][0]),
    .bank3_result0_data    (search_result_data[3][0]),
    .bank3_result1_valid   (search_result_valid[3][1]),
    .bank3_result1_data    (search_result_data[3][1]),
    .bank3_result_credit0  (search_result_credit[3][0]),
    .bank3_result_credit1  (search_result_credit[3][1]),
    .out0_valid            (search_out_valid[0]),
    .out0_data             (search_out_data[0]),
    .out1_valid            (search_out_valid[1]),
    .out1_data             (search_out_data[1]),
    .out_credit0           (search_out_credit[0]),
    .out_credit1           (search_out_credit[1]),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_done              (search_cfg_done),
    .cfg_rdata             (search_cfg_rdata),
    .imbalance             (search_imbalance)
  );

  lookup_bank u_bank0 (
    .clk_core        (clk_core),
    .rst_core_n      (partition_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out        (bank_scan_out[0]),
    .dispatch0_valid (bank_dispatch_valid[0][0]),
    .dispatch0_data  (bank_dispatch_data[0][0]),
    .dispatch1_valid (bank_dispatch_valid[0][1]),
    .dispatch1_data  (bank_dispatch_data[0][1]),
    .queue_credit0   (bank_queue_credit[0][0]),
    .queue_credit1   (bank_queue_credit[0][1]),
    .result0_valid   (bank_result_valid[0][0]),
    .result0_data    (bank_result_data[0][0]),
    .result1_valid   (bank_result_valid[0][1]),
    .result1_data    (bank_result_data[0][1]),
    .result_credit0  (bank_result_credit[0][0]),
    .result_credit1  (bank_result_credit[0][1]),
    .node_valid      (node_valid[0]),
    .node_level      (node_level),
    .node_index      (node_index),
    .node_raw        (node_raw),
    .node_data       (node_data),
    .node_done       (bank_node_done[0])
  );

  lookup_bank u_bank1 (
    .clk_core        (clk_core),
    .rst_core_n      (partition_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out        (bank_scan_out[1]),
    .dispatch0_valid (bank_dispatch_valid[1][0]),
    .dispatch0_data  (bank_dispatch_data[1][0]),
    .dispatch1_valid (bank_dispatch_valid[1][1]),
    .dispatch1_data  (bank_dispatch_data[1][1]),
    .queue_credit0   (bank_queue_credit[1][0]),
    .queue_credit1   (bank_queue_credit[1][1]),
    .result0_valid   (bank_result_valid[1][0]),
    .result0_data    (bank_result_data[1][0]),
    .result1_valid   (bank_result_valid[1][1]),
    .result1_data    (bank_result_data[1][1]),
    .result_credit0  (bank_result_credit[1][0]),
    .result_credit1  (bank_result_credit[1][1]),
    .node_valid      (node_valid[1]),
    .node_level      (node_level),
    .node_index      (node_index),
    .node_raw        (node_raw),
    .node_data       (node_data),
    .node_done       (bank_node_done[1])
  );

  lookup_bank u_bank2 (
    .clk_core        (clk_core),
    .rst_core_n      (partition_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out        (bank_scan_out[2]),
    .dispatch0_valid (bank_dispatch_valid[2][0]),
    .dispatch0_data  (bank_dispatch_data[2][0]),
    .dispatch1_valid (bank_dispatch_valid[2][1]),
    .dispatch1_data  (bank_dispatch_data[2][1]),
    .queue_credit0   (bank_queue_credit[2][0]),
    .queue_credit1   (bank_queue_credit[2][1]),
    .result0_valid   (bank_result_valid[2][0]),
    .result0_data    (bank_result_data[2][0]),
    .result1_valid   (bank_result_valid[2][1]),
    .result1_data    (bank_result_data[2][1]),
    .result_credit0  (bank_result_credit[2][0]),
    .result_credit1  (bank_result_credit[2][1]),
    .node_valid      (node_valid[2]),
    .node_level      (node_level),
    .node_index      (node_index),
    .node_raw        (node_raw),
    .node_data       (node_data),
    .node_done       (bank_node_done[2])
  );

  lookup_bank u_bank3 (
    .clk_core        (clk_core),
    .rst_core_n      (partition_reset_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3 * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out        (bank_scan_out[3]),
    .dispatch0_valid (bank_dispatch_valid[3][0]),
    .dispatch0_data  (bank_dispatch_data[3][0]),
    .dispatch1_valid (bank_dispatch_valid[3][1]),
    .dispatch1_data  (bank_dispatch_data[3][1]),
    .queue_credit0   (bank_queue_credit[3][0]),
    .queue_credit1   (bank_queue_credit[3][1]),
    .result0_valid   (bank_result_valid[3][0]),
    .result0_data    (bank_result_data[3][0]),
    .result1_valid   (bank_result_valid[3][1]),
    .result1_data    (bank_result_data[3][1]),
    .result_credit0  (bank_result_credit[3][0]),
    .result_credit1  (bank_result_credit[3][1]),
    .node_valid      (node_valid[3]),
    .node_level      (node_level),
    .node_index      (node_index),
    .node_raw        (node_raw),
    .node_data       (node_data),
    .node_done       (bank_node_done[3])
  );

  // The partitions' chains pass through to the ports. The top's own chains are stitched in
  // the layout flow.
  assign scan_out[BANK_SCAN_PORTS-1:0] = bank_scan_out;
  assign scan_out[SCAN_PORTS-1:SEARCH_SCAN_MSB+1] = '0;

endmodule
