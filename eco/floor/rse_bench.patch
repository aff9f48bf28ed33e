--- a/tb/rse_model_pkg.sv
+++ b/tb/rse_model_pkg.sv
@@ -329,7 +329,7 @@
               keep(p, 0, "plain grant");
           last_plain = granted;
           plain_grants++;
-          passover = 0;
+          unchosen_pass(issuable);
         end else begin
           // either tier fits; the port's own hypotheses stay consistent
           decrement[granted] = 1;
@@ -342,7 +342,7 @@
           mismatch($sformatf("slice %0d: slot idle while ports %b request", slice, request));
         if (issuable == YES)
           mismatch($sformatf("slice %0d: slot idle while a header is issuable", slice));
-        passover = 0;
+        unchosen_pass(issuable);
       end
 
       if (active)
@@ -354,7 +354,17 @@
     function void decide_quiet(longint d, tri_e issuable);
       if (issuable == YES)
         mismatch($sformatf("slice %0d: slot idle while a header is issuable", slice));
-      passover = 0;
+      unchosen_pass(issuable);
+    endfunction
+
+    // count after a slot that no header took. NO means the queue held no
+    // unchosen header, which clears the count. Under MAYBE a header may have
+    // waited behind bc_valid and kept it, so only a count of zero stays known
+    function void unchosen_pass(tri_e issuable);
+      if (issuable == NO)
+        passover = 0;
+      else if (passover != 0)
+        passover = -1;
     endfunction
 
     function void advance(int p, longint d, bit taken);
--- a/tb/rse_tb.sv
+++ b/tb/rse_tb.sv
@@ -10,7 +10,7 @@
   localparam int CORE_START = 8;
   localparam int REG_TIMEOUT = 400;
 
-  typedef enum int {OFFER_OFF, OFFER_ROTATE, OFFER_ONE, OFFER_RANDOM} offer_e;
+  typedef enum int {OFFER_OFF, OFFER_ROTATE, OFFER_ONE, OFFER_RANDOM, OFFER_PATTERN} offer_e;
   typedef enum int {RETURN_HOLD, RETURN_DELAY} return_e;
 
   real period_ns;
@@ -224,6 +224,8 @@
   bit [7:0] offer_profiles;
   int offer_budget;
   int rotate_next;
+  int offer_pattern[$];
+  int pattern_next;
   spill offered;
   bit intake_count_on;
   int intake_takes;
@@ -274,6 +276,8 @@
     offer_profiles = 8'hFF;
     offer_budget = -1;
     rotate_next = 0;
+    offer_pattern.delete();
+    pattern_next = 0;
     offered = null;
     intake_count_on = 0;
     intake_takes = 0;
@@ -363,6 +367,12 @@
       end
       OFFER_ONE:
         slice = offer_slice;
+      OFFER_PATTERN: begin
+        slice = offer_pattern[pattern_next];
+        pattern_next = (pattern_next + 1) % offer_pattern.size();
+        if (slice < 0)
+          return null;
+      end
       default: begin
         if (!random.chance(offer_percent))
           return null;
@@ -1640,6 +1650,170 @@
         mismatch($sformatf("slice %0d: port 1 took %0d of %0d slots beside a credit of 1 in 6 cycles", g, plain, window));
     end
     request_fixed[g] = 0;
+  endtask
+
+  // queue floor: a run counts the issuable decisions in a row in which a
+  // waiting header was passed over
+  int floor_run;
+  int floor_longest;
+  int floor_issuable;
+  int floor_headers;
+  longint floor_run_start;
+  longint floor_first_miss;
+
+  // cycles from the take of a lone spill to its issue decision on a slice with
+  // no request. The floor cases place every bc_valid and landing by this offset
+  task automatic issue_offset(int g, output int offset);
+    spill item;
+    return_mode[g] = RETURN_HOLD;
+    send(g, 1);
+    wait_issued(g);
+    offset = MIN_LANDING + 1;
+    if (held[g].size() == 0) begin
+      mismatch($sformatf("slice %0d: no header issued to measure the landing", g));
+      return;
+    end
+    item = held[g][held[g].size() - 1];
+    offset = int'(item.issue_cycle - ISSUE_LATENCY - item.take_cycle);
+    if (offset <= MIN_LANDING || offset > 16)
+      mismatch($sformatf("slice %0d: a lone spill issued %0d cycles after its take", g, offset));
+  endtask
+
+  // bc_valid is high two decisions before a header becomes issuable. Every
+  // port holds credit throughout, so a header issues only on a count of three
+  function automatic void floor_decision(int g, int offset);
+    slice_model s = model.slices[g];
+    longint d = cycle - ISSUE_LATENCY;
+    bit header = pg_header_valid[g] === 1'b1;
+    bit landing_next = 0;
+    bit waiting;
+    foreach (s.waiting[k])
+      if (s.waiting[k].take_cycle + offset - 2 == d)
+        landing_next = 1;
+    waiting = header || (s.waiting.size() != 0 && s.waiting[0].take_cycle + offset <= d);
+    if (header) begin
+      if (held[g].size() != 0 && held[g][held[g].size() - 1].take_cycle + offset > d)
+        mismatch($sformatf("slice %0d: header issued in decision %0d before it was issuable", g, d));
+      if (landing_next)
+        mismatch($sformatf("slice %0d: header issued in decision %0d with bc_valid high", g, d));
+      if (floor_run != 3)
+        mismatch($sformatf("slice %0d: header issued in decision %0d after %0d pass-overs, with every port credited",
+                           g, d, floor_run));
+      floor_headers++;
+      floor_issuable++;
+      floor_run = 0;
+    end else if (!waiting) begin
+      floor_run = 0;
+    end else if (!landing_next) begin
+      if (floor_run == 0)
+        floor_run_start = d;
+      floor_issuable++;
+      floor_run++;
+      if (floor_run > floor_longest)
+        floor_longest = floor_run;
+      if (floor_run > 3 && floor_first_miss < 0)
+        floor_first_miss = floor_run_start;
+    end
+  endfunction
+
+  // spills in the order of the pattern (-1 for a cycle without one) while every
+  // port of slice g requests. Judging stops once the model sees a slice near
+  // its ready threshold, because the dispatch can then hold a spill back and
+  // move its bc_valid
+  task automatic floor_case(string name, int g, int pattern[$], int spills);
+    slice_model s = model.slices[g];
+    int ports[$] = '{0, 1, 2, 3, 4, 5, 6, 7};
+    int offset;
+    longint start;
+    bit cut = 0;
+
+    issue_offset(g, offset);
+
+    // credit of one a cycle up to 255 (the ports are a queue, whose loop the
+    // simulator does not unroll)
+    foreach (ports[p])
+      reserve_write(g, ports[p], 1, 255, 1);
+    request_fixed[g] = 8'hFF;
+    foreach (pattern[k])
+      if (pattern[k] >= 0)
+        return_mode[pattern[k]] = RETURN_HOLD;
+    wait_cycles(20);
+
+    // spills and judging
+    floor_run = 0;
+    floor_longest = 0;
+    floor_issuable = 0;
+    floor_headers = 0;
+    floor_first_miss = -1;
+    start = cycle;
+    offer_pattern = pattern;
+    pattern_next = 0;
+    offer_budget = spills;
+    offer_mode = OFFER_PATTERN;
+    while (offer_budget != 0 || offered != null || s.waiting.size() != 0) begin
+      @(monitor_done);
+      if (model.last_stall >= start)
+        cut = 1;
+      if (!cut)
+        floor_decision(g, offset);
+      if (cycle - start > 5000) begin
+        mismatch($sformatf("slice %0d: %s did not drain in 5000 cycles", g, name));
+        break;
+      end
+    end
+    offer_mode = OFFER_OFF;
+    offer_budget = -1;
+    request_fixed[g] = 0;
+
+    // figures and verdict
+    $display("FIGURE %s_issue_offset %0d", name, offset);
+    $display("FIGURE %s_longest_passover %0d", name, floor_longest);
+    $display("FIGURE %s_issuable_decisions %0d", name, floor_issuable);
+    $display("FIGURE %s_header_share_pct %0.1f", name, floor_issuable == 0 ? 0.0 : 100.0 * floor_headers / floor_issuable);
+    if (floor_first_miss >= 0)
+      mismatch($sformatf("slice %0d: %s passed a waiting header over in %0d issuable decisions in a row, the first run over three from decision %0d",
+                         g, name, floor_longest, floor_first_miss));
+    else if (cut)
+      mismatch($sformatf("slice %0d: %s came near a ready threshold, so the floor was not judged to the end", g, name));
+    else if (floor_issuable < spills)
+      mismatch($sformatf("slice %0d: %s gave only %0d issuable decisions to judge", g, name, floor_issuable));
+
+    foreach (pattern[k])
+      if (pattern[k] >= 0)
+        return_all(pattern[k], 2);
+    wait_until_quiet(3000);
+  endtask
+
+  // slice 0 (west) alone with a spill every third and every second cycle,
+  // then slice 2 (east) with the intake busy in every cycle for slices 5 and 6
+  task automatic test_floor(bit slice_cases, bit top_cases);
+    string names[$];
+    int slices[$];
+    int spacing[$];
+    bit busy[$];
+    int spills[$];
+    int others[$] = '{5, 6};
+    int pattern[$];
+    if (slice_cases) begin
+      names = '{"floor_slice_third", "floor_slice_second"};
+      slices = '{0, 0};
+      spacing = '{3, 2};
+      busy = '{0, 0};
+      spills = '{96, 64};
+    end
+    if (top_cases) begin
+      names = {names, "floor_top_second", "floor_top_third"};
+      slices = {slices, 2, 2};
+      spacing = {spacing, 2, 3};
+      busy = {busy, 1'b1, 1'b1};
+      spills = {spills, 128, 288};
+    end
+    foreach (names[k]) begin
+      pattern = '{slices[k]};
+      for (int i = 1; i < spacing[k]; i++)
+        pattern.push_back(busy[k] ? others[i - 1] : -1);
+      floor_case(names[k], slices[k], pattern, spills[k]);
+    end
     finish_run();
   endtask
 
@@ -2216,6 +2390,8 @@
   endtask
 
   initial begin
+    bit floor_slice = 0;
+    bit floor_top = 0;
     error_count = 0;
     keep_going = $test$plusargs("keep_going");
     seed = 1;
@@ -2240,18 +2416,25 @@
       end
       "stale": begin limit_cycles = 100000; test_stale(); end
       "registers": begin limit_cycles = 150000; test_registers(); end
-      "reserve": begin limit_cycles = 20000; test_reserve(); end
+      "reserve": begin limit_cycles = 30000; test_reserve(); floor_slice = 1; floor_top = 1; end
       "reset_core": begin limit_cycles = 40000; test_reset_core(); end
       "reset_reg": begin limit_cycles = 40000; test_reset_reg(); end
       "reset_both": begin limit_cycles = 40000; test_reset_both(); end
       "errors_write": begin limit_cycles = 20000; test_errors_write(); end
       "errors_broadcast": begin limit_cycles = 90000; test_errors_broadcast(); end
+      "floor_slice": begin limit_cycles = 10000; floor_slice = 1; end
+      "floor_top": begin limit_cycles = 10000; floor_top = 1; end
       default: begin
         $display("BENCH FAIL");
         $error("unknown test %s", test_name);
         $finish;
       end
     endcase
+
+    // the floor cases are called from this one place, because the simulator's
+    // C++ holds a copy of a run task for each call
+    if (floor_slice || floor_top)
+      test_floor(floor_slice, floor_top);
   end
 
 endmodule
