module secded_decode
  import rl_pkg::*;
(
  input  logic [CODE_WIDTH-1:0] code,
  output logic [NODE_WIDTH-1:0] data,
  output logic                  corrected,
  output logic                  uncorrectable
);

  logic [5:0] syndrome;
  logic       parity;

  // syndrome and overall parity
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      syndrome[m] = 1'b0;
      for (int position = 1; position < CODE_WIDTH; position++) begin
        if (((position >> m) & 1) != 0)
          syndrome[m] = syndrome[m] ^ code[position];
      end
    end
  end

  assign parity = ^code;

  // data bits back from their positions, the one that the syndrome names flipped
  always_comb begin
    int unsigned index;
    data = '0;
    index = 0;
    for (int position = 1; position < CODE_WIDTH; position++) begin
      if ((position & (position - 1)) != 0) begin
        data[index] = code[position] ^ (parity && (syndrome == position[5:0]));
        index++;
      end
    end
  end

  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != 6'd0);

endmodule
