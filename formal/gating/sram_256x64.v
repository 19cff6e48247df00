// node SRAM of the gating proofs: its read data are free, and each miter assumes them equal in
// both copies
module sram_256x64 (
  input         clk,
  input         enable,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output reg [63:0] read_data
);

  (* anyseq *) wire [63:0] free_data;

  always @(posedge clk)
    read_data <= free_data;

endmodule
