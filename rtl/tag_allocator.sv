module tag_allocator
  import rl_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 admit,
  input  logic [TAG_WIDTH:0]   head,
  output logic                 tag_free,
  output logic [TAG_WIDTH-1:0] tag
);

  // one more bit than the tag tells a full buffer from an empty one
  logic [TAG_WIDTH:0] tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= tail + (TAG_WIDTH + 1)'(admit);
    end
  end

  assign tag_free = tail != {~head[TAG_WIDTH], head[TAG_WIDTH-1:0]};
  assign tag = tail[TAG_WIDTH-1:0];

endmodule
