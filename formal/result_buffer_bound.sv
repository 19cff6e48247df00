module result_buffer_bound
  import rl_pkg::*;
(
  input logic                           clk,
  input logic                           queue_ready0,
  input logic                           queue_ready1,
  input logic                           bubble,
  input logic [STREAMS-1:0][BANKS-1:1]  other_request
);

  localparam int WALK_CYCLES = 2 * LEVELS;
  localparam int BOUND = RESULT_BUFFER_DEPTH - 1;

  // reset in the first cycle only
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // admission
  logic               admit;
  logic               admit_stream;
  logic               pop0;
  logic               pop1;
  logic [STREAMS-1:0] sent;

  bank_admit u_admit (
    .clk          (clk),
    .rst_n        (rst_n),
    .queue_ready0 (queue_ready0),
    .queue_ready1 (queue_ready1),
    .result_sent0 (sent[0]),
    .result_sent1 (sent[1]),
    .bubble       (bubble),
    .admit        (admit),
    .admit_stream (admit_stream),
    .pop0         (pop0),
    .pop1         (pop1)
  );

  // walk: only valid and stream matter, and they move two flops a level
  logic [WALK_CYCLES:1] walk_valid;
  logic [WALK_CYCLES:1] walk_stream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= '0;
    end else begin
      walk_valid <= {walk_valid[WALK_CYCLES-1:1], admit};
    end
  end

  always_ff @(posedge clk) begin
    walk_stream <= {walk_stream[WALK_CYCLES-1:1], admit_stream};
  end

  // keys of a stream in the walk
  function automatic int walk_keys(logic stream_bit);
    int keys = 0;
    for (int i = 1; i <= WALK_CYCLES; i++) begin
      keys += int'(walk_valid[i] && walk_stream[i] == stream_bit);
    end
    return keys;
  endfunction

  int occupancy [STREAMS];

  assign occupancy[0] = int'(u_admit.occupancy0_q);
  assign occupancy[1] = int'(u_admit.occupancy1_q);

  // per stream: result buffer, top bus flops, landing slots and arbiter; the other three banks
  // request a grant freely
  for (genvar s = 0; s < STREAMS; s++) begin : stream
    logic                                    push;
    logic                                    result_valid;
    logic [BANK_RESULT_WIDTH-1:0]            result_data;
    logic                                    landing_credit;
    logic                                    bus_valid;
    logic [BANK_RESULT_WIDTH-1:0]            bus_data;
    logic                                    available;
    logic [BANKS-1:0][BANK_RESULT_WIDTH-1:0] heads;
    logic [BANKS-1:0]                        grant;
    logic [BANKS-1:0]                        result_credit;

    assign push = walk_valid[WALK_CYCLES] && walk_stream[WALK_CYCLES] == 1'(s);

    bank_result_buffer u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .push           (push),
      .push_data      ('0),
      .landing_credit (landing_credit),
      .result_valid   (result_valid),
      .result_data    (result_data),
      .sent           (sent[s])
    );

    bus_pipeline #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (BANK_RESULT_WIDTH)
    ) u_bus (
      .clk         (clk),
      .rst_n       (rst_n),
      .control_in  ({result_credit[0], result_valid}),
      .data_in     (result_data),
      .control_out ({landing_credit, bus_valid}),
      .data_out    (bus_data)
    );

    landing_slots u_slots (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .result_valid (bus_valid),
      .result_data  (bus_data),
      .pop          (grant[0]),
      .available    (available),
      .head         (heads[0])
    );

    assign heads[BANKS-1:1] = '0;

    result_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .request       ({other_request[s], available}),
      .heads         (heads),
      .grant         (grant),
      .write_valid   (),
      .write_tag     (),
      .write_word    (),
      .result_credit (result_credit)
    );

    // the bound, and the invariants that let the induction close; a landing credit is held,
    // in the result register, on the bus, in a slot or on its way back
    always_comb begin
      if (rst_n) begin
        buffer_bound: assert (int'(u_buffer.count_q) <= BOUND);
        one_below_bound: cover (int'(u_buffer.count_q) == BOUND - 1);
        occupancy_counted: assert (occupancy[s] == walk_keys(1'(s)) + int'(u_buffer.count_q));
        credits_kept: assert (int'(u_buffer.credit_q) + int'(result_valid) + int'(bus_valid)
                              + int'(u_slots.count) + int'(result_credit[0])
                              + int'(landing_credit) == LANDING_SLOTS);
      end
    end
  end

endmodule
