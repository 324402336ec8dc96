diff --git a/rtl/sre_command.sv b/rtl/sre_command.sv
index 5239091..994b0f1 100644
--- a/rtl/sre_command.sv
+++ b/rtl/sre_command.sv
@@ -24,7 +24,8 @@ module sre_command (
 
   // configuration registers
   output logic [31:0] fill_timeout,
-  output logic [31:0] scramble_seed
+  output logic [31:0] scramble_seed,
+  output logic [6:0]  event_mask
 );
 
   localparam logic [3:0] OPCODE_OPEN   = 4'd1;
@@ -33,6 +34,7 @@ module sre_command (
 
   localparam logic [7:0] REGISTER_FILL_TIMEOUT  = 8'h00;
   localparam logic [7:0] REGISTER_SCRAMBLE_SEED = 8'h01;
+  localparam logic [7:0] REGISTER_EVENT_MASK    = 8'h02;
 
   logic [3:0]  opcode;
   logic [7:0]  register_number;
@@ -41,6 +43,11 @@ module sre_command (
   logic        accept_ready;
   logic        config_write;
   logic        known_register;
+  logic        mask_hdr_slot;
+  logic        mask_hdr_tag;
+  logic        mask_late;
+  logic        mask_discard;
+  logic        mask_cmd_reject;
 
   // cmd_ready is cleared at once by the reset and rises one cycle after the
   // synchronous reset ends. It is kept twice, so that the port flop drives
@@ -77,7 +84,8 @@ module sre_command (
   assign command_open    = opcode == OPCODE_OPEN;
   assign command_close   = opcode == OPCODE_CLOSE;
   assign config_write    = opcode == OPCODE_CONFIG;
-  assign known_register  = (register_number == REGISTER_FILL_TIMEOUT) | (register_number == REGISTER_SCRAMBLE_SEED);
+  assign known_register  = (register_number == REGISTER_FILL_TIMEOUT) | (register_number == REGISTER_SCRAMBLE_SEED)
+                         | (register_number == REGISTER_EVENT_MASK);
   assign command_invalid = ~(command_open | command_close | config_write) | (config_write & ~known_register);
   assign command_code    = opcode[1:0];
   assign command_slot    = slot & (command_open | command_close);
@@ -98,4 +106,25 @@ module sre_command (
     end
   end
 
+  // event mask, one flop per maskable code
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mask_hdr_slot   <= 1'b0;
+      mask_hdr_tag    <= 1'b0;
+      mask_late       <= 1'b0;
+      mask_discard    <= 1'b0;
+      mask_cmd_reject <= 1'b0;
+    end else if (command_valid && config_write && register_number == REGISTER_EVENT_MASK) begin
+      mask_hdr_slot   <= value[1];
+      mask_hdr_tag    <= value[2];
+      mask_late       <= value[4];
+      mask_discard    <= value[5];
+      mask_cmd_reject <= value[6];
+    end
+  end
+
+  // Bits 0 and 3 stay low: FRAMING can never be masked, since the stopped
+  // lane would then go unreported until its lane reset
+  assign event_mask = {mask_cmd_reject, mask_discard, mask_late, 1'b0, mask_hdr_tag, mask_hdr_slot, 1'b0};
+
 endmodule
diff --git a/rtl/sre_scoreboard.sv b/rtl/sre_scoreboard.sv
index 1f421b0..a64e7d5 100644
--- a/rtl/sre_scoreboard.sv
+++ b/rtl/sre_scoreboard.sv
@@ -25,6 +25,10 @@ module sre_scoreboard (
   input  logic                 command_slot,
   input  logic [31:0]          command_base,
   input  logic [31:0]          fill_timeout,
+  // bits 0 and 3 are never set: FRAMING has no mask
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [6:0]           event_mask,
+  /* verilator lint_on UNUSEDSIGNAL */
 
   // slot state for the allocator and the partitions
   output logic [1:0]           slot_filling,
@@ -73,6 +77,9 @@ module sre_scoreboard (
   localparam logic [1:0] KIND_COMPLETION = 2'd1;
   localparam logic [1:0] KIND_EVENT      = 2'd2;
 
+  localparam logic [3:0] EVENT_HDR_SLOT   = 4'd1;
+  localparam logic [3:0] EVENT_HDR_TAG    = 4'd2;
+  localparam logic [3:0] EVENT_LATE       = 4'd4;
   localparam logic [3:0] EVENT_DISCARD    = 4'd5;
   localparam logic [3:0] EVENT_CMD_REJECT = 4'd6;
 
@@ -381,19 +388,34 @@ module sre_scoreboard (
   // Events
   // ==========================================================================
   logic command_reject;
+  logic record_masked;
 
   assign command_reject = command_valid
                         & (command_invalid
                         | (command_open & ~(|open_done))
                         | (command_close & ~(|close_by_command)));
 
+  // A masked event is neither queued nor counted as lost
+  always_comb begin
+    if (record_discard) begin
+      record_masked = event_mask[EVENT_DISCARD[2:0]];
+    end else begin
+      case (record_code)
+        EVENT_HDR_SLOT: record_masked = event_mask[EVENT_HDR_SLOT[2:0]];
+        EVENT_HDR_TAG:  record_masked = event_mask[EVENT_HDR_TAG[2:0]];
+        EVENT_LATE:     record_masked = event_mask[EVENT_LATE[2:0]];
+        default:        record_masked = 1'b0;
+      endcase
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       record_event_valid  <= 1'b0;
       command_event_valid <= 1'b0;
     end else begin
-      record_event_valid  <= record_event | record_discard;
-      command_event_valid <= command_reject;
+      record_event_valid  <= (record_event | record_discard) & ~record_masked;
+      command_event_valid <= command_reject & ~event_mask[EVENT_CMD_REJECT[2:0]];
     end
   end
 
diff --git a/rtl/sre_top.sv b/rtl/sre_top.sv
index 6a2ff8b..27772d5 100644
--- a/rtl/sre_top.sv
+++ b/rtl/sre_top.sv
@@ -237,6 +237,7 @@ module sre_top #(
   logic [31:0]             command_base;
   logic [31:0]             fill_timeout;
   logic [31:0]             scramble_seed;
+  logic [6:0]              event_mask;
 
   logic [3:0]              push_valid;
   logic [3:0]              push_slot;
@@ -770,6 +771,7 @@ module sre_top #(
     .command_slot         (command_slot),
     .command_base         (command_base),
     .fill_timeout         (fill_timeout),
+    .event_mask           (event_mask),
     .slot_filling         (slot_filling),
     .slot_rebuilding      (slot_rebuilding),
     .slot_gen             (slot_gen),
@@ -812,7 +814,8 @@ module sre_top #(
     .command_slot    (command_slot),
     .command_base    (command_base),
     .fill_timeout    (fill_timeout),
-    .scramble_seed   (scramble_seed)
+    .scramble_seed   (scramble_seed),
+    .event_mask      (event_mask)
   );
 
   sre_status_queue u_status_queue (
