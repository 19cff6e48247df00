module search_registers
  import rl_pkg::*;
#(
  parameter int RANGE_COUNT = rl_pkg::RANGE_COUNT,
  localparam int STAGES = $clog2(RANGE_COUNT),
  localparam int BOUNDARIES = RANGE_COUNT - 1,
  localparam int ENTRY_WIDTH = NODE_INDEX_WIDTH + $clog2(BANKS) + START_WIDTH,
  localparam int WINDOW_WIDTH = 16,
  localparam int LOAD_WIDTH = 18
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    cfg_valid,
  input  logic                                    cfg_write,
  input  logic [CFG_ADDR_WIDTH-1:0]               cfg_addr,
  input  logic [31:0]                             cfg_wdata,
  output logic                                    cfg_done,
  output logic [31:0]                             cfg_rdata,

  output logic                                    shadow_write,
  output logic                                    range_write,
  output logic [STAGES-1:0]                       write_index,
  output logic                                    shadow_high,
  output logic [31:0]                             write_data,
  output logic [STAGES-1:0]                       commit_copy,
  output logic [WINDOW_WIDTH-1:0]                 load_window,
  output logic [LOAD_WIDTH-1:0]                   threshold,

  input  logic [BOUNDARIES-1:0][KEY_WIDTH-1:0]    shadow,
  input  logic [BOUNDARIES-1:0][KEY_WIDTH-1:0]    active,
  input  logic [RANGE_COUNT-1:0][ENTRY_WIDTH-1:0] range_entries,
  input  logic [BANKS-1:0][LOAD_WIDTH-1:0]        load
);

  // word addresses inside the 0x1000 page
  localparam logic [1:0] PAGE_CONTROL = 2'd0;
  localparam logic [1:0] PAGE_RANGE = 2'd1;
  localparam logic [1:0] PAGE_SHADOW = 2'd2;
  localparam logic [1:0] PAGE_ACTIVE = 2'd3;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h00;
  localparam logic [7:0] ADDRESS_LOAD_WINDOW = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h02;
  localparam logic [5:0] ADDRESS_LOAD = 6'h01;
  localparam int DEFAULT_WINDOW = 1024;
  localparam int DEFAULT_THRESHOLD = 256;

  // request register
  logic                      request_valid;
  logic                      request_write;
  logic [CFG_ADDR_WIDTH-1:0] request_address;
  logic [31:0]               request_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  logic request_clock;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_wdata;
  end

  // decode
  logic [1:0] page;
  logic [7:0] offset;
  logic       is_commit;
  logic       is_load_window;
  logic       is_threshold;
  logic       is_load;
  logic       is_range;
  logic       is_boundary;
  logic       write_request;
  logic       commit_request;

  assign page = request_address[9:8];
  assign offset = request_address[7:0];
  assign is_commit = page == PAGE_CONTROL && offset == ADDRESS_COMMIT;
  assign is_load_window = page == PAGE_CONTROL && offset == ADDRESS_LOAD_WINDOW;
  assign is_threshold = page == PAGE_CONTROL && offset == ADDRESS_THRESHOLD;
  assign is_load = page == PAGE_CONTROL && offset[7:2] == ADDRESS_LOAD;
  assign is_range = offset < 8'(RANGE_COUNT);
  assign is_boundary = offset[7:1] < 7'(BOUNDARIES);
  assign write_request = request_valid && request_write;
  assign commit_request = write_request && is_commit;

  assign shadow_write = write_request && page == PAGE_SHADOW && is_boundary;
  assign range_write = write_request && page == PAGE_RANGE && is_range;
  assign write_index = page[1] ? offset[STAGES:1] : offset[STAGES-1:0];
  assign shadow_high = offset[0];
  assign write_data = request_data;

  // control registers
  logic window_clock;
  logic threshold_clock;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((write_request && is_load_window) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      ((write_request && is_threshold) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge window_clock) begin
    if (!rst_n) begin
      load_window <= WINDOW_WIDTH'(DEFAULT_WINDOW);
    end else begin
      load_window <= request_data[WINDOW_WIDTH-1:0];
    end
  end

  always_ff @(posedge threshold_clock) begin
    if (!rst_n) begin
      threshold <= LOAD_WIDTH'(DEFAULT_THRESHOLD);
    end else begin
      threshold <= request_data[LOAD_WIDTH-1:0];
    end
  end

  // commit wave: stage 1 copies at the edge after the decode, each later stage one edge after it
  logic [STAGES-1:1] commit_wave;

  assign commit_copy = {commit_wave, commit_request};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_wave <= '0;
    end else begin
      commit_wave <= commit_copy[STAGES-2:0];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (page)
      PAGE_CONTROL: begin
        if (is_load_window) begin
          read_value = 32'(load_window);
        end else if (is_threshold) begin
          read_value = 32'(threshold);
        end else if (is_load) begin
          read_value = 32'(load[offset[1:0]]);
        end
      end
      PAGE_RANGE: begin
        if (is_range) begin
          read_value = 32'(range_entries[offset[STAGES-1:0]]);
        end
      end
      PAGE_SHADOW: begin
        for (int i = 0; i < BOUNDARIES; i++) begin
          if (offset[7:1] == 7'(i)) begin
            read_value = shadow[i][32 * offset[0] +: 32];
          end
        end
      end
      PAGE_ACTIVE: begin
        for (int i = 0; i < BOUNDARIES; i++) begin
          if (offset[7:1] == 7'(i)) begin
            read_value = active[i][32 * offset[0] +: 32];
          end
        end
      end
    endcase
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= (request_valid && !commit_request) || commit_copy[STAGES-1];
    end
  end

  logic read_clock;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (request_valid && !request_write),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    cfg_rdata <= read_value;
  end

endmodule
