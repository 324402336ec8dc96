// ============================================================================
// command_lockstep_tb.sv: command port against its release 2.1 module
// ============================================================================
// Both modules take the same pins every cycle and are compared at every
// output in the same cycle. The decoded fields and command_base are
// compared only while command_valid is asserted, because the new capture
// flops load in every cycle while release 2.1 held the last command.
`timescale 1ns / 1ps

module command_lockstep_tb;

  localparam int CYCLES = 40000;

  // --------------------------------------------------------------------------
  // Clock and core reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n;
  logic rst_async_n;

  always #0.5 clk = ~clk;

  sre_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_n)
  );

  // --------------------------------------------------------------------------
  // Stimulus and both modules
  // --------------------------------------------------------------------------
  logic        cmd_valid = 1'b0;
  logic [63:0] cmd_data = '0;

  logic        new_cmd_ready,       old_cmd_ready;
  logic        new_command_valid,   old_command_valid;
  logic        new_command_open,    old_command_open;
  logic        new_command_close,   old_command_close;
  logic        new_command_invalid, old_command_invalid;
  logic [1:0]  new_command_code,    old_command_code;
  logic        new_command_slot,    old_command_slot;
  logic [31:0] new_command_base,    old_command_base;
  logic [31:0] new_fill_timeout,    old_fill_timeout;
  logic [31:0] new_scramble_seed,   old_scramble_seed;
  logic [8:0]  new_event_mask,      old_event_mask;

  sre_command u_new (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .scan_en         (1'b0),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (new_cmd_ready),
    .command_valid   (new_command_valid),
    .command_open    (new_command_open),
    .command_close   (new_command_close),
    .command_invalid (new_command_invalid),
    .command_code    (new_command_code),
    .command_slot    (new_command_slot),
    .command_base    (new_command_base),
    .fill_timeout    (new_fill_timeout),
    .scramble_seed   (new_scramble_seed),
    .event_mask      (new_event_mask)
  );

  sre_command_r21 u_old (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .scan_en         (1'b0),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (old_cmd_ready),
    .command_valid   (old_command_valid),
    .command_open    (old_command_open),
    .command_close   (old_command_close),
    .command_invalid (old_command_invalid),
    .command_code    (old_command_code),
    .command_slot    (old_command_slot),
    .command_base    (old_command_base),
    .fill_timeout    (old_fill_timeout),
    .scramble_seed   (old_scramble_seed),
    .event_mask      (old_event_mask)
  );

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  // Mostly CONFIG_WRITE of the three registers, with open, close, unknown
  // opcodes and unknown registers mixed in
  function automatic logic [63:0] random_command();
    logic [3:0]  opcode;
    logic [7:0]  register_number;
    logic [63:0] word;
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 50) begin
      opcode = 4'd3;
    end else if (pick < 65) begin
      opcode = 4'd1;
    end else if (pick < 80) begin
      opcode = 4'd2;
    end else begin
      opcode = 4'($urandom);
    end
    pick = $urandom_range(0, 9);
    register_number = (pick < 8) ? 8'(pick % 3) : 8'($urandom);
    word = {$urandom, $urandom};
    word[63:60] = opcode;
    word[47:40] = register_number;
    return word;
  endfunction

  int cycle = 0;
  int errors = 0;

  // Each phase holds one traffic pattern. Phase 3 keeps cmd_valid high with
  // a new word every cycle, which also offers a command in every cycle of a
  // reset and in the first cycle after it.
  int phase = 0;

  always @(posedge clk) begin
    int rate;
    cycle <= cycle + 1;
    if (cycle % 2000 == 0) begin
      phase <= $urandom_range(0, 3);
    end
    rate = (phase == 0) ? 20 : (phase == 1) ? 60 : 100;
    // a beat waits while cmd_ready is low, unless it is withdrawn
    if (cmd_valid && !old_cmd_ready && phase != 2) begin
      cmd_valid <= 1'b1;
    end else begin
      cmd_valid <= $urandom_range(0, 99) < rate;
      cmd_data  <= random_command();
    end
    if (phase == 2 && $urandom_range(0, 3) == 0) begin
      cmd_data <= {$urandom, $urandom};
    end
  end

  // Core resets at random times, asynchronous to the clock, and some in
  // test mode, where both resets follow the pin at once
  initial begin
    #3.3 core_rst_n = 1'b1;
    forever begin
      #($urandom_range(200, 3000) + 0.3);
      test_mode  = $urandom_range(0, 3) == 0;
      core_rst_n = 1'b0;
      #($urandom_range(1, 8) + 0.2);
      core_rst_n = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  task automatic check(input string name, input logic [63:0] new_value, input logic [63:0] old_value);
    if (new_value !== old_value) begin
      errors++;
      if (errors <= 10) begin
        $error("cycle %0d: %s is %h, release 2.1 gives %h", cycle, name, new_value, old_value);
      end
    end
  endtask

  int accepted = 0;
  int timeout_writes = 0;
  int back_to_back_writes = 0;
  int first_cycle_commands = 0;
  int resets = 0;
  int test_mode_resets = 0;
  logic write_before = 1'b0;
  logic rst_n_before = 1'b0;
  logic ready_before = 1'b0;

  // Power-up values differ until the first reset has loaded the
  // configuration registers, since the new capture flops load from the pins
  // while release 2.1 waits for a command
  int   reset_edges = 0;
  logic reset_seen = 1'b0;

  always @(negedge clk) begin
    logic timeout_write;
    if (rst_n === 1'b0) begin
      reset_edges++;
    end
    if (reset_edges == 2) begin
      reset_seen = 1'b1;
    end
    if (reset_seen) begin
      check("cmd_ready", 64'(new_cmd_ready), 64'(old_cmd_ready));
      check("command_valid", 64'(new_command_valid), 64'(old_command_valid));
      check("fill_timeout", 64'(new_fill_timeout), 64'(old_fill_timeout));
      check("scramble_seed", 64'(new_scramble_seed), 64'(old_scramble_seed));
      check("event_mask", 64'(new_event_mask), 64'(old_event_mask));
      if (old_command_valid === 1'b1) begin
        check("command_open", 64'(new_command_open), 64'(old_command_open));
        check("command_close", 64'(new_command_close), 64'(old_command_close));
        check("command_invalid", 64'(new_command_invalid), 64'(old_command_invalid));
        check("command_code", 64'(new_command_code), 64'(old_command_code));
        check("command_slot", 64'(new_command_slot), 64'(old_command_slot));
        check("command_base", 64'(new_command_base), 64'(old_command_base));
      end

      // coverage of the cases that the capture moved
      timeout_write = old_command_valid === 1'b1 && old_command_open === 1'b0 && old_command_close === 1'b0
                    && old_command_invalid === 1'b0 && u_old.register_number == 8'h00;
      if (old_command_valid === 1'b1) accepted++;
      if (timeout_write) timeout_writes++;
      if (timeout_write && write_before) back_to_back_writes++;
      if (cmd_valid && old_cmd_ready && !ready_before) first_cycle_commands++;
      if (!rst_n && rst_n_before) resets++;
      if (!rst_n && rst_n_before && test_mode) test_mode_resets++;
      write_before = timeout_write;
      rst_n_before = rst_n;
      ready_before = old_cmd_ready;
    end
  end

  // --------------------------------------------------------------------------
  // End and watchdog
  // --------------------------------------------------------------------------
  initial begin
    wait (cycle == CYCLES);
    $display("commands %0d, fill timeout writes %0d, back to back %0d, commands in the first ready cycle %0d, core resets %0d, in test mode %0d",
             accepted, timeout_writes, back_to_back_writes, first_cycle_commands, resets, test_mode_resets);
    if (timeout_writes < 1000 || back_to_back_writes < 100 || first_cycle_commands < 5 || resets < 10 ||
        test_mode_resets < 2) begin
      errors++;
      $error("stimulus did not reach every case");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(2 * CYCLES);
    $error("watchdog: the bench did not end");
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
