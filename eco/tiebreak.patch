diff --git a/model/gen_cases.py b/model/gen_cases.py
index 64d1299..235c047 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -34,4 +34,5 @@ class CaseSet:
         self.blocks = []
         self.stats = model.Stats()
+        self.other_rule = False
 
     def entry(self, block, stats=None):
@@ -290,4 +291,50 @@ def build_ties(rng):
 
 
+def other_rule():
+    return "higher" if model.TIE_RULE == "lower" else "lower"
+
+
+def beats_by_rule(rule, entry, y):
+    kept = model.TIE_RULE
+    model.TIE_RULE = rule
+    try:
+        return model.detect(entry, y)[0]
+    finally:
+        model.TIE_RULE = kept
+
+
+def build_tie_order(rng):
+    """Midpoint ties whose LLRs differ between the two tie rules."""
+    cases = CaseSet("tie_order")
+    cases.other_rule = True
+    for mod, split in [(0, 1), (1, 1), (1, 2), (1, 3)]:
+        unit = 1 << (10 - mod)
+        found = []
+        # channels drawn until one gives such a tie
+        for draw in range(20):
+            block = add_split_block(cases, rng, mod, split, 1, noise_std=0.0)
+            entry = cases.entry(block)
+            for attempt in range(4000):
+                if len(found) >= 2:
+                    break
+                s = random_symbols(rng, mod)
+                layer = rng.randrange(4)
+                s[layer] = (s[layer][0] + rng.choice([-1, 1]), s[layer][1])
+                y = receive(rng, block.h, s, mod, 0.0)
+                y = [(v[0] + rng.randint(-unit // 64, unit // 64), v[1]) for v in y]
+                stats = model.Stats()
+                beats = model.detect(entry, y, stats=stats)[0]
+                if stats.counts.get("tie_midpoint", 0) and beats != beats_by_rule(other_rule(), entry, y):
+                    found.append(y)
+            if found:
+                block.vectors = found
+                block.sent = [[None] * 4 for _ in found]
+                break
+            cases.blocks.pop()
+        if not found:
+            raise RuntimeError("no tie that the rules decide differently at split %d" % split)
+    return cases
+
+
 # output
 
@@ -348,4 +395,15 @@ def write_set(case_set, directory, dump_directory=None):
     block_words = [(block.mod << 4) | case_set.entry(block).split for block in case_set.blocks]
     write_hex(base + "_blk.hex", block_words, 4, "count, then {modulation[5:4], split[2:0]} per block")
+    if case_set.other_rule:
+        other = []
+        vector = 0
+        for block in case_set.blocks:
+            entry = case_set.entry(block)
+            for y in block.vectors:
+                for n, (word, last) in enumerate(beats_by_rule(other_rule(), entry, y)):
+                    other.append((vector << 51) | (n << 49) | (int(last) << 48) | word)
+                vector += 1
+        write_hex(base + "_other_llr.hex", other, 16,
+                  "as %s_llr.hex, under the %s-first tie rule" % (case_set.name, other_rule()))
     return len(symbols), len(beats)
 
@@ -359,4 +417,5 @@ BUILDERS = [
     ("ties", build_ties, 106),
     ("thresholds", build_thresholds, 107),
+    ("tie_order", build_tie_order, 108),
 ]
 
@@ -387,5 +446,8 @@ def main():
     parser.add_argument("--dump", help="directory for per-vector traces")
     parser.add_argument("--only", help="comma-separated case sets")
+    parser.add_argument("--tie-rule", choices=["lower", "higher"], default=model.TIE_RULE,
+                        help="symbol ranked first on equal distance")
     args = parser.parse_args()
+    model.TIE_RULE = args.tie_rule
     os.makedirs(args.out, exist_ok=True)
     if args.dump:
diff --git a/model/mdet_model.py b/model/mdet_model.py
index ba4686d..cb35651 100644
--- a/model/mdet_model.py
+++ b/model/mdet_model.py
@@ -320,8 +320,14 @@ def rotate(entry, y, stats=None):
 # tree search
 
+# On equal distance the lower symbol ranks first. The base revision ranked
+# the higher one first, and TIE_RULE = "higher" gives its results.
+TIE_RULE = "lower"
+
+
 def enumerate_children(target, rkk, m):
-    """Children of one node, nearest first; on equal distance the higher symbol first."""
-    ranked = sorted(((abs(target - rkk * s), -s) for s in pam_levels(m)))
-    return [(distance, -neg) for distance, neg in ranked]
+    """Children of one node, nearest first, then by the tie rule."""
+    sign = 1 if TIE_RULE == "lower" else -1
+    ranked = sorted(((abs(target - rkk * s), sign * s) for s in pam_levels(m)))
+    return [(distance, sign * key) for distance, key in ranked]
 
 
diff --git a/rtl/mdet_tree_enum.sv b/rtl/mdet_tree_enum.sv
index 5d35263..f2f9357 100644
--- a/rtl/mdet_tree_enum.sv
+++ b/rtl/mdet_tree_enum.sv
@@ -15,5 +15,5 @@ module mdet_tree_enum (
 );
 
-  // Tie rule: a target exactly on the midpoint of two symbols ranks the higher
+  // Tie rule: a target exactly on the midpoint of two symbols ranks the lower
   // one first. A zero r_kk makes every distance equal, so it ranks all children
   // by symbol the same way.
@@ -23,5 +23,5 @@ module mdet_tree_enum (
     input logic               all_equal
   );
-    higher_first = (target_value >= midpoint) | all_equal;
+    higher_first = (target_value > midpoint) & ~all_equal;
   endfunction
 
diff --git a/tb/mdet_tb.sv b/tb/mdet_tb.sv
index f743499..5014a60 100644
--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -344,4 +344,5 @@ module mdet_tb;
   int beats_taken = 0;
   int beat_cycle [0:4095];
+  logic [48:0] beat_seen [0:4095];
   int credits_dropped = 0;
   int credits_swapped = 0;
@@ -426,4 +427,5 @@ module mdet_tb;
                          set_name, vector, beat, expected[47:0], expected[48], llr_data, llr_last));
         beat_cycle[beat_next] = cycle + 1;
+        beat_seen[beat_next] = {llr_last, llr_data};
         if (beat == 0)
           first_beat_cycle[vector] = cycle + 1;
@@ -1203,9 +1205,42 @@ module mdet_tb;
   endtask
 
+  logic [63:0] other_mem [0:4095];
+
   task automatic run_ties();
+    bit differs [0:2047];
+    int count;
+    int vector;
     run_set("ties", 0, 0);
     ready_percent = 60;
     run_set("ties", 0, 0);
     ready_percent = 100;
+
+    // Every vector of tie_order meets a midpoint that the two tie rules
+    // decide differently, so each must leave a beat that the other rule's
+    // model does not give.
+    $readmemh({case_dir, "/tie_order_other_llr.hex"}, other_mem);
+    run_set("tie_order", 0, 0);
+    if (int'(other_mem[0]) != llr_count)
+      fail("tie_order: the other tie rule's beats did not load");
+    count = 0;
+    for (int n = 0; n < sym_count; n++)
+      differs[n] = 1'b0;
+    for (int n = 0; n < llr_count; n++) begin
+      vector = int'(llr_mem[n + 1][63:51]);
+      if (beat_seen[n] != other_mem[n + 1][48:0]) begin
+        differs[vector] = 1'b1;
+        count = count + 1;
+      end
+    end
+    vector = -1;
+    for (int n = sym_count - 1; n >= 0; n--) begin
+      if (!differs[n])
+        vector = n;
+    end
+    if (vector >= 0)
+      fail($sformatf("tie_order vector %0d left the other tie rule's beats", vector));
+    else
+      $display("tie_order: %0d of %0d beats differ from the other tie rule's, in every one of the %0d vectors",
+               count, llr_count, sym_count);
   endtask
 
