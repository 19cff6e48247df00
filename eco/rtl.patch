--- a/rtl/bank_match_update.sv
+++ b/rtl/bank_match_update.sv
@@ -19,24 +19,17 @@
 );
 
   logic take;
+  logic failing;
 
-  // error flags of the levels read so far
-  assign corrected_out = corrected_in || (read && node_corrected);
-  assign uncorrectable_out = uncorrectable_in || (read && node_uncorrectable);
+  // An uncorrectable node masks this level and every later one. The match found above it is kept,
+  // and corrected errors below it are not reported.
+  assign failing = read && node_uncorrectable;
+  assign uncorrectable_out = uncorrectable_in || failing;
+  assign corrected_out = corrected_in || (read && node_corrected && !uncorrectable_out);
+  assign partial_out = partial_in || failing;
 
-  // An uncorrectable node anywhere on the walk turns the result into a miss, so the best match is
-  // cleared at this level and no later level can set it again.
   assign take = read && level_match && !uncorrectable_out;
-  assign hit_out = !uncorrectable_out && (hit_in || take);
-  assign partial_out = partial_in;
-
-  always_comb begin
-    if (uncorrectable_out)
-      best_leaf_out = '0;
-    else if (take)
-      best_leaf_out = level_leaf;
-    else
-      best_leaf_out = best_leaf_in;
-  end
+  assign hit_out = hit_in || take;
+  assign best_leaf_out = take ? level_leaf : best_leaf_in;
 
 endmodule
