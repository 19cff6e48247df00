module boundary_registers
  import rl_pkg::*;
#(
  parameter int RANGE_COUNT = rl_pkg::RANGE_COUNT,
  localparam int STAGES = $clog2(RANGE_COUNT),
  localparam int BOUNDARIES = RANGE_COUNT - 1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  shadow_write,
  input  logic [STAGES-1:0]                     shadow_index,
  input  logic                                  shadow_high,
  input  logic [31:0]                           write_data,
  input  logic [STAGES-1:0]                     commit_copy,
  output logic [BOUNDARIES-1:0][KEY_WIDTH-1:0]  shadow,
  output logic [BOUNDARIES-1:0][KEY_WIDTH-1:0]  active
);

  // shadow set, written in halves
  for (genvar i = 0; i < BOUNDARIES; i++) begin : shadow_boundary
    logic [KEY_WIDTH-1:0] value;
    logic                 low_clock;
    logic                 high_clock;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      ((shadow_write && shadow_index == i && !shadow_high) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      ((shadow_write && shadow_index == i && shadow_high) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      if (!rst_n) begin
        value[31:0] <= '0;
      end else begin
        value[31:0] <= write_data;
      end
    end

    always_ff @(posedge high_clock) begin
      if (!rst_n) begin
        value[63:32] <= '0;
      end else begin
        value[63:32] <= write_data;
      end
    end

    assign shadow[i] = value;
  end

  // active set, grouped by the stage that reads it
  // commit_copy[k-1] copies the boundaries of stage k
  for (genvar k = 1; k <= STAGES; k++) begin : stage
    logic stage_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_copy[k-1] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    for (genvar p = 0; p < (1 << (k - 1)); p++) begin : boundary
      localparam int INDEX = p * (1 << (STAGES - k + 1)) + (1 << (STAGES - k)) - 1;
      logic [KEY_WIDTH-1:0] value;

      always_ff @(posedge stage_clock) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= shadow[INDEX];
        end
      end

      assign active[INDEX] = value;
    end
  end

endmodule
