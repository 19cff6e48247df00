--- a/tb/lookup_model_pkg.sv
+++ b/tb/lookup_model_pkg.sv
@@ -159,8 +159,8 @@
   endfunction
 
   function automatic logic [31:0] result_word(logic [17:0] leaf, logic [7:0] key_context, bit hit,
-                                              bit corrected, bit uncorrectable);
-    return {3'b000, uncorrectable, corrected, hit, key_context, leaf};
+                                              bit corrected, bit uncorrectable, bit partial = 1'b0);
+    return {2'b00, partial, uncorrectable, corrected, hit, key_context, leaf};
   endfunction
 
   // deterministic random numbers, the same in every simulator
@@ -419,19 +419,21 @@
               logic [3:0] nibble = walk_nibble(field, state.level);
               int position;
               secded_decode(words[w].value[0], data, single_error, double_error);
-              next.corrected |= single_error;
-              next.uncorrectable |= double_error;
-              position = node_match(data[30:16], nibble);
-              if (position >= 0) begin
-                next.hit = 1'b1;
-                next.leaf = data[56:39] + 18'(popcount16(16'(data[30:16] & ((15'd1 << position) - 15'd1))));
+
+              // the first uncorrectable level masks itself and every later one
+              if (!next.uncorrectable) begin
+                next.corrected |= single_error;
+                next.uncorrectable = double_error;
+                position = node_match(data[30:16], nibble);
+                if (position >= 0 && !double_error) begin
+                  next.hit = 1'b1;
+                  next.leaf = data[56:39] + 18'(popcount16(16'(data[30:16] & ((15'd1 << position) - 15'd1))));
+                end
               end
+
               if (state.level == LEVELS - 1 || !data[nibble]) begin
-                logic [31:0] word;
-                if (next.uncorrectable)
-                  word = result_word(18'h0, key_context, 1'b0, next.corrected, 1'b1);
-                else
-                  word = result_word(next.leaf, key_context, next.hit, next.corrected, 1'b0);
+                logic [31:0] word = result_word(next.leaf, key_context, next.hit, next.corrected,
+                                                next.uncorrectable, next.uncorrectable);
                 if (!contains(results, word))
                   results.push_back(word);
               end else begin
--- a/tb/route_lookup_env_pkg.sv
+++ b/tb/route_lookup_env_pkg.sv
@@ -1558,24 +1558,25 @@
       end
     endfunction
 
-    // The base revision's column of the result-word table: an uncorrectable level anywhere turns
-    // the result into a miss, and corrected errors count at every level read.
+    // The ECO revision's column of the result-word table: the first uncorrectable level and every
+    // later one neither match nor report a corrected error, and partial goes with uncorrectable.
     function logic [31:0] table_word(level_view_t views[$], logic [7:0] key_context);
       bit hit = 1'b0;
       bit corrected = 1'b0;
       bit uncorrectable = 1'b0;
       logic [17:0] leaf = '0;
       foreach (views[l]) begin
+        if (views[l].uncorrectable) begin
+          uncorrectable = 1'b1;
+          break;
+        end
         corrected |= views[l].corrected;
-        uncorrectable |= views[l].uncorrectable;
         if (views[l].matched) begin
           hit = 1'b1;
           leaf = views[l].leaf;
         end
       end
-      if (uncorrectable)
-        return result_word(18'h0, key_context, 1'b0, corrected, 1'b1);
-      return result_word(leaf, key_context, hit, corrected, 1'b0);
+      return result_word(leaf, key_context, hit, corrected, uncorrectable, uncorrectable);
     endfunction
 
     function logic [31:0] chain_word(chain_t chain, logic [71:0] key_data, int errors [LEVELS]);
