module bus_payload_lanes #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH = 1,
  parameter int LANES = 1,
  parameter int VALID_LSB = 0,
  // the gated copy's lanes and valid bits, changed only by the mutation cases
  parameter int GATED_LANES = LANES,
  parameter int GATED_VALID_LSB = VALID_LSB
) (
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic started
);

  localparam int LANE_WIDTH = DATA_WIDTH / LANES;

  // inputs change only after a rising edge
  (* anyseq *) logic [CONTROL_WIDTH-1:0] control_free;
  (* anyseq *) logic [DATA_WIDTH-1:0]    data_free;
  logic [CONTROL_WIDTH-1:0] control_in;
  logic [DATA_WIDTH-1:0]    data_in;

  always_ff @(posedge clk) begin
    control_in <= control_free;
    data_in <= data_free;
  end

  logic [CONTROL_WIDTH-1:0] frozen_control;
  logic [DATA_WIDTH-1:0]    frozen_data;
  logic [CONTROL_WIDTH-1:0] gated_control;
  logic [DATA_WIDTH-1:0]    gated_data;

  bus_pipeline_frozen #(
    .CONTROL_WIDTH (CONTROL_WIDTH),
    .DATA_WIDTH    (DATA_WIDTH)
  ) u_frozen (
    .clk         (clk),
    .rst_n       (rst_n),
    .control_in  (control_in),
    .data_in     (data_in),
    .control_out (frozen_control),
    .data_out    (frozen_data)
  );

  bus_pipeline #(
    .CONTROL_WIDTH (CONTROL_WIDTH),
    .DATA_WIDTH    (DATA_WIDTH),
    .LANES         (GATED_LANES),
    .VALID_LSB     (GATED_VALID_LSB)
  ) u_gated (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .control_in  (control_in),
    .data_in     (data_in),
    .control_out (gated_control),
    .data_out    (gated_data)
  );

  // control in every cycle, each lane while its valid is high
  always_comb begin
    if (started) begin
      assert (gated_control == frozen_control);
      for (int lane = 0; lane < LANES; lane++)
        if (frozen_control[VALID_LSB + lane])
          assert (gated_data[lane * LANE_WIDTH +: LANE_WIDTH]
                  == frozen_data[lane * LANE_WIDTH +: LANE_WIDTH]);
    end
  end

endmodule

module bus_payload
  import rl_pkg::*;
();

  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= !clk;
  end

  // reset at the first edge, free after it; scan_en free throughout
  (* anyseq *) logic reset_free;
  (* anyseq *) logic scan_free;
  logic rst_n = 1'b0;
  logic scan_en;
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= reset_free;
    scan_en <= scan_free;
    started <= 1'b1;
  end

  // bank dispatch, as u_dispatch_pipeline of each bank
  bus_payload_lanes #(
    .CONTROL_WIDTH (2 * STREAMS),
    .DATA_WIDTH    (STREAMS * DISPATCH_WIDTH),
    .LANES         (STREAMS),
    .VALID_LSB     (0)
  ) u_dispatch (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .started (started)
  );

  // bank result, as u_result_pipeline of each bank
  bus_payload_lanes #(
    .CONTROL_WIDTH (2 * STREAMS),
    .DATA_WIDTH    (STREAMS * BANK_RESULT_WIDTH),
    .LANES         (STREAMS),
    .VALID_LSB     (0)
  ) u_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .started (started)
  );

  // search output, as u_out_pipeline
  bus_payload_lanes #(
    .CONTROL_WIDTH (STREAMS),
    .DATA_WIDTH    (STREAMS * RESULT_WORD_WIDTH),
    .LANES         (STREAMS),
    .VALID_LSB     (0)
  ) u_out (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .started (started)
  );

  // search register read data, as u_cfg_pipeline, valid on cfg_done
  bus_payload_lanes #(
    .CONTROL_WIDTH (2),
    .DATA_WIDTH    (REGISTER_WIDTH),
    .LANES         (1),
    .VALID_LSB     (0)
  ) u_cfg (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .started (started)
  );

endmodule
