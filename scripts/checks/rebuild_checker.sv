// ============================================================================
// rebuild_checker.sv: rebuild time and start order of the sequencer
// ============================================================================
module rebuild_checker #(
  parameter int BANKS = 8,
  parameter int LIMIT = 1000
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [1:0]            slot_rebuilding,
  input logic                  start_accept,
  input logic                  start_slot,
  input logic [2:0]            start_chunk,
  input logic                  claim,
  input logic [BANKS-1:0][4:0] bank_grant,
  input logic [BANKS-1:0]      bank_write
);

  localparam int BEATS          = 128;
  localparam int REBUILD_SOURCE = 4;

  longint cycle = 0;
  int     violations = 0;

  // figures
  int     checked = 0;
  int     queued_count = 0;
  int     ties = 0;
  longint time_max = 0;
  longint time_min = 0;
  longint queued_start_max = 0;
  longint idle_start_max = 0;

  function automatic void report(string rule, string text);
    violations++;
    $display("REBUILD FAIL: %s: %s", rule, text);
  endfunction

  // The simulator's error marks the run as failed. The final block reports
  // without it, to keep the bench's verdict the last line of the bench.
  function automatic void violation(string rule, string text);
    report(rule, text);
    $error("rebuild check: %s", rule);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Writes of rebuilt beats
  // ==========================================================================
  // The registered grant (E2) of the rebuild queue and its write decision,
  // then the bank input register (E3), whose write the SRAM takes at E4.
  logic [BANKS-1:0] rebuild_bank;
  logic             beat_granted;
  logic             beat_counted;
  logic             beat_written;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign rebuild_bank[b] = bank_grant[b][REBUILD_SOURCE];
  end

  assign beat_granted = |rebuild_bank;
  assign beat_counted = |(rebuild_bank & bank_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_written <= 1'b0;
    end else begin
      beat_written <= beat_counted;
    end
  end

  // ==========================================================================
  // Slots and the running rebuild
  // ==========================================================================
  logic [1:0] rebuilding_last;
  logic [1:0] entered;
  logic [1:0] started;
  logic [1:0] waiting;
  logic [1:0] queued;
  longint     entered_at [2];

  logic       running;
  logic       running_slot;
  logic [2:0] running_chunk;
  logic       running_queued;
  logic       read_seen;
  logic       overdue;
  int         writes;
  longint     start_at;
  longint     read_at;
  longint     last_write_at;
  logic       last_write;
  longint     elapsed;

  assign entered    = slot_rebuilding & ~rebuilding_last;
  assign waiting    = slot_rebuilding & ~started;
  assign last_write = running & beat_written & (writes == BEATS - 1);
  assign elapsed    = cycle - (read_seen ? read_at : start_at);

  always @(posedge clk) begin
    if (!rst_n) begin
      if (running) begin
        $display("REBUILD note: rebuild of slot %0d cut by a core reset at cycle %0d", running_slot, cycle);
      end
      rebuilding_last <= '0;
      started         <= '0;
      queued          <= '0;
      running         <= 1'b0;
      read_seen       <= 1'b0;
      overdue         <= 1'b0;
      writes          <= 0;
    end else begin
      rebuilding_last <= slot_rebuilding;
      started         <= started & slot_rebuilding;
      queued          <= (queued & slot_rebuilding) | (last_write ? waiting : 2'b00);

      for (int s = 0; s < 2; s++) begin
        if (entered[s]) begin
          entered_at[s] <= cycle;
        end
      end

      // first survivor read
      if (running && claim && !read_seen) begin
        read_seen <= 1'b1;
        read_at   <= cycle;
      end

      if (beat_granted && !beat_counted) begin
        violation("suppressed write", $sformatf("a rebuilt beat of slot %0d was granted without its write at cycle %0d",
                                                running_slot, cycle));
      end

      if (running && !overdue && elapsed > LIMIT) begin
        overdue <= 1'b1;
        violation("rebuild time", $sformatf("rebuild of slot %0d chunk %0d has no last write %0d cycles after its %s (cycle %0d)",
                                            running_slot, running_chunk, LIMIT,
                                            read_seen ? "first survivor read" : "start", read_seen ? read_at : start_at));
      end

      if (running && beat_written) begin
        writes <= writes + 1;
      end

      // last rebuilt beat written
      if (last_write) begin
        running       <= 1'b0;
        last_write_at <= cycle;
        checked++;
        if (checked == 1 || cycle - read_at < time_min) begin
          time_min = cycle - read_at;
        end
        if (cycle - read_at > time_max) begin
          time_max = cycle - read_at;
        end
        $display("REBUILD slot %0d chunk %0d: %s start at cycle %0d, first survivor read %0d, last write %0d, %0d cycles",
                 running_slot, running_chunk, running_queued ? "queued" : "idle", start_at, read_at, cycle,
                 cycle - read_at);
        if (!overdue && read_seen && cycle - read_at > LIMIT) begin
          violation("rebuild time", $sformatf("rebuild of slot %0d chunk %0d took %0d cycles, over %0d",
                                              running_slot, running_chunk, cycle - read_at, LIMIT));
        end
      end

      // start
      if (start_accept) begin
        if (running) begin
          violation("one at a time", $sformatf("slot %0d started at cycle %0d while slot %0d runs",
                                               start_slot, cycle, running_slot));
        end
        if (!waiting[start_slot]) begin
          violation("stray start", $sformatf("slot %0d started at cycle %0d without a rebuild to start", start_slot, cycle));
        end
        started[start_slot] <= 1'b1;
        running             <= 1'b1;
        running_slot        <= start_slot;
        running_chunk       <= start_chunk;
        running_queued      <= queued[start_slot];
        read_seen           <= 1'b0;
        overdue             <= 1'b0;
        writes              <= 0;
        start_at            <= cycle;
        if (queued[start_slot]) begin
          queued_count++;
          if (cycle - last_write_at > queued_start_max) begin
            queued_start_max = cycle - last_write_at;
          end
        end else if (!entered[start_slot] && cycle - entered_at[start_slot] > idle_start_max) begin
          idle_start_max = cycle - entered_at[start_slot];
        end
      end

      if (&entered) begin
        ties++;
      end
    end
  end

  // ==========================================================================
  // Start rules
  // ==========================================================================
  // An idle sequencer starts a slot in its first rebuilding cycle. Of two
  // slots entering together, slot 0 goes first and slot 1 queues.
  for (genvar s = 0; s < 2; s++) begin : g_start
    idle_start: assert property (@(posedge clk) disable iff (!rst_n)
      entered[s] && !running && !(s == 1 && waiting[0]) |-> start_accept && start_slot == 1'(s))
      else violation("idle start", $sformatf("slot %0d entered rebuilding at cycle %0d with the sequencer idle and did not start",
                                             s, cycle - 1));

    queued_start: assert property (@(posedge clk) disable iff (!rst_n)
      last_write && waiting[s] |-> ##[1:2] start_accept && start_slot == 1'(s))
      else violation("queued start", $sformatf("slot %0d waited and did not start within 2 cycles of the last write (cycle %0d)",
                                               s, last_write_at));
  end

  tie_order: assert property (@(posedge clk) disable iff (!rst_n)
    &entered && !running |-> start_accept && start_slot == 1'b0)
    else violation("tie", $sformatf("both slots entered rebuilding at cycle %0d and slot 0 did not start first", cycle - 1));

  // ==========================================================================
  // Figures
  // ==========================================================================
  final begin
    if (running) begin
      report("unfinished", $sformatf("rebuild of slot %0d chunk %0d started at cycle %0d has %0d of %0d writes at the end",
                                     running_slot, running_chunk, start_at, writes, BEATS));
    end
    for (int s = 0; s < 2; s++) begin
      if (waiting[s]) begin
        report("unfinished", $sformatf("slot %0d is rebuilding since cycle %0d and never started", s, entered_at[s]));
      end
    end
    $display("REBUILD FIGURE rebuilds_checked %0d", checked);
    $display("REBUILD FIGURE rebuilds_queued %0d", queued_count);
    $display("REBUILD FIGURE rebuild_ties %0d", ties);
    if (checked > 0) begin
      $display("REBUILD FIGURE rebuild_time_max %0d", time_max);
      $display("REBUILD FIGURE rebuild_time_min %0d", time_min);
    end
    if (checked > queued_count) begin
      $display("REBUILD FIGURE idle_start_delay_max %0d", idle_start_max);
    end
    if (queued_count > 0) begin
      $display("REBUILD FIGURE queued_start_delay_max %0d", queued_start_max);
    end
    if (violations == 0) begin
      $display("REBUILD CHECK PASS");
    end else begin
      $display("REBUILD CHECK FAIL: %0d violations", violations);
    end
  end

endmodule

bind sre_top rebuild_checker #(
  .BANKS (BANKS)
) u_rebuild_checker (
  .clk             (clk),
  .rst_n           (rst_n),
  .slot_rebuilding (slot_rebuilding),
  .start_accept    (rebuild_start_accept),
  .start_slot      (rebuild_start_slot),
  .start_chunk     (rebuild_start_chunk),
  .claim           (rebuild_claim),
  .bank_grant      (bank_grant),
  .bank_write      (bank_write)
);
