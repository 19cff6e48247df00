module ahb_slave
  import rl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         bus_live,
  input  logic                         scan_en,
  input  logic                         core_running,

  input  logic                         ahb_hsel,
  input  logic [AHB_ADDRESS_WIDTH-1:0] ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  input  logic [REGISTER_WIDTH-1:0]    ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [REGISTER_WIDTH-1:0]    ahb_hrdata,

  input  logic                         imbalance,
  output logic                         irq,

  // crossing
  output logic                         address_load,
  output logic                         data_load,
  output logic                         request,
  input  logic                         acknowledge_seen,
  input  logic [REGISTER_WIDTH-1:0]    response_data
);

  localparam logic [2:0] WORD_SIZE = 3'd2;
  localparam logic [1:0] IRQ_ENABLE_WORD = 2'd1;
  localparam logic [1:0] IRQ_STATUS_WORD = 2'd2;

  logic idle;
  logic error_first;
  logic local_access;
  logic capture;
  logic access_write;
  logic access_status;
  logic transfer;
  logic word_transfer;
  logic local_register;
  logic refused;
  logic local_start;
  logic core_start;
  logic abort;
  logic raise;
  logic complete;
  logic error_next;
  logic capture_next;
  logic request_next;
  logic read_load;
  logic read_clock;
  logic imbalance_sync;
  logic imbalance_seen;
  logic irq_enable;

  // The synchronized reset reaches the state two fabric edges after the reset pin falls, and a
  // master in reset may drive any address, control and write data. The pin itself (bus_live)
  // therefore stops every use of the bus from the moment it falls: no transfer starts, no
  // request rises, and no held address, held data or IRQ_ENABLE is loaded.

  // address phase
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready && idle && bus_live;
  assign word_transfer = ahb_hsize == WORD_SIZE && ahb_haddr[1:0] == 2'b00;
  assign local_register = ahb_haddr[AHB_ADDRESS_WIDTH-1:4] == '0
                          && (ahb_haddr[3:2] == IRQ_ENABLE_WORD || ahb_haddr[3:2] == IRQ_STATUS_WORD);
  assign refused = transfer && !(word_transfer && core_running);
  assign local_start = transfer && !refused && local_register;
  assign core_start = transfer && !refused && !local_register;

  // data phase of a core access
  assign abort = (capture || request) && !core_running;
  assign raise = capture && !abort && !acknowledge_seen && bus_live;
  assign complete = request && !abort && acknowledge_seen;

  // The state is one-hot and all zero only in reset, which holds hreadyout low.
  assign error_next = refused || abort;
  assign capture_next = core_start || (capture && !abort && !raise);
  assign request_next = raise || (request && !abort && !acknowledge_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
      error_first <= 1'b0;
      local_access <= 1'b0;
      capture <= 1'b0;
      request <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      idle <= !(error_next || local_start || capture_next || request_next);
      error_first <= error_next;
      local_access <= local_start;
      capture <= capture_next;
      request <= request_next;
      ahb_hresp <= error_next || error_first;
    end
  end

  assign ahb_hreadyout = idle;

  always_ff @(posedge clk) begin
    if (transfer) begin
      access_write <= ahb_hwrite;
      access_status <= ahb_haddr[3:2] == IRQ_STATUS_WORD;
    end
  end

  assign address_load = core_start;
  assign data_load = raise && access_write;

  // read data
  assign read_load = (local_access || complete) && !access_write;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (local_access)
      ahb_hrdata <= {{(REGISTER_WIDTH-1){1'b0}}, access_status ? imbalance_seen : irq_enable};
    else
      ahb_hrdata <= response_data;
  end

  // interrupt
  sync_bit u_imbalance_sync (
    .clk      (clk),
    .data_in  (imbalance),
    .data_out (imbalance_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      imbalance_seen <= 1'b0;
      irq_enable <= 1'b0;
      irq <= 1'b0;
    end else begin
      imbalance_seen <= imbalance_sync;
      if (local_access && access_write && !access_status && bus_live)
        irq_enable <= ahb_hwdata[0];
      irq <= irq_enable && imbalance_seen;
    end
  end

endmodule
