diff -ru a/tb/sre_tb.sv b/tb/sre_tb.sv
--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -1375,8 +1375,18 @@
     issue(config_command(8'h03, 32'd5));
     issue(config_command(8'hFF, 32'd5));
 
-    // a mask of ignored bits only hides nothing
+    // Bit 8 without bit 5, as a host of release 2.0 may have written it
+    // among the ignored bits: the repeat is hidden, the wrong tag is not
     issue(config_command(REG_EVENT_MASK, 32'hFFFF_FF89));
+    engine[4].queue.push_back(fragment_of(0, 1, 2));
+    engine[4].queue.push_back(fragment_of(0, 1, 2));
+    engine[5].queue.push_back(fragment_with_tag(0, 2, 1, chunk_tag(stripe_base[0], 6, 1)));
+    wait_lanes_idle();
+    void'(model.settle_events());
+
+    // A mask of ignored bits only hides nothing. The stripe below sends
+    // fragment 2 of chunk 1 again, so its DISCARD is reported.
+    issue(config_command(REG_EVENT_MASK, 32'hFFFF_FE89));
 
     // a closed slot that cannot drain: close, open and headers are refused
     drain_mode = 2;
@@ -1839,6 +1849,237 @@
   endtask
 
   // ==========================================================================
+  // Run: config, DISCARD mask
+  // ==========================================================================
+  // A read retry on lanes 0 to 5 sends every fragment of chunks 0 to 3 again
+  // (24 repeats of good fragments), while lanes 8 to 11 send headers with a
+  // wrong tag. The status stream is held until every event is formed.
+  // Returns the events kept and the events lost.
+  task automatic retry_burst(logic [31:0] mask, output int kept, output int lost);
+    int seen_before;
+
+    issue(config_command(REG_EVENT_MASK, mask));
+    open_slot(0, random_base());
+    build_stripe(0);
+    for (int n = 0; n < LANES; n++) begin
+      engine[n].queue.push_back(stripe[n]);
+    end
+    wait_lanes_idle();
+
+    seen_before = model.events_seen;
+    status_mode = 2;
+    for (int n = 0; n < 6; n++) begin
+      for (int f = 0; f < 4; f++) begin
+        engine[n].queue.push_back(fragment_of(0, n % 4, f));
+      end
+    end
+    for (int n = 8; n < 12; n++) begin
+      engine[n].queue.push_back(fragment_with_tag(0, 2, n % 4, chunk_tag(stripe_base[0], 6, n % 4)));
+    end
+    wait_lanes_idle();
+
+    status_mode = 0;
+    wait_cycles(QUIET_MARGIN);
+    kept = model.events_seen - seen_before;
+    lost = model.events_left();
+  endtask
+
+  task automatic finish_stripe(int slot);
+    for (int n = 16; n < FRAGMENTS; n++) begin
+      engine[n - 16].queue.push_back(stripe[n]);
+    end
+    wait_free(slot);
+  endtask
+
+  // Repeats on lanes 0 to 3 and 8 to 11 are on their way when the mask is
+  // written, and their records reach the scoreboard one by one around the
+  // write. Returns how many met the new mask.
+  task automatic repeats_across_mask(int offset, logic [31:0] mask, output int met_new);
+    int lanes [$];
+    int unseen;
+
+    lanes = '{0, 1, 2, 3, 8, 9, 10, 11};
+    foreach (lanes[i]) begin
+      engine[lanes[i]].queue.push_back(fragment_of(0, i / 4, i % 4));
+    end
+    wait_lanes_idle(0);
+    wait_cycles(offset);
+    issue(config_command(REG_EVENT_MASK, mask));
+    wait_cycles(QUIET_MARGIN);
+    unseen  = model.settle_events();
+    met_new = mask[8] ? unseen : lanes.size() - unseen;
+  endtask
+
+  // The CRC word of a repeat leaves lane 3 the given number of cycles before
+  // STRIPE_CLOSE of its slot. Below about 13 cycles the close reaches the
+  // partition before it reads the CRC word, and the repeat ends as LATE.
+  // Returns the DISCARD events reported.
+  task automatic repeat_across_close(int offset, output int reported);
+    int seen_before;
+
+    open_slot(0, random_base());
+    engine[3].queue.push_back(fragment_of(0, 0, 0));
+    wait_lanes_idle();
+    seen_before = model.events_seen;
+    engine[3].queue.push_back(fragment_of(0, 0, 0));
+    wait_lanes_idle(0);
+    wait_cycles(offset);
+    issue(close_command(0));
+    wait_free(0);
+    reported = model.events_seen - seen_before;
+    void'(model.settle_events());
+  endtask
+
+  // Bits 8 and 1 are set and every lane is busy when the core reset comes:
+  // lanes 0 to 7 inside repeats, lanes 8 to 11 inside fragments of the
+  // second round. Slot 0 opens again from the last cycle of the reset, and
+  // lanes 12 to 15 send a header of the free slot 1 from the first lane edge
+  // after it (HDR_SLOT), then a fragment of chunk 6 and its repeat.
+  task automatic reset_with_repeats();
+    sre_fragment first_fragment [LANES];
+    logic [31:0] base;
+
+    issue(config_command(REG_EVENT_MASK, 32'h0000_0102));
+    base = random_base();
+    open_slot(0, base);
+    build_stripe(0);
+    for (int n = 0; n < LANES; n++) begin
+      engine[n].queue.push_back(stripe[n]);
+    end
+    wait_lanes_idle();
+
+    for (int n = 0; n < 8; n++) begin
+      engine[n].queue.push_back(fragment_of(0, n / 4, n % 4));
+    end
+    for (int n = 8; n < 12; n++) begin
+      engine[n].queue.push_back(stripe[n + 8]);
+    end
+    wait_word(0, 30);
+    for (int n = 12; n < LANES; n++) begin
+      first_fragment[n] = fragment_of(1, n % 8, n % 4);
+    end
+    reset_core(12, open_command(0, base), 16'hF000, first_fragment);
+    for (int n = 12; n < LANES; n++) begin
+      engine[n].queue.push_back(fragment_of(0, 6, n % 4));
+      engine[n].queue.push_back(fragment_of(0, 6, n % 4));
+    end
+    wait_lanes_idle();
+    if (model.events_left(EV_HDR_SLOT) != 0 || model.events_left(EV_DISCARD) != 0) begin
+      fail($sformatf("%0d HDR_SLOT and %0d DISCARD events after the core reset were not reported",
+                     model.events_left(EV_HDR_SLOT), model.events_left(EV_DISCARD)));
+    end
+
+    issue(close_command(0));
+    wait_free(0);
+  endtask
+
+  task automatic run_discard_mask();
+    int errors_before;
+    int kept;
+    int lost;
+    int met_new;
+    int met_old;
+    int reported;
+    int shown;
+    int hidden;
+    int offsets [$];
+
+    errors_before = errors;
+
+    // the core resets of the event mask cases cleared the seed
+    engine_seed = '0;
+
+    // retry bursts without bit 8, with it, and with bit 5 as well
+    retry_burst(32'h0000_0000, kept, lost);
+    $display("config: retry burst without bit 8 kept %0d events and lost %0d", kept, lost);
+    if (kept != 8 || lost != 20) begin
+      fail($sformatf("retry burst without bit 8 kept %0d events and lost %0d, expected 8 and 20", kept, lost));
+    end
+    void'(model.forgive_lost_events());
+    issue(config_command(8'h03, 32'd0));
+    finish_stripe(0);
+
+    retry_burst(32'h0000_0100, kept, lost);
+    $display("config: retry burst with bit 8 kept %0d events and lost %0d", kept, lost);
+    if (kept != 4 || lost != 0) begin
+      fail($sformatf("retry burst with bit 8 kept %0d events and lost %0d, expected the 4 HDR_TAG and none", kept, lost));
+    end
+    void'(model.settle_events());
+    finish_stripe(0);
+
+    retry_burst(32'h0000_0120, kept, lost);
+    $display("config: retry burst with bits 8 and 5 kept %0d events and lost %0d", kept, lost);
+    if (kept != 4 || lost != 0) begin
+      fail($sformatf("retry burst with bits 8 and 5 kept %0d events and lost %0d, expected the 4 HDR_TAG and none", kept, lost));
+    end
+    void'(model.settle_events());
+    finish_stripe(0);
+
+    // Bit 8 set and cleared in turn with repeats on their way. A repeat
+    // sent after the write follows the new mask.
+    issue(config_command(REG_EVENT_MASK, 32'h0000_0000));
+    open_slot(0, random_base());
+    build_stripe(0);
+    for (int n = 0; n < 8; n++) begin
+      engine[n].queue.push_back(stripe[n]);
+    end
+    wait_lanes_idle();
+    met_old = 0;
+    met_new = 0;
+    offsets = '{12, 16, 18, 20, 24};
+    foreach (offsets[i]) begin
+      int count;
+      repeats_across_mask(offsets[i], i % 2 == 0 ? 32'h0000_0100 : 32'h0000_0000, count);
+      $display("config: of 8 repeats sent %0d cycles before the mask write of %03h, %0d met the new mask",
+               offsets[i], i % 2 == 0 ? 12'h100 : 12'h000, count);
+      met_new += count;
+      met_old += 8 - count;
+      engine[3].queue.push_back(fragment_of(0, 0, 3));
+      wait_lanes_idle();
+      if (model.events_left() != 0) begin
+        fail("a repeat sent after the mask write did not follow the new mask");
+      end
+      void'(model.settle_events());
+    end
+    if (met_new == 0 || met_old == 0) begin
+      fail($sformatf("the mask writes did not cross the repeats: %0d met the new mask and %0d the old", met_new, met_old));
+    end
+    issue(config_command(REG_EVENT_MASK, 32'h0000_0000));
+    for (int n = 8; n < FRAGMENTS; n++) begin
+      engine[n % LANES].queue.push_back(stripe[n]);
+    end
+    wait_free(0);
+
+    // repeats racing STRIPE_CLOSE: reason 0 is reported under bit 8 alone
+    issue(config_command(REG_EVENT_MASK, 32'h0000_0100));
+    shown   = 0;
+    hidden  = 0;
+    offsets = '{15, 17, 19, 21};
+    foreach (offsets[i]) begin
+      repeat_across_close(offsets[i], reported);
+      $display("config: repeat sent %0d cycles before STRIPE_CLOSE with bit 8 was %0s",
+               offsets[i], reported != 0 ? "reported" : "hidden");
+      shown  += reported;
+      hidden += reported == 0;
+    end
+    if (shown == 0 || hidden == 0) begin
+      fail($sformatf("the closes did not cross the repeats: %0d reported as reason 0 and %0d hidden", shown, hidden));
+    end
+
+    issue(config_command(REG_EVENT_MASK, 32'h0000_0120));
+    repeat_across_close(15, reported);
+    repeat_across_close(21, reported);
+
+    // a core reset in mid-traffic clears bit 8
+    reset_with_repeats();
+
+    if (model.events_left() != 0) begin
+      fail($sformatf("%0d expected events were not seen:%s", model.events_left(), model.describe_expected_events()));
+    end
+    $display("FIGURE discard_mask_mismatches %0d", errors - errors_before);
+  endtask
+
+  // ==========================================================================
   // Run: core_reset
   // ==========================================================================
   // Eight lanes are inside their second of four fragments of a stripe when
@@ -2282,6 +2523,7 @@
     end else if (test_name == "config") begin
       run_config();
       run_event_mask();
+      run_discard_mask();
     end else if (test_name == "core_reset") begin
       run_core_reset();
     end else if (test_name == "lane_reset") begin
Only in b/tb: sre_tb.sv.orig
