module secded_encode
  import rl_pkg::*;
(
  input  logic [NODE_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] code
);

  logic [CODE_WIDTH-1:0] spread;
  logic [5:0] check;

  // data bits fill the positions that are not powers of two
  always_comb begin
    int unsigned index;
    spread = '0;
    index = 0;
    for (int position = 1; position < CODE_WIDTH; position++) begin
      if ((position & (position - 1)) != 0) begin
        spread[position] = data[index];
        index++;
      end
    end
  end

  // hamming check bits
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      check[m] = 1'b0;
      for (int position = 1; position < CODE_WIDTH; position++) begin
        if (((position >> m) & 1) != 0)
          check[m] = check[m] ^ spread[position];
      end
    end
  end

  // overall parity makes the xor of all 64 bits zero
  always_comb begin
    code = spread;
    for (int m = 0; m < 6; m++)
      code[1 << m] = check[m];
    code[0] = ^code[CODE_WIDTH-1:1];
  end

endmodule
