module fabric_crossing
  import rl_pkg::*;
(
  input  logic                          clk_fabric,
  input  logic                          clk_core,
  input  logic                          core_reset_n,
  input  logic                          scan_en,

  // fabric side
  input  logic                          address_load,
  input  logic [WORD_ADDRESS_WIDTH-1:0] address_in,
  input  logic                          write_in,
  input  logic                          data_load,
  input  logic [REGISTER_WIDTH-1:0]     data_in,
  input  logic                          request,
  output logic                          acknowledge_seen,
  output logic [REGISTER_WIDTH-1:0]     response_data,

  // core side
  output logic                          command_start,
  output logic [WORD_ADDRESS_WIDTH-1:0] command_address,
  output logic                          command_write,
  output logic [REGISTER_WIDTH-1:0]     command_data,
  input  logic                          command_done,
  input  logic [REGISTER_WIDTH-1:0]     command_response
);

  logic                          address_clock;
  logic                          data_clock;
  logic                          command_clock;
  logic                          response_clock;
  logic [WORD_ADDRESS_WIDTH-1:0] held_address;
  logic                          held_write;
  logic [REGISTER_WIDTH-1:0]     held_data;
  logic                          request_seen;
  logic                          busy;
  logic                          acknowledge;
  logic                          withdrawn;
  logic                          capture;

  // held address and data, fabric clock
  clock_gate u_address_gate (
    .clk         (clk_fabric),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  always_ff @(posedge address_clock) begin
    held_address <= address_in;
    held_write <= write_in;
  end

  clock_gate u_data_gate (
    .clk         (clk_fabric),
    .enable      (data_load),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    held_data <= data_in;
  end

  sync_bit u_acknowledge_sync (
    .clk      (clk_fabric),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // core side handshake
  sync_bit u_request_sync (
    .clk      (clk_core),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign capture = !busy && !acknowledge && request_seen;

  // A request that falls while its command runs has been withdrawn by a fabric reset. The
  // command still finishes, but without an acknowledge, and a new request is taken only
  // after that, so that no acknowledge ever answers a later request.
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      command_start <= 1'b0;
    end else begin
      busy <= capture || (busy && !command_done);
      acknowledge <= request_seen && ((busy && command_done && !withdrawn) || acknowledge);
      withdrawn <= busy && !command_done && (withdrawn || !request_seen);
      command_start <= capture;
    end
  end

  // command and response registers, core clock
  clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_address <= held_address;
    command_write <= held_write;
    command_data <= held_data;
  end

  clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (command_done),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= command_response;
  end

endmodule
