module result_arbiter
  import rl_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic [BANKS-1:0]                        request,
  input  logic [BANKS-1:0][BANK_RESULT_WIDTH-1:0] heads,
  output logic [BANKS-1:0]                        grant,
  output logic                                    write_valid,
  output logic [TAG_WIDTH-1:0]                    write_tag,
  output logic [RESULT_WORD_WIDTH-1:0]            write_word,
  output logic [BANKS-1:0]                        result_credit
);

  localparam int BANK_WIDTH = $clog2(BANKS);

  logic [BANK_WIDTH-1:0] last_grant;
  logic [BANK_WIDTH-1:0] candidate;
  logic [BANK_RESULT_WIDTH-1:0] granted_head;

  // round robin from the bank after the last grant, so a waiting bank is granted within
  // BANKS - 1 cycles
  always_comb begin
    grant = '0;
    candidate = '0;
    for (int offset = 1; offset <= BANKS; offset++) begin
      candidate = last_grant + BANK_WIDTH'(offset);
      if (request[candidate] && grant == '0) begin
        grant[candidate] = 1'b1;
      end
    end
  end

  always_comb begin
    granted_head = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        granted_head = granted_head | heads[b];
      end
    end
  end

  assign write_valid = request != '0;
  assign write_tag = granted_head[BANK_WORD_WIDTH +: TAG_WIDTH];
  assign write_word = {{(RESULT_WORD_WIDTH - BANK_WORD_WIDTH){1'b0}}, granted_head[BANK_WORD_WIDTH-1:0]};

  // grant pointer and landing credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
      result_credit <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (grant[b]) begin
          last_grant <= BANK_WIDTH'(b);
        end
      end
      result_credit <= grant;
    end
  end

endmodule
