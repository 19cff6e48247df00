module search_registers_miter
  import rl_pkg::*;
#(
  localparam int STAGES = SEARCH_STAGES,
  localparam int ENTRY_WIDTH = NODE_INDEX_WIDTH + $clog2(BANKS) + START_WIDTH,
  localparam int WINDOW_WIDTH = 16,
  localparam int LOAD_WIDTH = 18
) (
  input logic                                       rst_n_next,
  input logic                                       cfg_valid_next,
  input logic                                       cfg_write_next,
  input logic [CFG_ADDR_WIDTH-1:0]                  cfg_addr_next,
  input logic [31:0]                                cfg_wdata_next,
  input logic [BOUNDARY_COUNT-1:0][KEY_WIDTH-1:0]   shadow_next,
  input logic [BOUNDARY_COUNT-1:0][KEY_WIDTH-1:0]   active_next,
  input logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0]    range_entries_next,
  input logic [BANKS-1:0][LOAD_WIDTH-1:0]           load_next
);

  // clock
  logic clk;

  gating_clock u_clock (
    .clk (clk)
  );

  // inputs change after a rising edge, reset in the first cycle
  logic                                     rst_n = 1'b0;
  logic                                     cfg_valid;
  logic                                     cfg_write;
  logic [CFG_ADDR_WIDTH-1:0]                cfg_addr;
  logic [31:0]                              cfg_wdata;
  logic [BOUNDARY_COUNT-1:0][KEY_WIDTH-1:0] shadow;
  logic [BOUNDARY_COUNT-1:0][KEY_WIDTH-1:0] active;
  logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0]  range_entries;
  logic [BANKS-1:0][LOAD_WIDTH-1:0]         load;
  logic                                     checking = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    cfg_valid <= cfg_valid_next;
    cfg_write <= cfg_write_next;
    cfg_addr <= cfg_addr_next;
    cfg_wdata <= cfg_wdata_next;
    shadow <= shadow_next;
    active <= active_next;
    range_entries <= range_entries_next;
    load <= load_next;
    checking <= 1'b1;
  end

  // release 2.0 and gated copies
  logic                    cfg_done [2];
  logic [31:0]             cfg_rdata [2];
  logic                    shadow_write [2];
  logic                    range_write [2];
  logic [STAGES-1:0]       write_index [2];
  logic                    shadow_high [2];
  logic [31:0]             write_data [2];
  logic [STAGES-1:0]       commit_copy [2];
  logic [WINDOW_WIDTH-1:0] load_window [2];
  logic [LOAD_WIDTH-1:0]   threshold [2];

  search_registers_frozen frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .shadow_write  (shadow_write[0]),
    .range_write   (range_write[0]),
    .write_index   (write_index[0]),
    .shadow_high   (shadow_high[0]),
    .write_data    (write_data[0]),
    .commit_copy   (commit_copy[0]),
    .load_window   (load_window[0]),
    .threshold     (threshold[0]),
    .shadow        (shadow),
    .active        (active),
    .range_entries (range_entries),
    .load          (load)
  );

  search_registers gated (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_done      (cfg_done[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .shadow_write  (shadow_write[1]),
    .range_write   (range_write[1]),
    .write_index   (write_index[1]),
    .shadow_high   (shadow_high[1]),
    .write_data    (write_data[1]),
    .commit_copy   (commit_copy[1]),
    .load_window   (load_window[1]),
    .threshold     (threshold[1]),
    .shadow        (shadow),
    .active        (active),
    .range_entries (range_entries),
    .load          (load)
  );

  // read data takes no reset, so it is compared once a read has loaded it
  logic read_loaded = 1'b0;

  always_ff @(posedge clk) begin
    if (checking && frozen.request_valid && !frozen.request_write) begin
      read_loaded <= 1'b1;
    end
  end

  // the first rising edge resets both copies
  always_comb begin
    if (!checking) begin
      assert (!clk && !rst_n && !read_loaded);
    end
  end

  // outputs; the write index and data count only with a write
  always_comb begin
    if (checking) begin
      assert (cfg_done[0] == cfg_done[1]);
      assert (shadow_write[0] == shadow_write[1]);
      assert (range_write[0] == range_write[1]);
      assert (commit_copy[0] == commit_copy[1]);
      assert (load_window[0] == load_window[1]);
      assert (threshold[0] == threshold[1]);
      if (shadow_write[0] || range_write[0]) begin
        assert (write_index[0] == write_index[1]);
        assert (shadow_high[0] == shadow_high[1]);
        assert (write_data[0] == write_data[1]);
      end
    end
    if (read_loaded) begin
      assert (cfg_rdata[0] == cfg_rdata[1]);
    end
  end

  // request registers wherever a request is held
  always_comb begin
    if (checking) begin
      assert (frozen.request_valid == gated.request_valid);
      assert (frozen.commit_wave == gated.commit_wave);
      if (frozen.request_valid) begin
        assert (frozen.request_write == gated.request_write);
        assert (frozen.request_address == gated.request_address);
        assert (frozen.request_data == gated.request_data);
      end
    end
  end

endmodule
