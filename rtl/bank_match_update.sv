module bank_match_update
  import rl_pkg::*;
(
  input  logic                  read,
  input  logic                  level_match,
  input  logic [LEAF_WIDTH-1:0] level_leaf,
  input  logic                  node_corrected,
  input  logic                  node_uncorrectable,
  input  logic [LEAF_WIDTH-1:0] best_leaf_in,
  input  logic                  hit_in,
  input  logic                  corrected_in,
  input  logic                  uncorrectable_in,
  input  logic                  partial_in,
  output logic [LEAF_WIDTH-1:0] best_leaf_out,
  output logic                  hit_out,
  output logic                  corrected_out,
  output logic                  uncorrectable_out,
  output logic                  partial_out
);

  logic take;

  // error flags of the levels read so far
  assign corrected_out = corrected_in || (read && node_corrected);
  assign uncorrectable_out = uncorrectable_in || (read && node_uncorrectable);

  // An uncorrectable node anywhere on the walk turns the result into a miss, so the best match is
  // cleared at this level and no later level can set it again.
  assign take = read && level_match && !uncorrectable_out;
  assign hit_out = !uncorrectable_out && (hit_in || take);
  assign partial_out = partial_in;

  always_comb begin
    if (uncorrectable_out)
      best_leaf_out = '0;
    else if (take)
      best_leaf_out = level_leaf;
    else
      best_leaf_out = best_leaf_in;
  end

endmodule
