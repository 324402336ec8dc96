// ============================================================================
// drain_lockstep_tb.sv: drain against its release 2.1 module
// ============================================================================
// Both drains take the same inputs every cycle and are compared at every
// output in the same cycle, with no latency between them. The stream data,
// last and user are compared only while m_axis_tvalid is asserted, and
// drained_slot only while drained_valid is asserted, because the output
// buffer shows another entry than the output register of release 2.1 while
// nothing is offered. Beside the comparison, drained_valid of the new drain
// must follow exactly the handshakes of a last beat, one cycle later and
// with that beat's slot. The drain has no configuration register.
// Release 2.1 holds six words and claims with six credits, and takes a
// chunk group only in the cycle after the last claim of the one before. The
// design holds seven words, claims with seven credits and takes the next
// group in the cycle of the last claim, so that chunks leave back to back.
// The reference copy carries the same two changes (tests/lockstep/drain/
// r21.sed, applied by the generator), so the queue structure is what the
// bench compares; the pacing itself is checked by the top-level bench
// (run drain_rate).
`timescale 1ns / 1ps

module drain_lockstep_tb;

  localparam int BANKS  = 8;
  localparam int CYCLES = 60000;

  // --------------------------------------------------------------------------
  // Clock and core reset
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n;
  logic rst_async_n;

  always #0.5 clk = ~clk;

  sre_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (1'b0),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_n)
  );

  // --------------------------------------------------------------------------
  // Stimulus and both drains
  // --------------------------------------------------------------------------
  logic [3:0]             push_valid = '0;
  logic [3:0]             push_slot = '0;
  logic [3:0][7:0]        push_mask = '0;
  logic [3:0]             push_rebuilt = '0;
  logic [3:0]             push_erased = '0;
  logic                   claim_enable = 1'b0;
  logic                   claim;
  logic [BANKS-1:0][127:0] read_data = '0;
  logic                   m_axis_tready = 1'b0;

  logic                   new_request,       old_request;
  logic [2:0]             new_request_bank,  old_request_bank;
  logic                   new_request_slot,  old_request_slot;
  logic [2:0]             new_request_chunk, old_request_chunk;
  logic [1:0]             new_request_fragment, old_request_fragment;
  logic [1:0]             new_request_beat_high, old_request_beat_high;
  logic                   new_tvalid,        old_tvalid;
  logic [255:0]           new_tdata,         old_tdata;
  logic                   new_tlast,         old_tlast;
  logic [7:0]             new_tuser,         old_tuser;
  logic                   new_drained_valid, old_drained_valid;
  logic                   new_drained_slot,  old_drained_slot;

  // The read scheduler claims only a drain request
  assign claim = old_request & claim_enable;

  sre_drain #(
    .BANKS (BANKS)
  ) u_new (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_async_n       (rst_async_n),
    .scan_en           (1'b0),
    .push_valid        (push_valid),
    .push_slot         (push_slot),
    .push_mask         (push_mask),
    .push_rebuilt      (push_rebuilt),
    .push_erased       (push_erased),
    .request           (new_request),
    .request_bank      (new_request_bank),
    .request_slot      (new_request_slot),
    .request_chunk     (new_request_chunk),
    .request_fragment  (new_request_fragment),
    .request_beat_high (new_request_beat_high),
    .claim             (claim),
    .read_data         (read_data),
    .m_axis_tvalid     (new_tvalid),
    .m_axis_tdata      (new_tdata),
    .m_axis_tlast      (new_tlast),
    .m_axis_tuser      (new_tuser),
    .m_axis_tready     (m_axis_tready),
    .drained_valid     (new_drained_valid),
    .drained_slot      (new_drained_slot)
  );

  sre_drain_r21 #(
    .BANKS (BANKS)
  ) u_old (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_async_n       (rst_async_n),
    .scan_en           (1'b0),
    .push_valid        (push_valid),
    .push_slot         (push_slot),
    .push_mask         (push_mask),
    .push_rebuilt      (push_rebuilt),
    .push_erased       (push_erased),
    .request           (old_request),
    .request_bank      (old_request_bank),
    .request_slot      (old_request_slot),
    .request_chunk     (old_request_chunk),
    .request_fragment  (old_request_fragment),
    .request_beat_high (old_request_beat_high),
    .claim             (claim),
    .read_data         (read_data),
    .m_axis_tvalid     (old_tvalid),
    .m_axis_tdata      (old_tdata),
    .m_axis_tlast      (old_tlast),
    .m_axis_tuser      (old_tuser),
    .m_axis_tready     (m_axis_tready),
    .drained_valid     (old_drained_valid),
    .drained_slot      (old_drained_slot)
  );

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  // Each phase of 1,000 cycles sets how often pushes, claims and the port's
  // ready come. Phase 0 is the full-rate case (ready and claim always high),
  // and every fifth phase ends in a core reset in mid-traffic.
  int unsigned cycle = 0;
  int unsigned phase = 0;
  int unsigned push_percent;
  int unsigned claim_percent;
  int unsigned ready_percent;
  int unsigned ready_hold;

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  always_comb begin
    case (phase % 6)
      0:       begin push_percent = 2;  claim_percent = 100; ready_percent = 100; end
      1:       begin push_percent = 1;  claim_percent = 90;  ready_percent = 50;  end
      2:       begin push_percent = 20; claim_percent = 100; ready_percent = 5;   end
      3:       begin push_percent = 0;  claim_percent = 100; ready_percent = 100; end
      4:       begin push_percent = 3;  claim_percent = 75;  ready_percent = 70;  end
      default: begin push_percent = 1;  claim_percent = 100; ready_percent = 95;  end
    endcase
  end

  // Pushes never take more entries than the queue of sixteen has free,
  // counting the pushes that the queue takes at this edge
  function automatic int unsigned queue_room();
    return 16 - int'(u_old.group_count) - int'($countones(push_valid));
  endfunction

  always @(posedge clk) begin
    logic [3:0]  valid;
    int unsigned room;

    cycle <= cycle + 1;
    phase <= (cycle + 1) / 1000;

    valid = '0;
    room  = queue_room();
    if (chance(push_percent) || !rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (room > 0 && chance(phase % 3 == 2 ? 90 : 50)) begin
          valid[k] = 1'b1;
          room--;
        end
      end
    end
    push_valid   <= valid;
    push_slot    <= 4'($urandom);
    push_rebuilt <= 4'($urandom);
    push_erased  <= 4'($urandom);
    for (int k = 0; k < 4; k++) begin
      push_mask[k] <= 8'($urandom) | (8'd1 << ($urandom % 8));
    end

    claim_enable <= chance(claim_percent);
    for (int b = 0; b < BANKS; b++) begin
      read_data[b] <= {$urandom, $urandom, $urandom, $urandom};
    end

    // ready keeps its level for a few cycles at times, for long stalls
    if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
    end else begin
      m_axis_tready <= chance(ready_percent);
      ready_hold    <= chance(10) ? $urandom % 40 : 0;
    end
  end

  // Core reset in mid-traffic, asserted between clock edges as the pin may
  // be, and held for a few cycles
  initial begin
    ready_hold = 0;
    repeat (4) @(posedge clk);
    #0.3 core_rst_n = 1'b1;
    forever begin
      @(posedge clk);
      if (cycle % 5000 == 4321) begin
        #0.3 core_rst_n = 1'b0;
        repeat (1 + $urandom % 6) @(posedge clk);
        #0.3 core_rst_n = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Comparison
  // --------------------------------------------------------------------------
  int unsigned errors = 0;
  int unsigned beats = 0;
  int unsigned chunks = 0;
  int unsigned resets = 0;
  int unsigned full_rate_beats = 0;
  int unsigned full_store = 0;
  int unsigned deep_queue = 0;
  int unsigned empty_queue = 0;
  int unsigned four_pushes = 0;
  int unsigned first_cycle_pushes = 0;
  logic        expect_drained = 1'b0;
  logic        expect_slot = 1'b0;
  logic        rst_n_before = 1'b1;

  task automatic mismatch(string what);
    errors++;
    $error("cycle %0d: %s differs from release 2.1", cycle, what);
  endtask

  always @(negedge clk) begin
    if (new_request !== old_request) mismatch("request");
    if (old_request && {new_request_bank, new_request_slot, new_request_chunk, new_request_fragment,
                        new_request_beat_high} !== {old_request_bank, old_request_slot, old_request_chunk,
                        old_request_fragment, old_request_beat_high}) mismatch("request address");
    if (new_tvalid !== old_tvalid) mismatch("m_axis_tvalid");
    if (old_tvalid && new_tdata !== old_tdata) mismatch("m_axis_tdata");
    if (old_tvalid && new_tlast !== old_tlast) mismatch("m_axis_tlast");
    if (old_tvalid && new_tuser !== old_tuser) mismatch("m_axis_tuser");
    if (new_drained_valid !== old_drained_valid) mismatch("drained_valid");
    if (old_drained_valid && new_drained_slot !== old_drained_slot) mismatch("drained_slot");

    // drained only after the port took a last beat
    if (new_drained_valid !== expect_drained) begin
      errors++;
      $error("cycle %0d: drained_valid is %b, the port took %0s last beat a cycle before", cycle,
             new_drained_valid, expect_drained ? "a" : "no");
    end
    if (expect_drained && new_drained_slot !== expect_slot) begin
      errors++;
      $error("cycle %0d: drained_slot is %b, the last beat was of slot %b", cycle, new_drained_slot,
             expect_slot);
    end
  end

  // rule and coverage, taken at the clock edge
  always @(posedge clk) begin
    expect_drained <= rst_n && new_tvalid && m_axis_tready && new_tlast;
    expect_slot    <= new_tuser[6];
    rst_n_before   <= rst_n;
    if (rst_n && new_tvalid && m_axis_tready) begin
      beats++;
      if (new_tlast) chunks++;
      if (phase % 6 == 0) full_rate_beats++;
    end
    if (!rst_n && rst_n_before) resets++;
    if (rst_n && !rst_n_before && push_valid != '0) first_cycle_pushes++;
    if (u_old.store_count == 3'd5 && !m_axis_tready) full_store++;
    if (u_old.group_count >= 5'd13) deep_queue++;
    if (rst_n && u_old.group_count == 5'd0 && !u_old.chunk_valid) empty_queue++;
    if (push_valid == 4'b1111) four_pushes++;
  end

  // --------------------------------------------------------------------------
  // End and watchdog
  // --------------------------------------------------------------------------
  initial begin
    wait (cycle == CYCLES);
    $display("beats %0d, chunks %0d, core resets %0d, full-rate beats %0d, full store %0d, deep queue %0d, empty queue %0d, four pushes %0d, pushes in the first cycle after a reset %0d",
             beats, chunks, resets, full_rate_beats, full_store, deep_queue, empty_queue, four_pushes, first_cycle_pushes);
    if (chunks < 100 || resets < 5 || full_store < 100 || deep_queue < 10 || empty_queue < 10 || four_pushes < 10 ||
        first_cycle_pushes < 3) begin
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
