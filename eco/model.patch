--- a/model/route_lookup_model.py
+++ b/model/route_lookup_model.py
@@ -141,12 +141,13 @@
     return entry & 0xFF, (entry >> 8) & 0x3, (entry >> 10) & 0x3F
 
 
-def result_word(leaf, context, hit, corrected, uncorrectable):
+def result_word(leaf, context, hit, corrected, uncorrectable, partial=False):
     return ((leaf & LEAF_MASK)
             | (context & 0xFF) << 18
             | int(hit) << 26
             | int(corrected) << 27
-            | int(uncorrectable) << 28)
+            | int(uncorrectable) << 28
+            | int(partial) << 29)
 
 
 class RouteLookupModel:
@@ -192,29 +193,28 @@
         index = root
         for level in range(LEVELS):
             data, single, double = secded_decode(self.read_node(bank, level, index))
-            corrected |= single
+            # the first uncorrectable level masks itself and every later one
             uncorrectable |= double
+            if not uncorrectable:
+                corrected |= single
             external, internal, child_base, result_base = node_unpack(data)
             nibble = walk_nibble(field, level)
             position = node_match(internal, nibble)
-            if position is not None:
+            if position is not None and not uncorrectable:
                 hit = True
                 leaf = (result_base + popcount(internal & ((1 << position) - 1))) & LEAF_MASK
             if level == LEVELS - 1 or not (external >> nibble) & 1:
                 break
             index = (child_base + popcount(external & ((1 << nibble) - 1))) & 0xFF
-        if uncorrectable:
-            hit = False
-            leaf = 0
-        return hit, leaf, corrected, uncorrectable
+        return hit, leaf, corrected, uncorrectable, uncorrectable
 
     def lookup(self, key_data):
         key = key_data & ((1 << KEY_BITS) - 1)
         context = (key_data >> KEY_BITS) & 0xFF
         found = range_search(key, self.active, self.steps)
         root, bank, start = range_entry_fields(self.range_table[found])
-        hit, leaf, corrected, uncorrectable = self.walk(bank, root, walk_field(key, start))
-        return result_word(leaf, context, hit, corrected, uncorrectable)
+        hit, leaf, corrected, uncorrectable, partial = self.walk(bank, root, walk_field(key, start))
+        return result_word(leaf, context, hit, corrected, uncorrectable, partial)
 
     def bank_of(self, key):
         found = range_search(key, self.active, self.steps)
--- a/model/test_route_lookup_model.py
+++ b/model/test_route_lookup_model.py
@@ -89,13 +89,13 @@
                 field = value << (24 - length) | rng.randrange(1 << (24 - length))
             else:
                 field = rng.randrange(1 << 24)
-            hit, leaf, corrected, uncorrectable = model.walk(0, root, field)
+            hit, leaf, corrected, uncorrectable, partial = model.walk(0, root, field)
             best = rl.longest_match(route_leaves, field)
             assert (hit, leaf if hit else None) == (best is not None, best[1] if best else None)
-            assert not corrected and not uncorrectable
+            assert not corrected and not uncorrectable and not partial
 
 
-def test_uncorrectable_node_is_a_miss():
+def test_uncorrectable_root_is_masked():
     model = rl.RouteLookupModel(16)
     data = rl.node_pack(external=0, internal=1, child_base=0, result_base=77)
     model.nodes[(0, 0, 0)] = rl.secded_encode(data)
@@ -103,7 +103,7 @@
     model.nodes[(0, 0, 0)] ^= 1 << 40
     assert model.lookup(0x12 << 64) == rl.result_word(77, 0x12, True, True, False)
     model.nodes[(0, 0, 0)] ^= 1 << 41
-    assert model.lookup(0x12 << 64) == rl.result_word(0, 0x12, False, False, True)
+    assert model.lookup(0x12 << 64) == rl.result_word(0, 0x12, False, False, True, True)
 
 
 def chain_model():
@@ -122,20 +122,20 @@
     # two flipped check bits leave the data, and with it the walk, as it was
     flips = {"single": 1 << 40, "double": 1 << 1 | 1 << 2}
     cases = [
-        ("no error", {}, 0x555555, (True, 601, False, False)),
-        ("corrected only", {3: "single"}, 0x555555, (True, 601, True, False)),
-        ("uncorrectable at level 0", {0: "double"}, 0x555555, (False, 0, False, True)),
-        ("corrected below level 0", {0: "double", 3: "single"}, 0x555555, (False, 0, True, True)),
-        ("uncorrectable at level 5", {2: "single", 5: "double"}, 0x555555, (False, 0, True, True)),
-        ("two uncorrectable levels", {1: "double", 4: "double"}, 0x555555, (False, 0, False, True)),
-        ("walk ended above", {3: "double"}, 0x5A5555, (True, 200, False, False)),
+        ("no error", {}, 0x555555, (True, 601, False, False, False)),
+        ("corrected only", {3: "single"}, 0x555555, (True, 601, True, False, False)),
+        ("uncorrectable at level 0", {0: "double"}, 0x555555, (False, 0, False, True, True)),
+        ("corrected below level 0", {0: "double", 3: "single"}, 0x555555, (False, 0, False, True, True)),
+        ("uncorrectable at level 5", {2: "single", 5: "double"}, 0x555555, (True, 501, True, True, True)),
+        ("two uncorrectable levels", {1: "double", 4: "double"}, 0x555555, (True, 101, False, True, True)),
+        ("walk ended above", {3: "double"}, 0x5A5555, (True, 200, False, False, False)),
     ]
-    for name, errors, field, (hit, leaf, corrected, uncorrectable) in cases:
+    for name, errors, field, (hit, leaf, corrected, uncorrectable, partial) in cases:
         model = chain_model()
         for level, kind in errors.items():
             model.nodes[(0, level, level)] ^= flips[kind]
         word = model.lookup(0x3C << 64 | field << 40)
-        assert word == rl.result_word(leaf, 0x3C, hit, corrected, uncorrectable), name
+        assert word == rl.result_word(leaf, 0x3C, hit, corrected, uncorrectable, partial), name
 
 
 def test_registers():
