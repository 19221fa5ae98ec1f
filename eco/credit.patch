diff --git a/design.json b/design.json
index d000b10..414e2df 100644
--- a/design.json
+++ b/design.json
@@ -49,5 +49,7 @@
       "+test=registers",
       "+test=ties",
-      "+test=splits"
+      "+test=splits",
+      "+test=credits",
+      "+test=credits_late"
     ]
   },
diff --git a/rtl/mdet_llr_out.sv b/rtl/mdet_llr_out.sv
index 5c803ef..32c4077 100644
--- a/rtl/mdet_llr_out.sv
+++ b/rtl/mdet_llr_out.sv
@@ -1,6 +1,6 @@
 // East output stage. The output register drives the pins, and one skid entry
-// catches the beat that was pulled while the decoder stalled. The pull is
-// decided from flops alone, because llr_ready arrives late in the cycle and
-// steers only the hold enables of these two registers. For the same reason the
+// catches the beat that was pulled while the register was held. A beat leaves
+// in every cycle in which the register is full and a credit is left, and the
+// decoder returns one credit in each cycle in which llr_ready is high. The
 // sent pulse is worked out one cycle later from the valid flags.
 module mdet_llr_out (
@@ -23,4 +23,39 @@ module mdet_llr_out (
   logic [48:0] skid_word;
 
+  // credits
+  // llr_ready arrives late in the cycle, so it only enters a flop at the pin,
+  // and a credit is counted one edge after its return. The counter holds at
+  // 8, so a credit beyond that is dropped.
+  logic       credit_return;
+  logic [3:0] credits;
+  logic [3:0] credits_next;
+  logic       has_credit;
+  logic       sent;
+
+  assign sent = shown_valid & has_credit;
+
+  always_ff @(posedge clk) begin
+    credit_return <= llr_ready;
+  end
+
+  always_comb begin
+    credits_next = credits;
+    if (sent & ~credit_return) begin
+      credits_next = credits - 4'd1;
+    end else if (~sent & credit_return & ~credits[3]) begin
+      credits_next = credits + 4'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credits <= 4'd8;
+      has_credit <= 1'b1;
+    end else begin
+      credits <= credits_next;
+      has_credit <= credits_next != 4'd0;
+    end
+  end
+
   // pull from the LLR buffer
   assign out_take = out_valid & ~skid_valid;
@@ -29,5 +64,5 @@ module mdet_llr_out (
   logic load_output;
 
-  assign load_output = ~shown_valid | llr_ready;
+  assign load_output = ~shown_valid | sent;
 
   always_ff @(posedge clk) begin
@@ -50,5 +85,5 @@ module mdet_llr_out (
       skid_valid <= 1'b0;
     end else begin
-      skid_valid <= ~llr_ready & (skid_valid | shown_valid & out_take);
+      skid_valid <= ~sent & (skid_valid | shown_valid & out_take);
     end
   end
@@ -60,9 +95,9 @@ module mdet_llr_out (
   end
 
-  assign llr_valid = shown_valid & rst_n;
+  assign llr_valid = sent & rst_n;
   assign llr_data = shown_word[47:0];
-  // The output word has no reset, so llr_last is qualified by the valid flop
-  // to leave no unknown on the pin after reset.
-  assign llr_last = shown_word[48] & shown_valid;
+  // The output word has no reset, so llr_last is qualified by the valid and
+  // credit flops to leave no unknown on the pin after reset.
+  assign llr_last = shown_word[48] & sent;
 
   // sent pulse
@@ -92,5 +127,7 @@ module mdet_llr_out (
   assign vector_sent = was_valid & was_last & (was_queued ? ~skid_valid : ~shown_valid);
 
-  assign idle = ~shown_valid & ~was_valid;
+  // Credits still owed keep the clock running, so no return is missed. With all
+  // 8 back a return is dropped anyway.
+  assign idle = ~shown_valid & ~was_valid & credits[3];
 
 endmodule
diff --git a/tb/mdet_tb.sv b/tb/mdet_tb.sv
index 085f709..f743499 100644
--- a/tb/mdet_tb.sv
+++ b/tb/mdet_tb.sv
@@ -101,4 +101,7 @@ module mdet_tb;
   int  ready_percent = 100;
   bit  ready_hold = 1'b0;
+  int  credit_delay = 0;
+  int  credit_spread = 0;
+  bit  ready_force = 1'b0;
   int  beat_next = 0;
   int  vector_stop = -1;
@@ -157,7 +160,11 @@ module mdet_tb;
   endtask
 
+  // The case sets are read from tests/cases, or from the folder that
+  // +cases= names, as a patched copy of the project gives it.
+  string case_dir = "tests/cases";
+
   task automatic load_set(input string name);
     string base;
-    base = {"tests/cases/", name};
+    base = {case_dir, "/", name};
     $readmemh({base, "_chan.hex"}, chan_mem);
     $readmemh({base, "_sym.hex"}, sym_mem);
@@ -324,26 +331,89 @@ module mdet_tb;
   end
 
+  // decoder model
+  // The decoder frees one of its beats in a cycle with the chance
+  // ready_percent, none while ready_hold is set, and returns the credit of a
+  // freed beat credit_delay cycles later, plus up to credit_spread at random,
+  // one credit a cycle. ready_force holds llr_ready high whatever is owed. The
+  // detector's credit counter is followed from the pins in credits_left.
+  int decoder_fill = 0;
+  int credit_at [0:1023];
+  int credits_waiting = 0;
+  int credits_left = 8;
+  bit ready_before = 1'b0;
+  int beats_taken = 0;
+  int beat_cycle [0:4095];
+  int credits_dropped = 0;
+  int credits_swapped = 0;
+
+  task automatic decoder_return();
+    int due;
+    if (!rst_n) begin
+      decoder_fill = 0;
+      credits_waiting = 0;
+      for (int n = 0; n < 1024; n++)
+        credit_at[n] = 0;
+      llr_ready = 1'b0;
+    end else if (ready_force) begin
+      decoder_fill = 0;
+      credits_waiting = 0;
+      for (int n = 0; n < 1024; n++)
+        credit_at[n] = 0;
+      llr_ready = 1'b1;
+    end else begin
+      if (decoder_fill > 0 && !ready_hold && chance(ready_percent)) begin
+        decoder_fill = decoder_fill - 1;
+        due = cycle + credit_delay;
+        if (credit_spread > 0)
+          due = due + int'(next_random() % (credit_spread + 1));
+        credit_at[due % 1024] = credit_at[due % 1024] + 1;
+      end
+      credits_waiting = credits_waiting + credit_at[cycle % 1024];
+      credit_at[cycle % 1024] = 0;
+      llr_ready = credits_waiting > 0;
+      if (llr_ready)
+        credits_waiting = credits_waiting - 1;
+    end
+  endtask
+
+  // A credit is counted on the edge after the one that returns it, and the
+  // counter holds at 8.
+  task automatic follow_credits();
+    int next;
+    if (!rst_n) begin
+      credits_left = 8;
+      ready_before = 1'b0;
+    end else begin
+      if (credits_left == 8 && llr_valid && ready_before)
+        credits_swapped = credits_swapped + 1;
+      next = credits_left - int'(llr_valid) + int'(ready_before);
+      if (next > 8) begin
+        next = 8;
+        credits_dropped = credits_dropped + 1;
+      end
+      credits_left = next;
+      ready_before = llr_ready;
+    end
+  endtask
+
   // LLR checker
   initial begin
-    logic        stalled;
-    logic [48:0] stalled_beat;
     logic [63:0] expected;
     int          vector;
     int          beat;
-    stalled = 1'b0;
-    stalled_beat = '0;
+    for (int n = 0; n < 1024; n++)
+      credit_at[n] = 0;
     forever begin
       drive_point();
-      llr_ready = !ready_hold && chance(ready_percent);
+      decoder_return();
       sample_point();
       if (checking && core_closed && (sym_ready || chan_ready || llr_valid))
         fail($sformatf("handshake high in reset: sym_ready %0d chan_ready %0d llr_valid %0d",
                        sym_ready, chan_ready, llr_valid));
-      if (!rst_n)
-        stalled = 1'b0;
-      if (checking && stalled && (!llr_valid || {llr_last, llr_data} != stalled_beat))
-        fail($sformatf("stalled beat changed from %013h to valid %0d %013h",
-                       stalled_beat, llr_valid, {llr_last, llr_data}));
-      if (checking && llr_valid && llr_ready) begin
+      if (checking && llr_valid) begin
+        if (credits_left == 0)
+          fail($sformatf("beat %013h left without a credit", {llr_last, llr_data}));
+        decoder_fill = decoder_fill + 1;
+        beats_taken = beats_taken + 1;
         if (beat_next >= llr_count)
           fail($sformatf("extra beat %013h after the %0d expected from %s",
@@ -355,4 +425,5 @@ module mdet_tb;
           fail($sformatf("%s vector %0d beat %0d expected %012h last %0d got %012h last %0d",
                          set_name, vector, beat, expected[47:0], expected[48], llr_data, llr_last));
+        beat_cycle[beat_next] = cycle + 1;
         if (beat == 0)
           first_beat_cycle[vector] = cycle + 1;
@@ -366,6 +437,6 @@ module mdet_tb;
         beat_next = beat_next + 1;
       end
-      stalled = llr_valid && !llr_ready && rst_n;
-      stalled_beat = {llr_last, llr_data};
+      if (checking)
+        follow_credits();
       sym_low_run = sym_ready ? 0 : sym_low_run + 1;
       chan_low_run = chan_ready ? 0 : chan_low_run + 1;
@@ -646,4 +717,5 @@ module mdet_tb;
     vector_offer_percent = 70;
     ready_percent = 50;
+    credit_spread = 15;
     load_set("mixed");
     start_stream(0, 0);
@@ -663,6 +735,7 @@ module mdet_tb;
     ready_hold = 1'b0;
     ready_percent = 100;
+    credit_spread = 0;
     cycles(40);
-    $display("mixed: %0d beats checked under random llr_ready", llr_count);
+    $display("mixed: %0d beats checked under random credit returns", llr_count);
   endtask
 
@@ -713,5 +786,5 @@ module mdet_tb;
 
   // The reset falls at the given point of a cycle in which every handshake
-  // is high. llr_ready is held low so that a beat stays on the pins.
+  // is high.
   task automatic core_reset_when_open(input real fraction);
     int  waited;
@@ -719,5 +792,4 @@ module mdet_tb;
     waited = 0;
     open = 1'b0;
-    ready_hold = 1'b1;
     while (!open) begin
       @(posedge clk);
@@ -1185,8 +1257,134 @@ module mdet_tb;
   endtask
 
+  // credits
+
+  // Returns the beats that leave until none has left for 500 cycles, which
+  // is longer than a new estimate takes to its first beat.
+  task automatic count_burst(output int count);
+    int start;
+    int quiet;
+    int taken;
+    start = beats_taken;
+    quiet = 0;
+    while (quiet < 500) begin
+      taken = beats_taken;
+      cycles(1);
+      quiet = (beats_taken == taken) ? quiet + 1 : 0;
+    end
+    count = beats_taken - start;
+  endtask
+
+  // While the decoder keeps its credits, the detector must spend every one
+  // that the counter holds, and no more.
+  task automatic expect_burst(input string what, input int wanted);
+    int count;
+    count_burst(count);
+    if (credits_left != 0 || (wanted > 0 && count != wanted))
+      fail($sformatf("%s: %0d beats left without a credit returned, %0d wanted, %0d credits unspent",
+                     what, count, wanted, credits_left));
+    else
+      $display("credits: %s, %0d beats", what, count);
+  endtask
+
+  task automatic run_credits();
+    int block;
+    int first;
+
+    // the reset value
+    ready_hold = 1'b1;
+    load_set("mixed");
+    start_stream(8, 5);
+    expect_burst("after the first reset", 8);
+
+    // a core reset in mid-block, with all 8 credits outstanding
+    while (vector_next - block_first[vector_block[vector_next]] != 5)
+      cycles(1);
+    core_reset_start(0.37);
+    block = vector_block[vector_next];
+    cycles(16);
+    restart_at_block(block);
+    core_reset_end("");
+    start_stream(8, 3);
+    expect_first_transfers();
+    first = beat_first[block_first[block]];
+    expect_burst("after a core reset with 8 credits outstanding", 8);
+    $display("credits: first beat after the core reset on edge %0d, reset ended on edge %0d",
+             beat_cycle[first], core_open_edge);
+
+    // With llr_ready high in every cycle the counter climbs to 8 once the
+    // waiting beats are out, and then takes a credit in the cycle of each
+    // beat in place of that beat's own.
+    ready_hold = 1'b0;
+    ready_force = 1'b1;
+    while (credits_swapped < 50)
+      cycles(1);
+
+    // The flood ends in a cycle in which a beat leaves with the counter at
+    // 8 and a credit is counted, so the counter must stay at 8. The check
+    // runs between the falling edge and the decoder's drive point.
+    do begin
+      @(negedge clk);
+      #(period_ns / 16.0);
+    end while (!(llr_valid && credits_left == 8 && ready_before));
+    ready_force = 1'b0;
+    ready_hold = 1'b1;
+    expect_burst("after llr_ready was held high in traffic", 0);
+    ready_hold = 1'b0;
+    wait_stream(20 * sym_count + 2000);
+
+    // llr_ready high with nothing owed
+    ready_force = 1'b1;
+    cycles(20);
+    ready_force = 1'b0;
+    cycles(4);
+    if (credits_left != 8 || credits_dropped < 20)
+      fail($sformatf("llr_ready held high while idle: %0d credits, %0d dropped", credits_left, credits_dropped));
+    ready_hold = 1'b1;
+    load_set("fresh");
+    start_stream(8, 3);
+    expect_burst("after llr_ready was held high while idle", 8);
+    ready_hold = 1'b0;
+    wait_stream(20 * sym_count + 2000);
+    $display("credits: %0d credits dropped at 8, %0d taken at 8 in the cycle of a beat",
+             credits_dropped, credits_swapped);
+  endtask
+
+  // Each credit returns 62 cycles after its beat left, so a credit comes back
+  // 64 cycles after it was spent, and the stream is held to 8 beats in 64
+  // cycles.
+  task automatic run_credits_late();
+    real per_vector;
+    int  round_trip;
+    int  late;
+    credit_delay = 61;
+    round_trip = credit_delay + 3;
+    load_set("mixed");
+    estimate_ahead = 0;
+    estimate_limit = 4;
+    estimate_go = 1'b1;
+    cycles(1200);
+    start_stream(8, 5);
+    wait_stream(20 * sym_count + 2000);
+    late = 0;
+    for (int n = 8; n < llr_count && late == 0; n++) begin
+      if (beat_cycle[n] - beat_cycle[n - 8] != round_trip)
+        late = n;
+    end
+    per_vector = real'(done_cycle[sym_count - 1] - done_cycle[0]) / real'(sym_count - 1);
+    $display("FIGURE late_cycles_per_vector %0.3f", per_vector);
+    if (late > 0)
+      fail($sformatf("beat %0d left %0d cycles after beat %0d, one credit round trip is %0d",
+                     late, beat_cycle[late] - beat_cycle[late - 8], late - 8, round_trip));
+    else
+      $display("credits_late: every beat from the ninth on left %0d cycles after the beat eight ahead of it",
+               round_trip);
+    credit_delay = 0;
+  endtask
+
   // main
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", case_dir));
     void'($value$plusargs("seed=%d", seed));
     random_state = 32'h9E37_79B9 ^ 32'(seed * 32'h0101_0101);
@@ -1221,4 +1419,6 @@ module mdet_tb;
       "ties": run_ties();
       "splits": run_splits();
+      "credits": run_credits();
+      "credits_late": run_credits_late();
       default: fail({"unknown test ", test_name});
     endcase
