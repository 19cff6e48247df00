module reorder_buffer
  import rl_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,
  input  logic                         write_valid,
  input  logic [TAG_WIDTH-1:0]         write_tag,
  input  logic [RESULT_WORD_WIDTH-1:0] write_word,
  input  logic                         output_ready,
  output logic                         read_fire,
  output logic [TAG_WIDTH:0]           head,
  output logic [RESULT_WORD_WIDTH-1:0] read_word
);

  localparam int SRAM_WIDTH = 64;

  // per-tag valid bits
  logic [TAGS-1:0] entry_valid;

  assign read_fire = entry_valid[head[TAG_WIDTH-1:0]] && output_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= '0;
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (write_valid && write_tag == TAG_WIDTH'(t)) begin
          entry_valid[t] <= 1'b1;
        end else if (read_fire && head[TAG_WIDTH-1:0] == TAG_WIDTH'(t)) begin
          entry_valid[t] <= 1'b0;
        end
      end
      head <= head + (TAG_WIDTH + 1)'(read_fire);
    end
  end

  // result memory
  logic write_clk;
  logic read_clk;
  logic [SRAM_WIDTH-1:0] read_data;

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  sram_64x64_2clk u_memory (
    .write_clk     (write_clk),
    .write_enable  (write_valid && !test_mode),
    .write_address (write_tag),
    .write_data    ({{(SRAM_WIDTH - RESULT_WORD_WIDTH){1'b0}}, write_word}),
    .read_clk      (read_clk),
    .read_enable   (read_fire),
    .read_address  (head[TAG_WIDTH-1:0]),
    .read_data     (read_data)
  );

  assign read_word = read_data[RESULT_WORD_WIDTH-1:0];

endmodule
