module register_decoder
  import rl_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // command from the crossing
  input  logic                          command_start,
  input  logic [WORD_ADDRESS_WIDTH-1:0] command_address,
  input  logic                          command_write,
  input  logic [REGISTER_WIDTH-1:0]     command_data,
  output logic                          command_done,
  output logic [REGISTER_WIDTH-1:0]     command_response,

  // node writes
  output logic                          node_start,
  output logic [1:0]                    node_bank,
  output logic [2:0]                    node_level,
  output logic [NODE_INDEX_WIDTH-1:0]   node_index,
  output logic                          node_raw,
  output logic [CODE_WIDTH-1:0]         node_data,
  input  logic                          node_done,

  // register bus of the search partition
  output logic                          cfg_valid,
  output logic                          cfg_write,
  output logic [CFG_ADDR_WIDTH-1:0]     cfg_addr,
  output logic [REGISTER_WIDTH-1:0]     cfg_wdata,
  input  logic                          cfg_done,
  input  logic [REGISTER_WIDTH-1:0]     cfg_rdata
);

  localparam int PAGE_WIDTH = WORD_ADDRESS_WIDTH - CFG_ADDR_WIDTH;
  localparam logic [PAGE_WIDTH-1:0] TOP_PAGE = PAGE_WIDTH'(0);
  localparam logic [PAGE_WIDTH-1:0] SEARCH_PAGE = PAGE_WIDTH'(1);
  localparam logic [CFG_ADDR_WIDTH-1:0] ID_WORD = CFG_ADDR_WIDTH'(0);
  localparam logic [CFG_ADDR_WIDTH-1:0] NODE_DATA_LOW_WORD = CFG_ADDR_WIDTH'(4);
  localparam logic [CFG_ADDR_WIDTH-1:0] NODE_DATA_HIGH_WORD = CFG_ADDR_WIDTH'(5);
  localparam logic [CFG_ADDR_WIDTH-1:0] NODE_COMMAND_WORD = CFG_ADDR_WIDTH'(6);
  localparam logic [REGISTER_WIDTH-1:0] ID_VALUE = {16'h524C, 8'd1, 8'(RANGE_COUNT)};

  logic [PAGE_WIDTH-1:0]     page;
  logic [CFG_ADDR_WIDTH-1:0] word;
  logic                      top_page;
  logic                      search_page;
  logic                      node_command;
  logic                      immediate;
  logic                      node_waiting;
  logic                      cfg_waiting;
  logic                      low_write;
  logic                      high_write;
  logic                      low_clock;
  logic                      high_clock;
  logic [REGISTER_WIDTH-1:0] node_data_low;
  logic [REGISTER_WIDTH-1:0] node_data_high;
  logic [REGISTER_WIDTH-1:0] read_value;

  // decode
  assign page = command_address[WORD_ADDRESS_WIDTH-1:CFG_ADDR_WIDTH];
  assign word = command_address[CFG_ADDR_WIDTH-1:0];
  assign top_page = page == TOP_PAGE;
  assign search_page = page == SEARCH_PAGE;

  // NODE_COMMAND fields, where a level of 6 or 7 writes nothing
  assign node_index = command_data[7:0];
  assign node_level = command_data[10:8];
  assign node_bank = command_data[13:12];
  assign node_raw = command_data[16];
  assign node_command = top_page && word == NODE_COMMAND_WORD && command_write
                        && node_level < 3'(LEVELS);

  assign node_start = command_start && node_command;
  assign immediate = command_start && !node_command && !search_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_waiting <= 1'b0;
      cfg_waiting <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      node_waiting <= node_start || (node_waiting && !node_done);
      cfg_waiting <= (command_start && search_page) || (cfg_waiting && !cfg_done);
      cfg_valid <= command_start && search_page;
    end
  end

  // the command register holds address and data until the command is done
  assign cfg_write = command_write;
  assign cfg_addr = word;
  assign cfg_wdata = command_data;

  assign command_done = immediate || (node_waiting && node_done) || (cfg_waiting && cfg_done);

  // node data
  assign low_write = command_start && command_write && top_page && word == NODE_DATA_LOW_WORD;
  assign high_write = command_start && command_write && top_page && word == NODE_DATA_HIGH_WORD;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    if (!rst_n)
      node_data_low <= '0;
    else
      node_data_low <= command_data;
  end

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge high_clock) begin
    if (!rst_n)
      node_data_high <= '0;
    else
      node_data_high <= command_data;
  end

  assign node_data = {node_data_high, node_data_low};

  // read data
  always_comb begin
    read_value = '0;
    if (top_page && word == ID_WORD)
      read_value = ID_VALUE;
    if (top_page && word == NODE_DATA_LOW_WORD)
      read_value = node_data_low;
    if (top_page && word == NODE_DATA_HIGH_WORD)
      read_value = node_data_high;
  end

  assign command_response = cfg_waiting ? cfg_rdata : read_value;

endmodule
