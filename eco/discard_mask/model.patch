diff --git a/model/sre_model_pkg.sv b/model/sre_model_pkg.sv
index 25075ad..dffb80f 100644
--- a/model/sre_model_pkg.sv
+++ b/model/sre_model_pkg.sv
@@ -25,6 +25,9 @@ package sre_model_pkg;
   // codes that EVENT_MASK can hide: every one but FRAMING
   localparam logic [6:0] MASKABLE_CODES    = 7'b111_0110;
 
+  // EVENT_MASK bit that hides DISCARD of reason 2 only
+  localparam int MASK_DISCARD_GOOD         = 8;
+
   localparam int EV_HDR_SLOT   = 1;
   localparam int EV_HDR_TAG    = 2;
   localparam int EV_FRAMING    = 3;
@@ -189,7 +192,7 @@ package sre_model_pkg;
     // configuration and time
     logic [31:0] fill_timeout;
     logic [31:0] scramble_seed;
-    logic [6:0]  event_code_mask;
+    logic [8:0]  event_code_mask;
     longint      now;
 
     // slots
@@ -332,7 +335,7 @@ package sre_model_pkg;
           end else if (word[47:40] == REG_SCRAMBLE_SEED) begin
             scramble_seed = word[31:0];
           end else if (word[47:40] == REG_EVENT_MASK) begin
-            change_event_mask(word[6:0] & MASKABLE_CODES);
+            change_event_mask({word[MASK_DISCARD_GOOD], 1'b0, word[6:0] & MASKABLE_CODES});
           end else begin
             expect_reject(opcode);
           end
@@ -348,17 +351,37 @@ package sre_model_pkg;
     // event or DISCARD raised before and not yet seen may still be on its
     // way to the scoreboard, and may meet either mask. A CMD_REJECT raised
     // before has already met the old one.
-    function void change_event_mask(logic [6:0] mask);
-      int code;
+    function void change_event_mask(logic [8:0] mask);
       foreach (event_expected[i]) begin
-        code = int'(event_expected[i][3:0]);
-        if (code != EV_CMD_REJECT && mask[code] != event_code_mask[code]) begin
+        if (int'(event_expected[i][3:0]) != EV_CMD_REJECT &&
+            expectation_under(mask, event_expected[i], event_mask[i]) !=
+            expectation_under(event_code_mask, event_expected[i], event_mask[i])) begin
           event_expectation[i] = EXPECT_FREE;
         end
       end
       event_code_mask = mask;
     endfunction
 
+    // Bit 8 hides a DISCARD of reason 2 as well. A DISCARD whose compare
+    // mask leaves out bit 15 may come as reason 0 or 2, and so may be
+    // hidden under one and reported under the other.
+    function int expectation_under(logic [8:0] mask, logic [31:0] word, logic [31:0] compare);
+      bit hidden_good;
+      bit hidden_other;
+      if (int'(word[3:0]) != EV_DISCARD) begin
+        return mask[word[2:0]] ? EXPECT_MASKED : EXPECT_DUE;
+      end
+      hidden_other = mask[EV_DISCARD];
+      hidden_good  = mask[EV_DISCARD] || mask[MASK_DISCARD_GOOD];
+      if (compare[15] && int'(word[15:14]) != DISCARD_GOOD) begin
+        return hidden_other ? EXPECT_MASKED : EXPECT_DUE;
+      end
+      if (compare[15] || hidden_good == hidden_other) begin
+        return hidden_good ? EXPECT_MASKED : EXPECT_DUE;
+      end
+      return EXPECT_FREE;
+    endfunction
+
     function void expect_reject(logic [3:0] opcode);
       expect_event(event_word(EV_CMD_REJECT, 0, 0, 0, 0, int'(opcode[1:0])), 32'hF000_C0FF, 1'b0);
     endfunction
@@ -402,6 +425,7 @@ package sre_model_pkg;
         end
       end
       watch_slot(slot);
+      race_close(slot);
 
       count = $countones(erased[slot]);
       for (int c = 0; c < CHUNKS; c++) begin
@@ -419,6 +443,39 @@ package sre_model_pkg;
       result_mask[slot] = (count == 1) ? 32'hFFFF_FFFF : 32'hFFFF_FFC7;
     endfunction
 
+    // A repeat of a good fragment whose record is still on its way meets the
+    // scoreboard before the close (reason 2, under its mask at that time) or
+    // after it (reason 0, which bit 8 does not hide). The model cannot tell
+    // which records are still on their way, so every DISCARD of reason 2 of
+    // the slot not yet seen takes both outcomes.
+    function void race_close(int slot);
+      bit good_shown;
+      bit good_hidden;
+      bit closed_shown;
+      bit closed_hidden;
+      foreach (event_expected[i]) begin
+        if (int'(event_expected[i][3:0]) == EV_DISCARD && int'(event_expected[i][8]) == slot &&
+            int'(event_expected[i][15:14]) == DISCARD_GOOD && event_mask[i][15]) begin
+          good_shown   = event_expectation[i] != EXPECT_MASKED;
+          good_hidden  = event_expectation[i] != EXPECT_DUE;
+          closed_shown  = !event_code_mask[EV_DISCARD];
+          closed_hidden = event_code_mask[EV_DISCARD];
+          if (good_shown && closed_shown) begin
+            event_mask[i][15] = 1'b0;
+          end else if (closed_shown) begin
+            event_expected[i][15:14] = 2'(DISCARD_NOT_FILLING);
+          end
+          if (!(good_shown || closed_shown)) begin
+            event_expectation[i] = EXPECT_MASKED;
+          end else if (good_hidden || closed_hidden) begin
+            event_expectation[i] = EXPECT_FREE;
+          end else begin
+            event_expectation[i] = EXPECT_DUE;
+          end
+        end
+      end
+    endfunction
+
     // ------------------------------------------------------------------------
     // Lane words, taken when the engine drives them
     // ------------------------------------------------------------------------
@@ -563,7 +620,7 @@ package sre_model_pkg;
       event_expected.push_back(word);
       event_mask.push_back(mask);
       event_any_lane.push_back(any_lane);
-      event_expectation.push_back(event_code_mask[word[2:0]] ? EXPECT_MASKED : EXPECT_DUE);
+      event_expectation.push_back(expectation_under(event_code_mask, word, mask));
     endfunction
 
     function void drop_event(int index);
