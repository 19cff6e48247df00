module bank_node_decode
  import rl_pkg::*;
(
  input  logic [NODE_WIDTH-1:0]       node,
  input  logic [STRIDE-1:0]           nibble,
  output logic                        match,
  output logic [LEAF_WIDTH-1:0]       leaf,
  output logic                        child_present,
  output logic [NODE_INDEX_WIDTH-1:0] child_index
);

  logic [15:0] external;
  logic [14:0] internal;
  logic [NODE_INDEX_WIDTH-1:0] child_base;
  logic [LEAF_WIDTH-1:0] result_base;

  assign external = node[EXTERNAL_LSB +: 16];
  assign internal = node[INTERNAL_LSB +: 15];
  assign child_base = node[CHILD_BASE_LSB +: NODE_INDEX_WIDTH];
  assign result_base = node[RESULT_BASE_LSB +: LEAF_WIDTH];

  // prefix of length k ends at internal bit 2^k - 1 + (nibble >> (4 - k))
  logic [3:0] position_1;
  logic [3:0] position_2;
  logic [3:0] position_3;
  logic [3:0] match_by_length;

  assign position_1 = 4'd1 + {3'd0, nibble[3]};
  assign position_2 = 4'd3 + {2'd0, nibble[3:2]};
  assign position_3 = 4'd7 + {1'd0, nibble[3:1]};

  logic [1:0] length1_bits;
  logic [3:0] length2_bits;
  logic [7:0] length3_bits;

  assign length1_bits = internal[2:1];
  assign length2_bits = internal[6:3];
  assign length3_bits = internal[14:7];

  assign match_by_length[0] = internal[0];
  assign match_by_length[1] = length1_bits[nibble[3]];
  assign match_by_length[2] = length2_bits[nibble[3:2]];
  assign match_by_length[3] = length3_bits[nibble[3:1]];

  // longest match
  logic [3:0] position;

  always_comb begin
    if (match_by_length[3])
      position = position_3;
    else if (match_by_length[2])
      position = position_2;
    else if (match_by_length[1])
      position = position_1;
    else
      position = 4'd0;
  end

  assign match = |match_by_length;

  // leaf pointer
  logic [14:0] internal_below;
  logic [3:0] internal_count;

  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++)
      internal_below[bit_index] = internal[bit_index] && (bit_index < int'(position));
  end

  always_comb begin
    internal_count = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      internal_count = internal_count + {3'd0, internal_below[bit_index]};
  end

  assign leaf = result_base + {{(LEAF_WIDTH-4){1'b0}}, internal_count};

  // child index
  logic [14:0] external_below;
  logic [3:0] external_count;

  always_comb begin
    for (int bit_index = 0; bit_index < 15; bit_index++)
      external_below[bit_index] = external[bit_index] && (bit_index < int'(nibble));
  end

  always_comb begin
    external_count = '0;
    for (int bit_index = 0; bit_index < 15; bit_index++)
      external_count = external_count + {3'd0, external_below[bit_index]};
  end

  assign child_present = external[nibble];
  assign child_index = child_base + {4'd0, external_count};

endmodule
