module key_compare
  import rl_pkg::*;
(
  input logic                 clk,
  input logic [KEY_WIDTH-1:0] key,
  input logic [KEY_WIDTH-1:0] boundary
);

  always_comb begin
    assert (key_at_least(key, boundary) == (key >= boundary));
  end

endmodule
