diff --git a/tb/sre_tb.sv b/tb/sre_tb.sv
index e36c85b..e16211f 100644
--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -313,6 +313,7 @@ module sre_tb;
   int           commands_done;
   bit           command_enable;
   longint       command_accepted_at;
+  longint       command_previous_at;
 
   int           drain_mode;
   int           status_mode;
@@ -496,6 +497,7 @@ module sre_tb;
       model.command(cmd_data);
       void'(command_queue.pop_front());
       commands_done++;
+      command_previous_at = command_accepted_at;
       command_accepted_at = cycle;
     end
     if (command_enable && command_queue.size() != 0) begin
@@ -1250,9 +1252,12 @@ module sre_tb;
     issue({4'd15, 60'd0});
     issue(open_command(0, random_base()));
     issue(close_command(1));
-    issue(config_command(8'h02, 32'd5));
+    issue(config_command(8'h03, 32'd5));
     issue(config_command(8'hFF, 32'd5));
 
+    // a mask of ignored bits only hides nothing
+    issue(config_command(REG_EVENT_MASK, 32'hFFFF_FF89));
+
     // a closed slot that cannot drain: close, open and headers are refused
     drain_mode = 2;
     build_stripe(0);
@@ -1540,6 +1545,179 @@ module sre_tb;
     wait_free(1);
   endtask
 
+  // ==========================================================================
+  // Run: config, event mask
+  // ==========================================================================
+  // two commands accepted in consecutive cycles
+  task automatic issue_pair(logic [63:0] first_word, logic [63:0] second_word);
+    command_queue.push_back(first_word);
+    commands_pushed++;
+    issue(second_word);
+    if (command_accepted_at != command_previous_at + 1) begin
+      fail($sformatf("commands %016h and %016h were not accepted in consecutive cycles", first_word, second_word));
+    end
+  endtask
+
+  // Slot 0 closes while a fragment of it waits at word 30 on every lane.
+  // Ahead of it, lanes 0 to 3 repeat a good fragment (DISCARD) and lanes 4
+  // to 7 send a header with a wrong tag for slot 1 (HDR_TAG); behind it every
+  // lane sends another header of slot 0 (HDR_SLOT). Four commands are
+  // rejected before the close. The status and drain streams are held until
+  // every event is formed, so no result word takes a queue entry. Returns
+  // the events kept and the events lost.
+  task automatic event_burst(logic [31:0] mask, output int kept, output int lost);
+    int seen_before;
+
+    issue(config_command(REG_EVENT_MASK, mask));
+    open_slot(0, random_base());
+    open_slot(1, random_base());
+    build_stripe(0);
+    for (int n = 0; n < LANES; n++) begin
+      engine[n].queue.push_back(stripe[n]);
+    end
+    wait_lanes_idle();
+
+    seen_before = model.events_seen;
+    status_mode = 2;
+    drain_mode  = 2;
+    for (int n = 0; n < LANES; n++) begin
+      if (n < 4) begin
+        engine[n].queue.push_back(fragment_of(0, 0, n));
+      end else if (n < 8) begin
+        engine[n].queue.push_back(fragment_with_tag(1, n, n % 4, chunk_tag(stripe_base[1], n - 3, n % 4)));
+      end
+      stripe[16+n].hold_at = 30;
+      engine[n].queue.push_back(stripe[16+n]);
+      engine[n].queue.push_back(fragment_of(0, (16 + n) / 4, n % 4));
+    end
+    for (int n = 0; n < LANES; n++) begin
+      wait_holding(n);
+    end
+    wait_cycles(QUIET_MARGIN);
+
+    issue(open_command(1, random_base()));
+    issue(config_command(8'h03, 32'd0));
+    issue({4'd4, 60'd0});
+    issue(64'd0);
+    issue(close_command(0));
+    for (int n = 0; n < LANES; n++) begin
+      engine[n].release_hold();
+    end
+    wait_lanes_idle();
+
+    status_mode = 0;
+    wait_cycles(QUIET_MARGIN);
+    kept = model.events_seen - seen_before;
+    lost = model.events_left();
+    drain_mode = 0;
+    issue(close_command(1));
+    wait_free(0);
+    wait_free(1);
+  endtask
+
+  // wrong-tag header on lane 3, then a mask write
+  task automatic header_before_mask(int offset, logic [31:0] mask);
+    engine[3].queue.push_back(fragment_with_tag(0, 2, 1, chunk_tag(stripe_base[0], 6, 1)));
+    wait_word(3, 1);
+    wait_cycles(offset);
+    issue(config_command(REG_EVENT_MASK, mask));
+    wait_lanes_idle();
+  endtask
+
+  task automatic run_event_mask();
+    sre_fragment faulty;
+    sre_fragment no_fragment [LANES];
+    int          kept;
+    int          lost;
+    int          unmasked_lost;
+    int          offsets [$];
+    int          unseen;
+
+    issue(config_command(REG_FILL_TIMEOUT, 32'd0));
+
+    // bursts of an early close, unmasked and then masked
+    event_burst(32'h0000_0000, kept, lost);
+    $display("config: unmasked burst kept %0d events and lost %0d", kept, lost);
+    if (kept != 8 || lost == 0) begin
+      fail($sformatf("unmasked burst kept %0d events and lost %0d, expected 8 kept and some lost", kept, lost));
+    end
+
+    // the next event carries the lost flag
+    void'(model.forgive_lost_events());
+    issue(config_command(8'h03, 32'd0));
+    wait_cycles(QUIET_MARGIN);
+
+    // LATE, DISCARD and HDR_SLOT masked: every HDR_TAG and CMD_REJECT is kept
+    event_burst(32'h0000_0032, kept, lost);
+    unmasked_lost = model.events_left(EV_HDR_TAG) + model.events_left(EV_CMD_REJECT);
+    $display("FIGURE unmasked_events_lost %0d", unmasked_lost);
+    if (kept != 8 || lost != 0) begin
+      fail($sformatf("masked burst kept %0d events and lost %0d, of them %0d HDR_TAG and CMD_REJECT, expected 8 and none",
+                     kept, lost, unmasked_lost));
+      void'(model.forgive_lost_events());
+    end
+
+    // masked events set no lost flag either
+    issue(config_command(8'h03, 32'd0));
+
+    // every bit of the mask set: FRAMING is still reported
+    issue(config_command(REG_EVENT_MASK, 32'hFFFF_FFFF));
+    issue(64'd0);
+    faulty          = fragment_of(1, 4, 1);
+    faulty.last[20] = 1'b1;
+    engine[13].queue.push_back(faulty);
+    wait_lanes_idle();
+    if (model.events_left(EV_FRAMING) != 0) begin
+      fail("FRAMING was not reported with every bit of the mask set");
+    end
+    reset_lane(13, 12.0, 1'b0, 1'b0);
+
+    // A header with a wrong tag is sent a few cycles before each mask write,
+    // so its HDR_TAG can reach the top on either side of the change, and the
+    // model takes either outcome. The offsets spread the attempts around the
+    // crossing. A header sent after the write follows the new mask exactly.
+    issue(config_command(REG_EVENT_MASK, 32'h0000_0000));
+    open_slot(0, random_base());
+    offsets = '{16, 18, 20, 22};
+    foreach (offsets[i]) begin
+      header_before_mask(offsets[i], i % 2 == 0 ? 32'h0000_0004 : 32'h0000_0000);
+      wait_cycles(QUIET_MARGIN);
+      unseen = model.settle_events();
+      $display("config: HDR_TAG sent %0d cycles before the mask write of %02h met the %0s mask",
+               offsets[i], i % 2 == 0 ? 8'h04 : 8'h00, (unseen != 0) == (i % 2 == 0) ? "new" : "old");
+      engine[3].queue.push_back(fragment_with_tag(0, 2, 1, chunk_tag(stripe_base[0], 6, 1)));
+      wait_lanes_idle();
+      void'(model.settle_events());
+    end
+
+    // a core reset clears the mask
+    issue(config_command(REG_EVENT_MASK, 32'h0000_0044));
+    issue(64'd0);
+    wait_cycles(QUIET_MARGIN);
+    reset_core(12, 64'd1, '0, no_fragment);
+    wait_cycles(OPEN_MARGIN);
+    open_slot(0, random_base());
+    engine[3].queue.push_back(fragment_with_tag(0, 2, 1, chunk_tag(stripe_base[0], 6, 1)));
+    wait_lanes_idle();
+    if (model.events_left() != 0) begin
+      fail("events of codes masked before the core reset were not reported after it");
+    end
+    issue(close_command(0));
+    wait_free(0);
+
+    // The mask write is the first command after a core reset, and a rejected
+    // command follows in the next cycle. Its CMD_REJECT is the first event
+    // word that a mask written after the reset can meet, and it must be
+    // masked. Clearing the mask the same way lets the next one through.
+    reset_core(12, config_command(REG_EVENT_MASK, 32'h0000_0040), '0, no_fragment);
+    issue({4'd4, 60'd0});
+    if (command_accepted_at != command_previous_at + 1) begin
+      fail("the mask write and the command behind it were not accepted in consecutive cycles after the core reset");
+    end
+    issue_pair(config_command(REG_EVENT_MASK, 32'h0000_0000), {4'd4, 60'd0});
+    wait_cycles(QUIET_MARGIN);
+  endtask
+
   // ==========================================================================
   // Run: core_reset
   // ==========================================================================
@@ -1917,6 +2095,7 @@ module sre_tb;
     commands_pushed     = 0;
     commands_done       = 0;
     command_accepted_at = 0;
+    command_previous_at = 0;
     drain_count         = 0;
     drain_waiting       = 1'b0;
     status_waiting      = 1'b0;
@@ -1976,6 +2155,7 @@ module sre_tb;
       run_framing();
     end else if (test_name == "config") begin
       run_config();
+      run_event_mask();
     end else if (test_name == "core_reset") begin
       run_core_reset();
     end else if (test_name == "lane_reset") begin
