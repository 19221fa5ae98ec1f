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
index ba4686d..c4e7043 100644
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
 
 
@@ -353,5 +359,8 @@ def tree_search(entry, yt, k_best=K_DEFAULT, stats=None, trace=None):
                 new_symbols = [list(pair) for pair in symbols]
                 new_symbols[k][part] = s
-                candidates.append((metric + increment, parent, rank, new_symbols))
+                # Under the lower-first rule the merge orders siblings of
+                # equal metric by symbol, also where their distances differ.
+                order = s if TIE_RULE == "lower" else rank
+                candidates.append((metric + increment, parent, order, new_symbols))
         if level < searched:
             candidates.sort(key=lambda c: (c[0], c[1], c[2]))
diff --git a/rtl/mdet_tree.sv b/rtl/mdet_tree.sv
index b029166..3b01f87 100644
--- a/rtl/mdet_tree.sv
+++ b/rtl/mdet_tree.sv
@@ -249,4 +249,16 @@ module mdet_tree #(
   logic [C-1:0]       first;
   logic [C-1:0][21:0] target;
+  logic [C-1:0][1:0]  order;
+
+  // The merge takes siblings of equal metric by symbol. A decision-feedback
+  // level still picks the first child by distance, from enum_rank.
+  for (genvar p = 0; p < K; p++) begin : g_order
+    mdet_tree_order u_order (
+      .distance_rank (enum_rank[4 * p +: 4]),
+      .metric        (enum_metric[4 * p +: 4]),
+      .live          (enum_live[4 * p +: 4]),
+      .rank          (order[4 * p +: 4])
+    );
+  end
 
   mdet_tree_merge #(
@@ -254,5 +266,5 @@ module mdet_tree #(
   ) u_merge (
     .metric (enum_metric),
-    .rank   (enum_rank),
+    .rank   (order),
     .live   (enum_live),
     .count  (count)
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
 
diff --git a/rtl/mdet_tree_order.sv b/rtl/mdet_tree_order.sv
new file mode 100644
index 0000000..353687c
--- /dev/null
+++ b/rtl/mdet_tree_order.sv
@@ -0,0 +1,29 @@
+// Merge order of one parent's children: by metric, then by symbol. The
+// enumerator ranks the children by distance, and siblings share the parent
+// metric, so two of them have equal metrics exactly when their increments are
+// equal. Such a pair counts the lower symbol first, wherever the distance
+// order put it. A child that is not live comes before none of its siblings.
+module mdet_tree_order (
+  input  logic [3:0][1:0]  distance_rank,
+  input  logic [3:0][14:0] metric,
+  input  logic [3:0]       live,
+  output logic [3:0][1:0]  rank
+);
+
+  // Increments of siblings differ by less than 4096, so equal low 12 bits of
+  // their metrics mean equal metrics.
+  always_comb begin
+    for (int c = 0; c < 4; c++) begin
+      rank[c] = 2'd0;
+    end
+    for (int a = 0; a < 3; a++) begin
+      for (int b = a + 1; b < 4; b++) begin
+        logic higher_first;
+        higher_first = (distance_rank[b] < distance_rank[a]) & (metric[a][11:0] != metric[b][11:0]);
+        rank[a] = rank[a] + {1'b0, live[b] & higher_first};
+        rank[b] = rank[b] + {1'b0, live[a] & ~higher_first};
+      end
+    end
+  end
+
+endmodule
diff --git a/tb/mdet_tb.sv b/tb/mdet_tb.sv
index bc5cb8c..98f0c15 100644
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
@@ -1203,4 +1205,38 @@ module mdet_tb;
   endtask
 
+  logic [63:0] other_mem [0:4095];
+
+  // Every vector of these sets meets a tie that the two tie rules decide
+  // differently, so each must leave a beat that the other rule does not give.
+  task automatic run_other_rule(input string name);
+    bit differs [0:2047];
+    int count;
+    int vector;
+    $readmemh({case_dir, "/", name, "_other_llr.hex"}, other_mem);
+    run_set(name, 0, 0);
+    if (int'(other_mem[0]) != llr_count)
+      fail($sformatf("%s: the other tie rule's beats did not load", name));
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
+      fail($sformatf("%s vector %0d left the other tie rule's beats", name, vector));
+    else
+      $display("%s: %0d of %0d beats differ from the other tie rule's, in every one of the %0d vectors",
+               name, count, llr_count, sym_count);
+  endtask
+
   task automatic run_ties();
     run_set("ties", 0, 0);
@@ -1208,4 +1244,6 @@ module mdet_tb;
     run_set("ties", 0, 0);
     ready_percent = 100;
+    run_other_rule("tie_order");
+    run_other_rule("tie_metric");
   endtask
 
diff --git a/tests/cases/tie_metric_blk.hex b/tests/cases/tie_metric_blk.hex
new file mode 100644
index 0000000..a11801c
--- /dev/null
+++ b/tests/cases/tie_metric_blk.hex
@@ -0,0 +1,4 @@
+// siblings of equal metric and unequal distance at level 5, survivor 1
+// count, then {modulation[5:4], split[2:0]}
+0001
+0004
diff --git a/tests/cases/tie_metric_cfg.hex b/tests/cases/tie_metric_cfg.hex
new file mode 100644
index 0000000..1fb4557
--- /dev/null
+++ b/tests/cases/tie_metric_cfg.hex
@@ -0,0 +1,7 @@
+// siblings of equal metric and unequal distance at level 5, survivor 1
+// count, then TAU1, TAU2, TAU3 and CTRL (full tree)
+0004
+0000
+0000
+0000
+0001
diff --git a/tests/cases/tie_metric_chan.hex b/tests/cases/tie_metric_chan.hex
new file mode 100644
index 0000000..511ffc1
--- /dev/null
+++ b/tests/cases/tie_metric_chan.hex
@@ -0,0 +1,7 @@
+// siblings of equal metric and unequal distance at level 5, survivor 1
+// count, then four beats: H row by row, then nu 65535 and QPSK
+00000000000000000000000000000004
+e82d8d82cb701f438378eebd5238427a
+5e19f2e9d01b0031c6627a1e5be43ab4
+4d6b6835aefffab152d21f4e7ffd9927
+0000000000000000000000000000ffff
diff --git a/tests/cases/tie_metric_llr.hex b/tests/cases/tie_metric_llr.hex
new file mode 100644
index 0000000..317d5c2
--- /dev/null
+++ b/tests/cases/tie_metric_llr.hex
@@ -0,0 +1,4 @@
+// siblings of equal metric and unequal distance at level 5, survivor 1
+// count, then {vector[12:0], beat[1:0], last, llr_data[47:0]}: LLRs 9 9 -31 -31 -9 -31 -31 -11
+0000000000000001
+0001d61877861249
diff --git a/tests/cases/tie_metric_other_llr.hex b/tests/cases/tie_metric_other_llr.hex
new file mode 100644
index 0000000..e365992
--- /dev/null
+++ b/tests/cases/tie_metric_other_llr.hex
@@ -0,0 +1,4 @@
+// siblings of equal metric and unequal distance at level 5, survivor 1
+// as tie_metric_llr.hex, with the nearer sibling first: LLRs 9 10 -31 -31 -9 -10 -31 -11
+0000000000000001
+0001d61db7861289
diff --git a/tests/cases/tie_metric_sym.hex b/tests/cases/tie_metric_sym.hex
new file mode 100644
index 0000000..e7bcfe6
--- /dev/null
+++ b/tests/cases/tie_metric_sym.hex
@@ -0,0 +1,4 @@
+// siblings of equal metric and unequal distance at level 5, survivor 1
+// count, then one symbol beat, the last of its block
+00000000000000000000000000000001
+0001e388e3b0ab5288ed1b92c15ebe1b
