module node_write_bus
  import rl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             node_start,
  input  logic [1:0]       node_bank,
  output logic             node_done,

  output logic [BANKS-1:0] bank_valid,
  input  logic [BANKS-1:0] bank_done
);

  logic [BANKS-1:0] bank_done_seen;

  // Level, index and data come straight from the command and node data registers, which
  // hold until node_done, so only the pulses are registered here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
      bank_done_seen <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++)
        bank_valid[bank] <= node_start && node_bank == 2'(bank);
      bank_done_seen <= bank_done;
    end
  end

  assign node_done = |bank_done_seen;

endmodule
