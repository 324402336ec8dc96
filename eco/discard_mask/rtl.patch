diff -ru a/rtl/sre_command.sv b/rtl/sre_command.sv
--- a/rtl/sre_command.sv
+++ b/rtl/sre_command.sv
@@ -26,7 +26,7 @@
   // configuration registers
   output logic [31:0] fill_timeout,
   output logic [31:0] scramble_seed,
-  output logic [6:0]  event_mask
+  output logic [8:0]  event_mask
 );
 
   localparam logic [3:0] OPCODE_OPEN   = 4'd1;
@@ -49,6 +49,7 @@
   logic        mask_late;
   logic        mask_discard;
   logic        mask_cmd_reject;
+  logic        mask_discard_good;
 
   // cmd_ready is cleared at once by the reset and rises one cycle after the
   // synchronous reset ends. It is kept twice, so that the port flop drives
@@ -131,17 +132,20 @@
       mask_late       <= 1'b0;
       mask_discard    <= 1'b0;
       mask_cmd_reject <= 1'b0;
+      mask_discard_good <= 1'b0;
     end else if (command_valid && config_write && register_number == REGISTER_EVENT_MASK) begin
       mask_hdr_slot   <= value[1];
       mask_hdr_tag    <= value[2];
       mask_late       <= value[4];
       mask_discard    <= value[5];
       mask_cmd_reject <= value[6];
+      mask_discard_good <= value[8];
     end
   end
 
   // Bits 0 and 3 stay low: FRAMING can never be masked, since the stopped
-  // lane would then go unreported until its lane reset
-  assign event_mask = {mask_cmd_reject, mask_discard, mask_late, 1'b0, mask_hdr_tag, mask_hdr_slot, 1'b0};
+  // lane would then go unreported until its lane reset. Bit 8 masks the
+  // DISCARD events of reason 2 (fragment already good).
+  assign event_mask = {mask_discard_good, 1'b0, mask_cmd_reject, mask_discard, mask_late, 1'b0, mask_hdr_tag, mask_hdr_slot, 1'b0};
 
 endmodule
diff -ru a/rtl/sre_scoreboard.sv b/rtl/sre_scoreboard.sv
--- a/rtl/sre_scoreboard.sv
+++ b/rtl/sre_scoreboard.sv
@@ -26,9 +26,9 @@
   input  logic                 command_slot,
   input  logic [31:0]          command_base,
   input  logic [31:0]          fill_timeout,
-  // bits 0 and 3 are never set: FRAMING has no mask
+  // bits 0, 3 and 7 are never set: FRAMING has no mask
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [6:0]           event_mask,
+  input  logic [8:0]           event_mask,
   /* verilator lint_on UNUSEDSIGNAL */
 
   // slot state for the allocator and the partitions
@@ -414,7 +414,8 @@
   // A masked event is neither queued nor counted as lost
   always_comb begin
     if (record_discard) begin
-      record_masked = event_mask[EVENT_DISCARD[2:0]];
+      record_masked = event_mask[EVENT_DISCARD[2:0]]
+                    | (event_mask[8] & record_filling & record_gen_ok);
     end else begin
       case (record_code)
         EVENT_HDR_SLOT: record_masked = event_mask[EVENT_HDR_SLOT[2:0]];
diff -ru a/rtl/sre_top.sv b/rtl/sre_top.sv
--- a/rtl/sre_top.sv
+++ b/rtl/sre_top.sv
@@ -237,7 +237,7 @@
   logic [31:0]             command_base;
   logic [31:0]             fill_timeout;
   logic [31:0]             scramble_seed;
-  logic [6:0]              event_mask;
+  logic [8:0]              event_mask;
 
   logic [3:0]              push_valid;
   logic [3:0]              push_slot;
