diff --git a/model/sre_model_pkg.sv b/model/sre_model_pkg.sv
index 609604d..25075ad 100644
--- a/model/sre_model_pkg.sv
+++ b/model/sre_model_pkg.sv
@@ -20,6 +20,10 @@ package sre_model_pkg;
 
   localparam logic [7:0] REG_FILL_TIMEOUT  = 8'h00;
   localparam logic [7:0] REG_SCRAMBLE_SEED = 8'h01;
+  localparam logic [7:0] REG_EVENT_MASK    = 8'h02;
+
+  // codes that EVENT_MASK can hide: every one but FRAMING
+  localparam logic [6:0] MASKABLE_CODES    = 7'b111_0110;
 
   localparam int EV_HDR_SLOT   = 1;
   localparam int EV_HDR_TAG    = 2;
@@ -28,6 +32,10 @@ package sre_model_pkg;
   localparam int EV_DISCARD    = 5;
   localparam int EV_CMD_REJECT = 6;
 
+  localparam int EXPECT_DUE    = 0;
+  localparam int EXPECT_FREE   = 1;
+  localparam int EXPECT_MASKED = 2;
+
   localparam int DISCARD_NOT_FILLING = 0;
   localparam int DISCARD_GENERATION  = 1;
   localparam int DISCARD_GOOD        = 2;
@@ -181,6 +189,7 @@ package sre_model_pkg;
     // configuration and time
     logic [31:0] fill_timeout;
     logic [31:0] scramble_seed;
+    logic [6:0]  event_code_mask;
     longint      now;
 
     // slots
@@ -219,8 +228,10 @@ package sre_model_pkg;
     logic [31:0] event_expected [$];
     logic [31:0] event_mask [$];
     bit          event_any_lane [$];
+    int          event_expectation [$];
     int          events_seen;
     bit          lost_flag_due;
+    bit          lost_flag_free;
 
     function new();
       for (int n = 0; n < LANES; n++) begin
@@ -241,8 +252,9 @@ package sre_model_pkg;
     // Resets
     // ------------------------------------------------------------------------
     function void reset_core();
-      fill_timeout  = '0;
-      scramble_seed = '0;
+      fill_timeout    = '0;
+      scramble_seed   = '0;
+      event_code_mask = '0;
       for (int s = 0; s < SLOTS; s++) begin
         state[s]         = SLOT_FREE;
         base[s]          = '0;
@@ -257,7 +269,9 @@ package sre_model_pkg;
       event_expected.delete();
       event_mask.delete();
       event_any_lane.delete();
-      lost_flag_due = 1'b0;
+      event_expectation.delete();
+      lost_flag_due  = 1'b0;
+      lost_flag_free = 1'b0;
 
       // core side drops the rest of a fragment it had started
       for (int n = 0; n < LANES; n++) begin
@@ -317,6 +331,8 @@ package sre_model_pkg;
             fill_timeout = word[31:0];
           end else if (word[47:40] == REG_SCRAMBLE_SEED) begin
             scramble_seed = word[31:0];
+          end else if (word[47:40] == REG_EVENT_MASK) begin
+            change_event_mask(word[6:0] & MASKABLE_CODES);
           end else begin
             expect_reject(opcode);
           end
@@ -327,6 +343,22 @@ package sre_model_pkg;
       endcase
     endfunction
 
+    // The new mask meets every event word formed from two cycles after the
+    // command, so it decides each event raised from now on. A partition
+    // event or DISCARD raised before and not yet seen may still be on its
+    // way to the scoreboard, and may meet either mask. A CMD_REJECT raised
+    // before has already met the old one.
+    function void change_event_mask(logic [6:0] mask);
+      int code;
+      foreach (event_expected[i]) begin
+        code = int'(event_expected[i][3:0]);
+        if (code != EV_CMD_REJECT && mask[code] != event_code_mask[code]) begin
+          event_expectation[i] = EXPECT_FREE;
+        end
+      end
+      event_code_mask = mask;
+    endfunction
+
     function void expect_reject(logic [3:0] opcode);
       expect_event(event_word(EV_CMD_REJECT, 0, 0, 0, 0, int'(opcode[1:0])), 32'hF000_C0FF, 1'b0);
     endfunction
@@ -525,50 +557,94 @@ package sre_model_pkg;
     // ------------------------------------------------------------------------
     // Events
     // ------------------------------------------------------------------------
+    // A masked event is kept aside, since a later mask change can still
+    // let it through.
     function void expect_event(logic [31:0] word, logic [31:0] mask, bit any_lane);
       event_expected.push_back(word);
       event_mask.push_back(mask);
       event_any_lane.push_back(any_lane);
+      event_expectation.push_back(event_code_mask[word[2:0]] ? EXPECT_MASKED : EXPECT_DUE);
+    endfunction
+
+    function void drop_event(int index);
+      event_expected.delete(index);
+      event_mask.delete(index);
+      event_any_lane.delete(index);
+      event_expectation.delete(index);
+    endfunction
+
+    function void drop_all_events();
+      event_expected.delete();
+      event_mask.delete();
+      event_any_lane.delete();
+      event_expectation.delete();
+    endfunction
+
+    function int find_event(logic [31:0] word, int expectation);
+      logic [31:0] compare;
+      for (int i = 0; i < event_expected.size(); i++) begin
+        compare = word & event_mask[i];
+        if (event_expectation[i] == expectation && compare == (event_expected[i] & event_mask[i]) &&
+            (!event_any_lane[i] || word[7:4] == 4'd0 || word[7:4] == event_expected[i][7:4])) begin
+          return i;
+        end
+      end
+      return -1;
     endfunction
 
     // DISCARD is raised at the top, and its lane field may hold the lane of
     // the record or 0, so both are taken.
     function string take_event(logic [31:0] word);
-      logic [31:0] compare;
+      int index;
       if (word[27:17] != 0) begin
         return $sformatf("event %08h has reserved bits set", word);
       end
       if (lost_flag_due && !word[16]) begin
         return $sformatf("event %08h should carry the lost flag", word);
       end
-      if (!lost_flag_due && word[16]) begin
+      if (!lost_flag_due && !lost_flag_free && word[16]) begin
         return $sformatf("event %08h carries the lost flag, but no event was lost", word);
       end
-      lost_flag_due = 1'b0;
+      lost_flag_due  = 1'b0;
+      lost_flag_free = 1'b0;
       events_seen++;
-      for (int i = 0; i < event_expected.size(); i++) begin
-        compare = word & event_mask[i];
-        if (compare == (event_expected[i] & event_mask[i]) &&
-            (!event_any_lane[i] || word[7:4] == 4'd0 || word[7:4] == event_expected[i][7:4])) begin
-          event_expected.delete(i);
-          event_mask.delete(i);
-          event_any_lane.delete(i);
-          return "";
-        end
+      index = find_event(word, EXPECT_DUE);
+      if (index < 0) begin
+        index = find_event(word, EXPECT_FREE);
+      end
+      if (index >= 0) begin
+        drop_event(index);
+        return "";
       end
       return $sformatf("unexpected event %08h (code %0d lane %0d slot %0d chunk %0d fragment %0d reason %0d)",
                        word, word[3:0], word[7:4], word[8], word[11:9], word[13:12], word[15:14]);
     endfunction
 
     // Events dropped on a full status queue: the ones still expected are
-    // taken as lost, and the next event word must carry the flag.
+    // taken as lost, and the next event word must carry the flag. Masked
+    // events are never lost, and one that met either mask may have been.
     function int forgive_lost_events();
       int count;
-      count = event_expected.size();
-      event_expected.delete();
-      event_mask.delete();
-      event_any_lane.delete();
-      lost_flag_due = count > 0;
+      int free;
+      count = events_left();
+      free  = free_events_left();
+      drop_all_events();
+      lost_flag_due  = count > 0;
+      lost_flag_free = count == 0 && free > 0;
+      return count;
+    endfunction
+
+    // Called once every event raised so far has been formed at the top.
+    // Masked events and those that met either mask are then settled, and
+    // the count of the latter that were not seen is returned.
+    function int settle_events();
+      int count;
+      count = free_events_left();
+      for (int i = event_expected.size() - 1; i >= 0; i--) begin
+        if (event_expectation[i] != EXPECT_DUE) begin
+          drop_event(i);
+        end
+      end
       return count;
     endfunction
 
@@ -576,7 +652,9 @@ package sre_model_pkg;
       string text;
       text = "";
       foreach (event_expected[i]) begin
-        text = {text, $sformatf(" %08h", event_expected[i])};
+        if (event_expectation[i] == EXPECT_DUE) begin
+          text = {text, $sformatf(" %08h", event_expected[i])};
+        end
       end
       return text;
     endfunction
@@ -688,8 +766,27 @@ package sre_model_pkg;
       return 1'b1;
     endfunction
 
-    function int events_left();
-      return event_expected.size();
+    // events still due, of one code or of every code (0)
+    function int events_left(int code = 0);
+      int count;
+      count = 0;
+      foreach (event_expected[i]) begin
+        if (event_expectation[i] == EXPECT_DUE && (code == 0 || int'(event_expected[i][3:0]) == code)) begin
+          count++;
+        end
+      end
+      return count;
+    endfunction
+
+    function int free_events_left();
+      int count;
+      count = 0;
+      foreach (event_expectation[i]) begin
+        if (event_expectation[i] == EXPECT_FREE) begin
+          count++;
+        end
+      end
+      return count;
     endfunction
 
     function logic [31:0] expected_result(int slot);
