// ============================================================================
// sre_tb.sv: self-checking top-level testbench of sre_top
// ============================================================================
`timescale 1ns/1ps

module sre_tb;
  import sre_model_pkg::*;
  import sre_tb_pkg::*;

  localparam int OPEN_MARGIN  = 40;
  localparam int QUIET_MARGIN = 300;
  localparam int MEET_FIRST   = 14;
  localparam int MEET_STEPS   = 20;
  localparam int ERROR_LIMIT  = 20;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================
  real          core_period_ns;
  logic         core_clk;
  bit           core_clock_run;
  logic         core_rst_n;
  logic         scan_clk;
  logic         lane_clk [LANES];
  logic         lane_rst_n [LANES];
  bit           lane_clock_run [LANES];
  real          core_edge_time;
  real          lane_edge_time [LANES];

  logic [63:0]  lane_data [LANES];
  logic         lane_valid [LANES];
  logic         lane_first [LANES];
  logic         lane_last [LANES];
  logic         lane_credit [LANES];
  logic         lane_valid_pin [LANES];
  int           lane_epoch [LANES];
  int           lane_word_epoch [LANES];

  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic         cmd_ready;
  logic         sts_valid;
  logic [31:0]  sts_data;
  logic         sts_ready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [7:0]   m_axis_tuser;
  logic         m_axis_tready;
  logic         test_mode;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  // In the test-mode run every register runs on scan_clk, so the bench
  // drives and samples every port on it too.
  bit           test_run;
  logic         host_clk;
  logic         lane_drive_clk [LANES];

  assign host_clk = test_run ? scan_clk : core_clk;
  for (genvar n = 0; n < LANES; n++) begin : g_lane_drive_clock
    assign lane_drive_clk[n] = test_run ? scan_clk : lane_clk[n];
  end

  // A word driven before a lane reset leaves the pins at the reset, as the
  // engine is reset with the lane.
  for (genvar n = 0; n < LANES; n++) begin : g_lane_pins
    assign lane_valid_pin[n] = lane_valid[n] && (lane_word_epoch[n] == lane_epoch[n]);
  end

  sre_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane0_clk      (lane_clk[0]),
    .lane0_rst_n    (lane_rst_n[0]),
    .lane0_data     (lane_data[0]),
    .lane0_valid    (lane_valid_pin[0]),
    .lane0_first    (lane_first[0]),
    .lane0_last     (lane_last[0]),
    .lane0_credit   (lane_credit[0]),
    .lane1_clk      (lane_clk[1]),
    .lane1_rst_n    (lane_rst_n[1]),
    .lane1_data     (lane_data[1]),
    .lane1_valid    (lane_valid_pin[1]),
    .lane1_first    (lane_first[1]),
    .lane1_last     (lane_last[1]),
    .lane1_credit   (lane_credit[1]),
    .lane2_clk      (lane_clk[2]),
    .lane2_rst_n    (lane_rst_n[2]),
    .lane2_data     (lane_data[2]),
    .lane2_valid    (lane_valid_pin[2]),
    .lane2_first    (lane_first[2]),
    .lane2_last     (lane_last[2]),
    .lane2_credit   (lane_credit[2]),
    .lane3_clk      (lane_clk[3]),
    .lane3_rst_n    (lane_rst_n[3]),
    .lane3_data     (lane_data[3]),
    .lane3_valid    (lane_valid_pin[3]),
    .lane3_first    (lane_first[3]),
    .lane3_last     (lane_last[3]),
    .lane3_credit   (lane_credit[3]),
    .lane4_clk      (lane_clk[4]),
    .lane4_rst_n    (lane_rst_n[4]),
    .lane4_data     (lane_data[4]),
    .lane4_valid    (lane_valid_pin[4]),
    .lane4_first    (lane_first[4]),
    .lane4_last     (lane_last[4]),
    .lane4_credit   (lane_credit[4]),
    .lane5_clk      (lane_clk[5]),
    .lane5_rst_n    (lane_rst_n[5]),
    .lane5_data     (lane_data[5]),
    .lane5_valid    (lane_valid_pin[5]),
    .lane5_first    (lane_first[5]),
    .lane5_last     (lane_last[5]),
    .lane5_credit   (lane_credit[5]),
    .lane6_clk      (lane_clk[6]),
    .lane6_rst_n    (lane_rst_n[6]),
    .lane6_data     (lane_data[6]),
    .lane6_valid    (lane_valid_pin[6]),
    .lane6_first    (lane_first[6]),
    .lane6_last     (lane_last[6]),
    .lane6_credit   (lane_credit[6]),
    .lane7_clk      (lane_clk[7]),
    .lane7_rst_n    (lane_rst_n[7]),
    .lane7_data     (lane_data[7]),
    .lane7_valid    (lane_valid_pin[7]),
    .lane7_first    (lane_first[7]),
    .lane7_last     (lane_last[7]),
    .lane7_credit   (lane_credit[7]),
    .lane8_clk      (lane_clk[8]),
    .lane8_rst_n    (lane_rst_n[8]),
    .lane8_data     (lane_data[8]),
    .lane8_valid    (lane_valid_pin[8]),
    .lane8_first    (lane_first[8]),
    .lane8_last     (lane_last[8]),
    .lane8_credit   (lane_credit[8]),
    .lane9_clk      (lane_clk[9]),
    .lane9_rst_n    (lane_rst_n[9]),
    .lane9_data     (lane_data[9]),
    .lane9_valid    (lane_valid_pin[9]),
    .lane9_first    (lane_first[9]),
    .lane9_last     (lane_last[9]),
    .lane9_credit   (lane_credit[9]),
    .lane10_clk     (lane_clk[10]),
    .lane10_rst_n   (lane_rst_n[10]),
    .lane10_data    (lane_data[10]),
    .lane10_valid   (lane_valid_pin[10]),
    .lane10_first   (lane_first[10]),
    .lane10_last    (lane_last[10]),
    .lane10_credit  (lane_credit[10]),
    .lane11_clk     (lane_clk[11]),
    .lane11_rst_n   (lane_rst_n[11]),
    .lane11_data    (lane_data[11]),
    .lane11_valid   (lane_valid_pin[11]),
    .lane11_first   (lane_first[11]),
    .lane11_last    (lane_last[11]),
    .lane11_credit  (lane_credit[11]),
    .lane12_clk     (lane_clk[12]),
    .lane12_rst_n   (lane_rst_n[12]),
    .lane12_data    (lane_data[12]),
    .lane12_valid   (lane_valid_pin[12]),
    .lane12_first   (lane_first[12]),
    .lane12_last    (lane_last[12]),
    .lane12_credit  (lane_credit[12]),
    .lane13_clk     (lane_clk[13]),
    .lane13_rst_n   (lane_rst_n[13]),
    .lane13_data    (lane_data[13]),
    .lane13_valid   (lane_valid_pin[13]),
    .lane13_first   (lane_first[13]),
    .lane13_last    (lane_last[13]),
    .lane13_credit  (lane_credit[13]),
    .lane14_clk     (lane_clk[14]),
    .lane14_rst_n   (lane_rst_n[14]),
    .lane14_data    (lane_data[14]),
    .lane14_valid   (lane_valid_pin[14]),
    .lane14_first   (lane_first[14]),
    .lane14_last    (lane_last[14]),
    .lane14_credit  (lane_credit[14]),
    .lane15_clk     (lane_clk[15]),
    .lane15_rst_n   (lane_rst_n[15]),
    .lane15_data    (lane_data[15]),
    .lane15_valid   (lane_valid_pin[15]),
    .lane15_first   (lane_first[15]),
    .lane15_last    (lane_last[15]),
    .lane15_credit  (lane_credit[15]),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .sts_valid       (sts_valid),
    .sts_data        (sts_data),
    .sts_ready       (sts_ready),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // core clock, period from +period_ns; a stopped clock rests low
  initial begin
    int period_ps;
    int high_ps;
    core_period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = int'(core_period_ns * 1000.0);
    high_ps   = period_ps / 2;
    core_clk  = 1'b0;
    #0.5;
    forever begin
      if (!core_clock_run) begin
        wait (core_clock_run);
      end
      core_clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5.0;
      scan_clk = !scan_clk;
    end
  end

  // lane clocks, each with its own phase; a stopped clock rests low
  for (genvar n = 0; n < LANES; n++) begin : g_lane_clock
    initial begin
      lane_clk[n] = 1'b0;
      #(1.0 + 0.293 * n);
      forever begin
        while (!lane_clock_run[n]) begin
          #1.0;
        end
        lane_clk[n] = 1'b1;
        #2.5;
        lane_clk[n] = 1'b0;
        #2.5;
      end
    end
  end

  // ==========================================================================
  // Model, engines and bookkeeping
  // ==========================================================================
  sre_model       model;
  sre_lane_engine engine [LANES];

  longint         cycle;
  int             errors;
  string          test_name;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0t ps, core cycle %0d: %s", $time, cycle, text);
  endfunction

  // The simulator exits non-zero only on $error, so a failing run raises
  // one after its verdict line.
  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  task automatic abort(string text);
    fail(text);
    finish_bench();
  endtask

  // ==========================================================================
  // Lane drivers
  // ==========================================================================
  for (genvar n = 0; n < LANES; n++) begin : g_lane_driver
    always @(posedge lane_drive_clk[n]) begin
      logic [63:0] data;
      bit          first;
      bit          last;
      lane_edge_time[n] = $realtime;
      if (engine[n] != null) begin
        if (engine[n].step(lane_credit[n], lane_rst_n[n], data, first, last)) begin
          lane_data[n]       <= data;
          lane_valid[n]      <= 1'b1;
          lane_first[n]      <= first;
          lane_last[n]       <= last;
          lane_word_epoch[n] <= lane_epoch[n];
          model.lane_word(n, data, first, last);
        end else begin
          lane_data[n]       <= {$urandom, $urandom};
          lane_valid[n]      <= 1'b0;
          lane_first[n]      <= 1'b0;
          lane_last[n]       <= 1'b0;
          lane_word_epoch[n] <= lane_epoch[n];
        end
        if (engine[n].credit_faults != 0) begin
          fail($sformatf("lane %0d returned %0d toggles for %0d words sent since its reset",
                         n, engine[n].toggles, engine[n].sent));
          engine[n].credit_faults = 0;
        end
      end
    end
  end

  // The lane-side registers leave a lane reset two lane edges after its
  // release and the synchronous ones two edges later, so the credit stays
  // low over the first four edges. A pulse between two edges counts too,
  // which is why the release is watched on the reset itself.
  int lane_release_edges [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_credit_release
    always @(lane_rst_n[n]) begin
      if (lane_rst_n[n] !== 1'b1) begin
        lane_release_edges[n] = 0;
      end
    end

    always @(posedge lane_clk[n]) begin
      if (!test_run && lane_rst_n[n] === 1'b1 && lane_release_edges[n] < 5) begin
        lane_release_edges[n]++;
        if (lane_credit[n] !== 1'b0) begin
          fail($sformatf("lane %0d toggled its credit before lane edge %0d after its reset", n, lane_release_edges[n]));
        end
      end
    end
  end

  // ==========================================================================
  // Core side: commands, status, drain and reset checks
  // ==========================================================================
  logic [63:0]  command_queue [$];
  int           commands_pushed;
  int           commands_done;
  bit           command_enable;
  longint       command_accepted_at;
  longint       command_previous_at;

  int           drain_mode;
  int           status_mode;
  int           status_budget;
  bit           hold_ready;
  logic [31:0]  status_log [$];
  longint       drain_beats_taken;
  longint       drain_last_beat_at;

  int           drain_count;
  logic [7:0]   drain_user_seen;
  logic [255:0] drain_beats [DRAIN_BEATS];
  bit           drain_waiting;
  logic [255:0] drain_held_data;
  logic [7:0]   drain_held_user;
  logic         drain_held_last;
  bit           status_waiting;
  logic [31:0]  status_held;
  int           rebuilds_measured;
  int           rebuilds_timed;
  int           idle_rebuilds_timed;
  longint       rebuild_cycles_max;
  longint       close_latency_max;
  longint       ready_low_cycles;
  longint       noted_close [SLOTS];
  bit           rebuild_pending [SLOTS];
  bit           rebuild_waits [SLOTS];
  longint       ready_low_at_close [SLOTS];
  longint       rebuilt_drained_at [SLOTS];
  longint       result_accepted_at [SLOTS];

  int           reset_edges;
  int           release_edges;
  bit           power_on;

  // The bench sees the ports only. A rebuild counts as waiting when the
  // other slot's rebuilt chunk was still pending at its close or left the
  // drain after it, which takes some idle rebuilds for waiting ones but
  // never the reverse. It also counts as waiting when more than eight
  // chunks stand ahead of it in the drain at its close, because they take
  // longer than the rebuild itself and the interval then times the drain.
  // Both bounds hold with m_axis_tready high, so a chunk whose drain was
  // held after its close is not timed.
  function automatic void time_rebuild(int slot, int chunk);
    longint latency;
    bit     waits;
    latency = cycle - model.closed_at[slot];
    waits   = rebuild_waits[slot] || rebuilt_drained_at[1 - slot] > model.closed_at[slot];
    rebuilds_measured++;
    rebuild_pending[slot]    = 1'b0;
    rebuilt_drained_at[slot] = cycle;
    if (test_run || ready_low_cycles != ready_low_at_close[slot]) begin
      $display("rebuilt chunk %0d of slot %0d drained %0d cycles after the close, not timed (drain held or test mode)",
               chunk, slot, latency);
      return;
    end
    $display("rebuilt chunk %0d of slot %0d drained %0d cycles after the close (cycle %0d), sequencer %0s",
             chunk, slot, latency, model.closed_at[slot], waits ? "busy" : "idle");
    rebuilds_timed++;
    if (latency > close_latency_max) begin
      close_latency_max = latency;
    end
    if (latency > 1300) begin
      fail($sformatf("rebuilt chunk %0d of slot %0d left the drain %0d cycles after the close, more than 1300",
                     chunk, slot, latency));
    end
    if (!waits) begin
      idle_rebuilds_timed++;
      if (latency > rebuild_cycles_max) begin
        rebuild_cycles_max = latency;
      end
      if (latency > 1000) begin
        fail($sformatf("rebuild of chunk %0d of slot %0d, begun on an idle sequencer, left the drain %0d cycles after the close, more than 1000",
                       chunk, slot, latency));
      end
    end
  endfunction

  // chunks queued for the drain ahead of a slot's erased chunks
  function automatic int drain_backlog(int slot);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        if (model.queued[s][c] && !model.drained[s][c] && !(s == slot && model.erased[s][c])) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit next_ready(int mode);
    if (mode == 0) begin
      return 1'b1;
    end else if (mode == 1) begin
      return $urandom_range(99) < 50;
    end
    return 1'b0;
  endfunction

  always @(posedge host_clk) begin
    string text;
    cycle++;
    core_edge_time = $realtime;
    model.advance(cycle);

    // closes of slots with a chunk to rebuild
    for (int s = 0; s < SLOTS; s++) begin
      if (model.state[s] == SLOT_CLOSED && model.closed_at[s] != noted_close[s]) begin
        noted_close[s] = model.closed_at[s];
        if (model.rebuilt_chunk[s] >= 0) begin
          rebuild_waits[s]      = rebuild_pending[1 - s] || drain_backlog(s) > 8;
          rebuild_pending[s]    = 1'b1;
          ready_low_at_close[s] = ready_low_cycles;
        end
      end
    end

    // Outputs are low from the reset to the second edge after it. At power
    // on the registers take the reset at the first edges, not before. In
    // test mode the reset ports reach the registers directly, so only the
    // first edge after the release is checked.
    if (core_rst_n !== 1'b1) begin
      reset_edges++;
      release_edges = 0;
      if ((reset_edges > 2 || !power_on) && (cmd_ready !== 1'b0 || sts_valid !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail("cmd_ready, sts_valid or m_axis_tvalid is not low during the core reset");
      end
    end else begin
      power_on = 1'b0;
      release_edges++;
      if (release_edges <= (test_run ? 1 : 2) && reset_edges > 0 &&
          (cmd_ready !== 1'b0 || sts_valid !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail("cmd_ready, sts_valid or m_axis_tvalid is not low in the first cycle after the core reset");
      end
      if (release_edges > 8 && $isunknown({cmd_ready, sts_valid, m_axis_tvalid})) begin
        fail("a control output is unknown after the core reset");
      end
    end

    if (core_rst_n === 1'b1 && release_edges > 2) begin
      // drain stream
      if (drain_waiting && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== drain_held_data ||
                            m_axis_tuser !== drain_held_user || m_axis_tlast !== drain_held_last)) begin
        fail("drain beat changed or was withdrawn before it was accepted");
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        drain_beats_taken++;
        drain_last_beat_at = cycle;
        if (drain_count == 0) begin
          drain_user_seen = m_axis_tuser;
        end else if (m_axis_tuser !== drain_user_seen) begin
          fail($sformatf("TUSER changed from %02h to %02h inside a chunk", drain_user_seen, m_axis_tuser));
        end
        drain_beats[drain_count] = m_axis_tdata;
        if (m_axis_tlast !== (drain_count == DRAIN_BEATS - 1)) begin
          fail($sformatf("TLAST is %b on beat %0d of a chunk", m_axis_tlast, drain_count));
          drain_count = -1;
        end
        drain_count++;
        if (drain_count == DRAIN_BEATS) begin
          int slot;
          slot = int'(drain_user_seen[6]);
          text = model.take_chunk(drain_user_seen, drain_beats);
          if (text != "") begin
            fail(text);
          end
          if (drain_user_seen[4]) begin
            time_rebuild(slot, int'(drain_user_seen[2:0]));
          end
          drain_count = 0;
        end
      end
      drain_waiting   = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      drain_held_data = m_axis_tdata;
      drain_held_user = m_axis_tuser;
      drain_held_last = m_axis_tlast;

      // status stream
      if (status_waiting && (sts_valid !== 1'b1 || sts_data !== status_held)) begin
        fail("status word changed or was withdrawn before it was accepted");
      end
      if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
        status_log.push_back(sts_data);
        if (status_budget > 0) begin
          status_budget--;
        end
        text = model.take_status(sts_data);
        if (text != "") begin
          fail(text);
        end
        if (sts_data[31:28] == 4'd0) begin
          result_accepted_at[sts_data[0]] = cycle;
        end
      end
      status_waiting = sts_valid === 1'b1 && sts_ready !== 1'b1;
      status_held    = sts_data;
    end else begin
      drain_waiting  = 1'b0;
      status_waiting = 1'b0;
    end

    // command stream
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      if (core_rst_n !== 1'b1) begin
        fail("a command was accepted during the core reset");
      end
      model.command(cmd_data);
      void'(command_queue.pop_front());
      commands_done++;
      command_previous_at = command_accepted_at;
      command_accepted_at = cycle;
    end
    if (command_enable && command_queue.size() != 0) begin
      cmd_valid <= 1'b1;
      cmd_data  <= command_queue[0];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data  <= {$urandom, $urandom};
    end

    if (m_axis_tready !== 1'b1) begin
      ready_low_cycles++;
    end
    m_axis_tready <= !hold_ready && next_ready(drain_mode);
    sts_ready     <= !hold_ready && next_ready(status_mode) && status_budget != 0;

    if (errors > ERROR_LIMIT) begin
      finish_bench();
    end
  end

  // ==========================================================================
  // Host and engine tasks
  // ==========================================================================
  logic [31:0]  stripe_base [SLOTS];
  logic [31:0]  engine_seed;
  sre_fragment  stripe [FRAGMENTS];
  int           stripe_slot;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  task automatic issue(logic [63:0] word);
    int id;
    int waited;
    command_queue.push_back(word);
    commands_pushed++;
    id     = commands_pushed;
    waited = 0;
    while (commands_done < id) begin
      @(posedge host_clk);
      waited++;
      if (waited > 5000) begin
        abort($sformatf("command %016h was not accepted within 5000 cycles", word));
      end
    end
  endtask

  task automatic wait_free(int slot, int limit = 30000);
    int waited;
    waited = 0;
    while (!model.slot_free(slot)) begin
      @(posedge host_clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("slot %0d gave no result within %0d cycles (expected %08h)", slot, limit,
                        model.expected_result(slot)));
      end
    end
  endtask

  task automatic wait_drained(int slot, int limit = 30000);
    int waited;
    waited = 0;
    while (!model.slot_drained(slot)) begin
      @(posedge host_clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("slot %0d did not drain within %0d cycles", slot, limit));
      end
    end
  endtask

  // Waits for every lane outside the mask to send all it holds, then for
  // the words to pass the FIFOs and the write path.
  task automatic wait_lanes_idle(int margin = QUIET_MARGIN, bit [LANES-1:0] skip = '0, int limit = 60000);
    int waited;
    bit busy;
    waited = 0;
    forever begin
      busy = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        if (!skip[n] && engine[n].busy()) begin
          busy = 1'b1;
        end
      end
      if (!busy) begin
        break;
      end
      @(posedge host_clk);
      waited++;
      if (waited > limit) begin
        abort("lanes did not finish sending within the limit");
      end
    end
    wait_cycles(margin);
  endtask

  task automatic wait_holding(int lane, int limit = 60000);
    int waited;
    waited = 0;
    while (!engine[lane].holding) begin
      @(posedge host_clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("lane %0d never reached its hold", lane));
      end
    end
  endtask

  task automatic wait_word(int lane, int word, int limit = 60000);
    int waited;
    waited = 0;
    while (engine[lane].current == null || engine[lane].index < word) begin
      @(posedge host_clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("lane %0d never reached word %0d", lane, word));
      end
    end
  endtask

  task automatic wait_initial_credits(int lane);
    int waited;
    waited = 0;
    while (engine[lane].toggles < 8) begin
      @(posedge lane_drive_clk[lane]);
      waited++;
      if (waited > 200) begin
        abort($sformatf("lane %0d made %0d of its eight initial credit toggles", lane, engine[lane].toggles));
      end
    end
  endtask

  task automatic open_slot(int slot, logic [31:0] base);
    issue(open_command(slot, base));
    if (!model.slot_filling(slot)) begin
      fail($sformatf("STRIPE_OPEN of slot %0d was not taken", slot));
    end
    stripe_base[slot] = base;
    wait_cycles(OPEN_MARGIN);
  endtask

  function automatic logic [31:0] random_base();
    return {$urandom};
  endfunction

  function automatic sre_fragment fragment_of(int slot, int chunk, int fragment, int status = 0, bit crc_error = 1'b0);
    sre_fragment item;
    logic [31:0] tag;
    logic [63:0] pattern;
    // One simulator passes a function result given straight to a
    // constructor as zero, so both values go through locals.
    tag     = chunk_tag(stripe_base[slot], chunk, fragment);
    pattern = {$urandom, $urandom};
    item = new(engine_seed, slot, chunk, fragment, status, tag, pattern, crc_error);
    return item;
  endfunction

  function automatic void build_stripe(int slot);
    stripe_slot = slot;
    for (int i = 0; i < FRAGMENTS; i++) begin
      stripe[i] = fragment_of(slot, i / 4, i % 4);
    end
  endfunction

  function automatic void replace(int chunk, int fragment, int status, bit crc_error);
    stripe[chunk * 4 + fragment] = fragment_of(stripe_slot, chunk, fragment, status, crc_error);
  endfunction

  function automatic void shuffle(ref int items [$]);
    int pick;
    int keep;
    for (int i = items.size() - 1; i > 0; i--) begin
      pick        = $urandom_range(i);
      keep        = items[i];
      items[i]    = items[pick];
      items[pick] = keep;
    end
  endfunction

  // Chunks 0 to 3 go out first and 4 to 7 second, each fragment of a round
  // on a shuffled lane, so a chunk's fragments complete out of order.
  function automatic void spread_even();
    int order [$];
    for (int round = 0; round < 2; round++) begin
      order.delete();
      for (int i = 0; i < 16; i++) begin
        order.push_back(round * 16 + i);
      end
      shuffle(order);
      for (int n = 0; n < LANES; n++) begin
        if (stripe[order[n]] != null) begin
          engine[n].queue.push_back(stripe[order[n]]);
        end
      end
    end
  endfunction

  // the stripe's fragments in shuffled order onto the given lane slots
  function automatic void spread_list(int lanes [$]);
    int order [$];
    for (int i = 0; i < FRAGMENTS; i++) begin
      if (stripe[i] != null) begin
        order.push_back(i);
      end
    end
    shuffle(order);
    for (int k = 0; k < order.size(); k++) begin
      engine[lanes[k % lanes.size()]].queue.push_back(stripe[order[k]]);
    end
  endfunction

  function automatic void spread_except(bit [LANES-1:0] skip);
    int lanes [$];
    for (int n = 0; n < LANES; n++) begin
      if (!skip[n]) begin
        lanes.push_back(n);
      end
    end
    spread_list(lanes);
  endfunction

  task automatic reset_lane(int lane, real width_ns, bit stop_clock, bit resend);
    @(posedge lane_drive_clk[lane]);
    #1.3;
    if (stop_clock) begin
      lane_clock_run[lane] = 1'b0;
      #6.0;
    end
    lane_rst_n[lane] = 1'b0;
    lane_epoch[lane]++;
    model.reset_lane(lane);
    engine[lane].reset();
    if (resend && engine[lane].abandoned != null) begin
      engine[lane].queue.push_front(engine[lane].abandoned);
    end
    #(width_ns);
    lane_rst_n[lane] = 1'b1;
    if (stop_clock) begin
      #7.0;
      lane_clock_run[lane] = 1'b1;
    end
    wait_initial_credits(lane);
  endtask

  // The bench stops taking drain and status words a cycle ahead of the
  // reset, so that no word is taken while the reset reaches the outputs.
  // With stop_clock the core clock rests low from before the reset until
  // after it, so no register sees the reset before the clock runs again.
  task automatic reset_core(int cycles, logic [63:0] first_command, bit [LANES-1:0] first_lanes,
                            sre_fragment first_fragment [LANES], bit stop_clock = 1'b0);
    if (command_queue.size() != 0) begin
      abort("core reset with commands still queued");
    end
    hold_ready = 1'b1;
    @(posedge host_clk);
    #0.2;
    if (stop_clock) begin
      core_clock_run = 1'b0;
      #2.0;
    end
    core_rst_n     = 1'b0;
    command_enable = 1'b0;
    model.reset_core();
    drain_count    = 0;
    for (int s = 0; s < SLOTS; s++) begin
      rebuild_pending[s] = 1'b0;
    end
    if (stop_clock) begin
      #(cycles * 1.0);
    end else begin
      repeat (cycles - 1) @(posedge host_clk);
    end

    // a command is offered from the last cycle of the reset on
    if (first_command != '0) begin
      command_queue.push_back(first_command);
      commands_pushed++;
    end
    command_enable = 1'b1;
    if (stop_clock) begin
      #1.0;
      core_rst_n = 1'b1;
      #3.0;
      core_clock_run = 1'b1;
    end else begin
      @(posedge host_clk);
      #0.2;
      core_rst_n = 1'b1;
    end
    hold_ready = 1'b0;

    // lane words from the first lane edge after the reset
    for (int n = 0; n < LANES; n++) begin
      if (first_lanes[n]) begin
        engine[n].queue.push_back(first_fragment[n]);
      end
    end
  endtask

  // Releases every lane that holds at the start of a fragment at once, a
  // round at a time, until no lane has anything left.
  task automatic release_in_bursts();
    bit all_holding;
    bit any_busy;
    forever begin
      all_holding = 1'b1;
      any_busy    = 1'b0;
      for (int n = 0; n < LANES; n++) begin
        if (engine[n].busy()) begin
          any_busy = 1'b1;
          if (!engine[n].holding) begin
            all_holding = 1'b0;
          end
        end
      end
      if (!any_busy) begin
        break;
      end
      if (all_holding) begin
        for (int n = 0; n < LANES; n++) begin
          if (engine[n].holding) begin
            engine[n].release_hold();
          end
        end
        wait_cycles(20);
      end else begin
        @(posedge host_clk);
      end
    end
  endtask

  // ==========================================================================
  // Start and end of a run
  // ==========================================================================
  // In test mode the lane clocks rest low and the core clock keeps its own
  // period, and the resets act through the test-mode bypass on scan_clk.
  task automatic start_up();
    core_rst_n     = 1'b0;
    test_mode      = test_run;
    scan_en        = 1'b0;
    scan_in        = '0;
    command_enable = 1'b1;
    hold_ready     = 1'b0;
    for (int n = 0; n < LANES; n++) begin
      lane_rst_n[n]     = 1'b0;
      lane_clock_run[n] = !test_run;
    end
    #40.0;
    for (int n = 0; n < LANES; n++) begin
      #1.7;
      lane_rst_n[n] = 1'b1;
    end
    #13.0;
    core_rst_n = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      wait_initial_credits(n);
    end
    wait_cycles(10);
  endtask

  task automatic finish_run();
    wait_lanes_idle();
    for (int s = 0; s < SLOTS; s++) begin
      wait_free(s);
    end
    wait_cycles(QUIET_MARGIN);

    if (model.events_left() != 0) begin
      fail($sformatf("%0d expected events were not seen:%s", model.events_left(), model.describe_expected_events()));
    end
    if (drain_count != 0) begin
      fail($sformatf("the drain stopped after beat %0d of a chunk", drain_count));
    end
    for (int n = 0; n < LANES; n++) begin
      if (!model.stopped[n] && engine[n].toggles != 8 + engine[n].sent / 8) begin
        fail($sformatf("lane %0d made %0d credit toggles for %0d words, expected %0d",
                       n, engine[n].toggles, engine[n].sent, 8 + engine[n].sent / 8));
      end
    end
    // Times run from the slot's close (STRIPE_CLOSE accepted, timeout, or
    // the last fragment's CRC word sent) to the rebuilt chunk's last beat.
    if (idle_rebuilds_timed != 0) begin
      $display("FIGURE rebuild_cycles %0d", rebuild_cycles_max);
    end
    if (rebuilds_timed != 0) begin
      $display("FIGURE rebuild_close_latency %0d", close_latency_max);
    end
    $display("run %s: %0d stripes, %0d chunks, %0d events checked, %0d core cycles",
             test_name, model.stripes_done, model.chunks_done, model.events_seen, cycle);
    finish_bench();
  endtask

  // watchdog
  initial begin
    #2_000_000.0;
    abort("watchdog: the run did not end within 2 ms of simulated time");
  end

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic run_workload();
    sre_fragment window_first [LANES];
    sre_fragment window_last [LANES];
    longint      reopen_latest;
    longint      sum;
    longint      lost;
    longint      starved;
    longint      words;
    longint      cycles;
    int          slot;

    reopen_latest = 0;
    for (int s = 0; s < 12; s++) begin
      slot = s % 2;
      if (s >= 2) begin
        wait_free(slot);
      end
      open_slot(slot, random_base());
      if (s >= 2 && command_accepted_at - result_accepted_at[slot] > reopen_latest) begin
        reopen_latest = command_accepted_at - result_accepted_at[slot];
      end
      build_stripe(slot);
      spread_even();
      for (int n = 0; n < LANES; n++) begin
        if (s == 1) begin
          window_first[n] = engine[n].queue[engine[n].queue.size() - 2];
        end
        if (s == 10) begin
          window_last[n] = engine[n].queue[engine[n].queue.size() - 1];
        end
      end
    end
    wait_lanes_idle();

    // stripes 1 to 10 on every lane, header and CRC words included
    sum     = 0;
    lost    = 0;
    starved = 0;
    for (int n = 0; n < LANES; n++) begin
      words   = window_last[n].end_count - window_first[n].start_count;
      cycles  = window_last[n].end_lane_cycle - window_first[n].start_lane_cycle + 1;
      sum     = sum + words * 1_600_000 / cycles;
      lost    = lost + window_last[n].end_stalls - window_first[n].start_stalls;
      starved = starved + cycles - words - (window_last[n].end_stalls - window_first[n].start_stalls);
    end
    $display("FIGURE throughput_mb_per_s %0d", sum / 1000);
    $display("FIGURE lane_cycles_lost %0d", lost);
    $display("workload: %0d lane cycles without a fragment to send, slots reopened at most %0d cycles after their result",
             starved, reopen_latest);
    if (reopen_latest > 100) begin
      fail($sformatf("a slot was reopened %0d cycles after its result, not within 100", reopen_latest));
    end
  endtask

  // ==========================================================================
  // Run: erasure
  // ==========================================================================
  task automatic run_erasure();
    // data chunk erased by a failed decode in one slot, by a bad CRC in the other
    open_slot(0, random_base());
    build_stripe(0);
    replace(2, 1, 2, 1'b0);
    spread_even();
    open_slot(1, random_base());
    build_stripe(1);
    replace(5, 3, 0, 1'b1);
    spread_even();
    wait_free(0);

    // parity chunk alone
    open_slot(0, random_base());
    build_stripe(0);
    replace(7, 0, 3, 1'b0);
    spread_even();
    wait_free(1);

    // two chunks erased: drained with the erased flag
    open_slot(1, random_base());
    build_stripe(1);
    replace(1, 2, 2, 1'b0);
    replace(6, 0, 0, 1'b1);
    spread_even();
    wait_free(0);
    wait_free(1);

    // a missing fragment, closed by STRIPE_CLOSE
    open_slot(0, random_base());
    build_stripe(0);
    stripe[4*4+1] = null;
    spread_even();
    wait_lanes_idle();
    issue(close_command(0));
    wait_free(0);

    // a missing fragment and a bad one in another chunk
    open_slot(1, random_base());
    build_stripe(1);
    stripe[0*4+3] = null;
    replace(3, 3, 0, 1'b1);
    spread_even();
    wait_lanes_idle();
    issue(close_command(1));
    wait_free(1);

    // two rebuilds at once, one per slot
    open_slot(0, random_base());
    build_stripe(0);
    stripe[6*4+1] = null;
    spread_even();
    open_slot(1, random_base());
    build_stripe(1);
    stripe[2*4+2] = null;
    spread_even();
    wait_lanes_idle();
    issue(close_command(0));
    issue(close_command(1));
    wait_free(0);
    wait_free(1);

    // both slots enter rebuilding in one cycle
    rebuild_tie();

    // Empty stripes closed in turn, each while the other slot drains, so
    // that an uncorrectable chunk group waits in every chunk queue entry
    wait_free(0);
    wait_free(1);
    open_slot(0, random_base());
    issue(close_command(0));
    for (int k = 1; k <= 17; k++) begin
      open_slot(k % 2, random_base());
      issue(close_command(k % 2));
      wait_free(1 - k % 2);
    end
    wait_free(1);

    if (rebuilds_measured != 10) begin
      fail($sformatf("%0d rebuilt chunks drained, expected 10", rebuilds_measured));
    end
  endtask

  // ==========================================================================
  // Run: erasure, rebuild tie
  // ==========================================================================
  task automatic wait_queued_drained(int limit = 30000);
    int waited;
    bit left;
    waited = 0;
    forever begin
      left = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        for (int c = 0; c < CHUNKS; c++) begin
          if (model.queued[s][c] && !model.drained[s][c]) begin
            left = 1'b1;
          end
        end
      end
      if (!left) begin
        break;
      end
      @(posedge host_clk);
      waited++;
      if (waited > limit) begin
        abort($sformatf("queued chunks did not leave the drain within %0d cycles", limit));
      end
    end
  endtask

  // The command is offered from the cycle before, so that it is accepted at
  // the given cycle while cmd_ready is high.
  task automatic issue_at(logic [63:0] word, longint wanted);
    int id;
    forever begin
      @(posedge host_clk);
      #0.1;
      if (cycle >= wanted - 2) begin
        break;
      end
    end
    command_queue.push_back(word);
    commands_pushed++;
    id = commands_pushed;
    while (commands_done < id) begin
      @(posedge host_clk);
    end
    if (command_accepted_at != wanted) begin
      fail($sformatf("command %016h accepted at cycle %0d, not %0d", word, command_accepted_at, wanted));
    end
  endtask

  // Both slots fill with chunk 3 missing and drain every other chunk, then a
  // lower fill timeout closes them. Both have been filling longer than it,
  // so both close in the first cycle that it applies. With slot1_ahead,
  // slot 1 is opened first and the timeout is set so that slot 0 reaches it
  // one cycle later.
  task automatic timeout_pair(bit slot1_ahead, output int first);
    int     order [2];
    longint wanted;
    longint latency;
    order = slot1_ahead ? '{1, 0} : '{0, 1};
    foreach (order[i]) begin
      open_slot(order[i], random_base());
      build_stripe(order[i]);
      for (int f = 0; f < 4; f++) begin
        stripe[3*4+f] = null;
      end
      spread_even();
    end
    wait_lanes_idle(100);
    wait_queued_drained();

    wanted = cycle + 20;
    if (slot1_ahead) begin
      issue_at(config_command(REG_FILL_TIMEOUT, 32'(wanted + 2 - model.opened_at[0])), wanted);
    end else begin
      issue_at(config_command(REG_FILL_TIMEOUT, 32'd100), wanted);
    end
    while (model.slot_filling(0) || model.slot_filling(1)) begin
      @(posedge host_clk);
    end
    wait_cycles(10);
    issue(config_command(REG_FILL_TIMEOUT, 32'd0));
    wait_free(0);
    wait_free(1);
    if (model.close_cause[0] != CLOSE_TIMEOUT || model.close_cause[1] != CLOSE_TIMEOUT) begin
      fail("both slots should have closed on the fill timeout");
    end

    first   = rebuilt_drained_at[0] < rebuilt_drained_at[1] ? 0 : 1;
    latency = rebuilt_drained_at[first] - model.closed_at[first];
    $display("rebuild tie: slot 0 closed at cycle %0d, slot 1 at %0d, slot %0d rebuilt first, its chunk %0d cycles after its close",
             model.closed_at[0], model.closed_at[1], first, latency);
  endtask

  // Both slots close in one cycle at the ports, the cycle that the interface
  // gives the timeout, so they enter rebuilding together and slot 0 must go
  // first. Slot 1 closing one cycle ahead must go first, which shows that
  // the order follows the close cycle and is not fixed.
  task automatic rebuild_tie();
    int first;

    timeout_pair(1'b0, first);
    if (model.closed_at[0] != model.closed_at[1]) begin
      fail("the two slots did not close in the same cycle");
    end
    if (first != 0) begin
      fail("slot 1 rebuilt first although both slots entered rebuilding in the same cycle");
    end

    timeout_pair(1'b1, first);
    if (model.closed_at[0] != model.closed_at[1] + 1) begin
      fail("slot 1 did not close one cycle before slot 0");
    end
    if (first != 1) begin
      fail("slot 0 rebuilt first although slot 1 closed one cycle before it");
    end
  endtask

  // ==========================================================================
  // Run: conflict
  // ==========================================================================
  // Fragments with equal (chunk + fragment) mod 8 go to lane k of all four
  // partitions in the same round, so their beats ask for the same banks in
  // the same cycles. Every fragment waits at its header for a common start.
  function automatic void spread_conflict(sre_fragment items [$]);
    sre_fragment sorted [$];
    int          next;
    for (int residue = 0; residue < 8; residue++) begin
      foreach (items[i]) begin
        if ((items[i].chunk + items[i].fragment) % 8 == residue) begin
          sorted.push_back(items[i]);
        end
      end
    end
    next = 0;
    while (next < sorted.size()) begin
      for (int k = 0; k < 4; k++) begin
        for (int p = 0; p < 4; p++) begin
          if (next < sorted.size()) begin
            sorted[next].hold_at = 0;
            engine[4*p + k].queue.push_back(sorted[next]);
            next++;
          end
        end
      end
    end
  endfunction

  function automatic void collect(ref sre_fragment items [$]);
    for (int i = 0; i < FRAGMENTS; i++) begin
      if (stripe[i] != null) begin
        items.push_back(stripe[i]);
      end
    end
  endfunction

  task automatic run_conflict();
    sre_fragment items [$];

    // two stripes in four bursts
    open_slot(0, random_base());
    build_stripe(0);
    collect(items);
    open_slot(1, random_base());
    build_stripe(1);
    collect(items);
    spread_conflict(items);
    release_in_bursts();
    wait_free(0);
    wait_free(1);

    // a rebuild in one slot while bursts write the other
    items.delete();
    open_slot(0, random_base());
    open_slot(1, random_base());
    build_stripe(0);
    stripe[3*4+1] = null;
    collect(items);
    spread_conflict(items);
    release_in_bursts();
    wait_lanes_idle();
    issue(close_command(0));
    items.delete();
    build_stripe(1);
    collect(items);
    spread_conflict(items);
    release_in_bursts();
    wait_free(0);
    wait_free(1);

    // same again with the slots swapped and a bad fragment in each
    items.delete();
    open_slot(0, random_base());
    open_slot(1, random_base());
    build_stripe(1);
    replace(0, 2, 2, 1'b0);
    collect(items);
    build_stripe(0);
    replace(5, 1, 0, 1'b1);
    collect(items);
    spread_conflict(items);
    release_in_bursts();
    wait_free(0);
    wait_free(1);
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic run_backpressure();
    int slot;
    for (int n = 0; n < LANES; n++) begin
      engine[n].credit_delay = n;
    end

    // drain and status ready toggling
    drain_mode  = 1;
    status_mode = 1;
    for (int s = 0; s < 4; s++) begin
      slot = s % 2;
      if (s >= 2) begin
        wait_free(slot);
      end
      open_slot(slot, random_base());
      build_stripe(slot);
      if (s == 2) begin
        replace(5, 2, 2, 1'b0);
      end
      spread_even();
    end
    wait_free(0);
    wait_free(1);

    // drain held low while both slots fill
    drain_mode = 2;
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    open_slot(1, random_base());
    build_stripe(1);
    replace(3, 0, 0, 1'b1);
    spread_even();
    wait_lanes_idle(2000);

    // status held low: results wait, a few events queue behind them
    status_mode = 2;
    drain_mode  = 1;
    wait_drained(0);
    wait_drained(1);
    engine[3].queue.push_back(fragment_of(0, 1, 1));
    engine[8].queue.push_back(fragment_of(1, 2, 0));
    issue(open_command(0, random_base()));
    wait_lanes_idle(1500);
    status_mode = 1;
    wait_free(0);
    wait_free(1);

    // both held low, then released together
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    drain_mode  = 2;
    status_mode = 2;
    wait_lanes_idle(1000);
    drain_mode  = 0;
    status_mode = 0;
    wait_free(0);
  endtask

  // ==========================================================================
  // Run: header_errors
  // ==========================================================================
  function automatic sre_fragment fragment_with_tag(int slot, int chunk, int fragment, logic [31:0] tag);
    sre_fragment item;
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    item = new(engine_seed, slot, chunk, fragment, 0, tag, pattern, 1'b0);
    return item;
  endfunction

  task automatic run_header_errors();
    int lost;

    // the base's two low bits are ignored
    open_slot(0, random_base() | 32'h3);

    // slot 1 is free
    engine[0].queue.push_back(fragment_of(1, 3, 0));
    engine[5].queue.push_back(fragment_of(1, 6, 2));

    // every chunk with the tag of its neighbour, fragment number varied
    for (int c = 1; c < CHUNKS; c++) begin
      engine[c + 7].queue.push_back(fragment_with_tag(0, c, c % 4, chunk_tag(stripe_base[0], c - 1, c % 4)));
    end
    engine[1].queue.push_back(fragment_with_tag(0, 0, 2, chunk_tag(stripe_base[0], 8, 2)));
    engine[2].queue.push_back(fragment_with_tag(0, 5, 1, chunk_tag(stripe_base[0] ^ 32'h0100_0000, 5, 1)));
    wait_lanes_idle();

    // corrected decode is good; failed decodes and a bad CRC erase chunk 3
    build_stripe(0);
    replace(0, 1, 1, 1'b0);
    replace(6, 3, 1, 1'b0);
    replace(3, 0, 2, 1'b0);
    replace(3, 2, 3, 1'b0);
    replace(3, 3, 0, 1'b1);
    spread_even();
    wait_free(0);

    // a base whose chunk tags wrap past 2^32
    open_slot(1, 32'hFFFF_FFF4);
    build_stripe(1);
    spread_even();
    wait_free(1);

    // commands that cannot be carried out
    open_slot(0, random_base());
    issue(64'h0000_0000_0000_0001);
    issue({4'd4, 60'd1});
    issue({4'd15, 60'd0});
    issue(open_command(0, random_base()));
    issue(close_command(1));
    issue(config_command(8'h03, 32'd5));
    issue(config_command(8'hFF, 32'd5));

    // Bit 8 without bit 5, as a host of release 2.0 may have written it
    // among the ignored bits: the repeat is hidden, the wrong tag is not
    issue(config_command(REG_EVENT_MASK, 32'hFFFF_FF89));
    engine[4].queue.push_back(fragment_of(0, 1, 2));
    engine[4].queue.push_back(fragment_of(0, 1, 2));
    engine[5].queue.push_back(fragment_with_tag(0, 2, 1, chunk_tag(stripe_base[0], 6, 1)));
    wait_lanes_idle();
    void'(model.settle_events());

    // A mask of ignored bits only hides nothing. The stripe below sends
    // fragment 2 of chunk 1 again, so its DISCARD is reported.
    issue(config_command(REG_EVENT_MASK, 32'hFFFF_FE89));

    // a closed slot that cannot drain: close, open and headers are refused
    drain_mode = 2;
    build_stripe(0);
    spread_even();
    wait_lanes_idle();
    issue(close_command(0));
    issue(open_command(0, random_base()));
    engine[4].queue.push_back(fragment_of(0, 2, 1));
    wait_lanes_idle();

    // a slot waiting for its result to be taken is not free
    status_mode = 2;
    drain_mode  = 0;
    wait_drained(0);
    wait_cycles(100);
    issue(open_command(0, random_base()));
    status_mode = 0;
    wait_free(0);
    wait_cycles(QUIET_MARGIN);

    // events beyond the status queue are lost and flagged on the next one
    status_mode = 2;
    for (int n = 0; n < 12; n++) begin
      engine[n].queue.push_back(fragment_of(1, n % 8, n % 4));
    end
    wait_lanes_idle(600);
    status_mode = 0;
    wait_cycles(QUIET_MARGIN);
    lost = model.forgive_lost_events();
    $display("header_errors: %0d of 12 events kept while the status stream was held", 12 - lost);
    if (12 - lost != 8) begin
      fail($sformatf("%0d of 12 events were kept by an eight-entry status queue", 12 - lost));
    end
    engine[14].queue.push_back(fragment_of(1, 0, 0));
    wait_lanes_idle();

    event_meets_reject();
  endtask

  // A header event and a rejected command reach the status queue in one
  // cycle, the cycle in which its first word is taken with three words
  // queued and no result waiting. The lane crossing does not fix the cycle
  // of the header's event, so the command steps across it. Lanes 4 to 11
  // take the headers in turn, so that a step need not wait for a whole
  // fragment.
  task automatic event_meets_reject();
    int     lane;
    longint start;
    longint accept;
    wait_cycles(QUIET_MARGIN);
    for (int offset = 0; offset < MEET_STEPS; offset++) begin
      lane = 4 + offset % 8;
      while (engine[lane].current != null || engine[lane].queue.size() != 0) begin
        @(posedge host_clk);
      end
      status_mode = 2;
      repeat (3) begin
        issue(64'd0);
      end
      engine[lane].queue.push_back(fragment_of(1, 2, 1));
      wait_word(lane, 0);
      start  = cycle;
      accept = start + MEET_FIRST + offset;
      fork
        issue_at(64'd0, accept);
        // status port ready from the cycle in which the reject reaches it
        begin
          while (cycle < accept - 1) begin
            @(posedge host_clk);
          end
          #0.1;
          status_mode = 0;
        end
      join
      wait_cycles(MEET_FIRST + MEET_STEPS);
    end
    wait_lanes_idle();
  endtask

  // ==========================================================================
  // Run: repeats
  // ==========================================================================
  task automatic run_repeats();
    sre_fragment first_copy;
    sre_fragment again;
    sre_fragment late_piece;

    // good repeat and bad repeat of a good fragment, good repeat of a bad one
    open_slot(0, random_base());
    build_stripe(0);
    engine[3].queue.push_back(stripe[1*4+2]);
    engine[3].queue.push_back(fragment_of(0, 1, 2));
    engine[3].queue.push_back(fragment_of(0, 1, 2, 2));
    engine[9].queue.push_back(fragment_of(0, 4, 0, 0, 1'b1));
    engine[9].queue.push_back(stripe[4*4+0]);
    wait_lanes_idle();
    stripe[1*4+2] = null;
    stripe[4*4+0] = null;
    spread_except(16'h0208);
    wait_free(0);

    // a repeat that straddles the drain and the reopen of its slot
    open_slot(1, random_base());
    build_stripe(1);
    first_copy     = stripe[0];
    again          = fragment_of(1, 0, 0);
    again.hold_at  = 30;
    late_piece     = stripe[31];
    stripe[0]      = null;
    stripe[31]     = null;
    engine[5].queue.push_back(first_copy);
    engine[5].queue.push_back(again);
    spread_except(16'h0030);
    wait_holding(5);
    wait_lanes_idle(QUIET_MARGIN, 16'h0020);
    engine[4].queue.push_back(late_piece);
    wait_free(1);
    open_slot(1, random_base());
    engine[5].release_hold();
    wait_lanes_idle();
    build_stripe(1);
    spread_even();
    wait_free(1);

    // words of an old generation after a close by command and a reopen
    open_slot(0, random_base());
    build_stripe(0);
    again         = stripe[6*4+2];
    again.hold_at = 10;
    stripe[6*4+2] = null;
    spread_except(16'h1000);
    engine[12].queue.push_back(again);
    wait_holding(12);
    wait_lanes_idle(QUIET_MARGIN, 16'h1000);
    issue(close_command(0));
    wait_free(0);
    open_slot(0, random_base());
    engine[12].release_hold();
    wait_lanes_idle();
    build_stripe(0);
    spread_even();
    wait_free(0);
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================
  task automatic run_framing();
    sre_fragment faulty;
    sre_fragment earlier;
    sre_fragment later;
    int          order [$];
    int          good_order [$];
    int          chunks [$];

    open_slot(0, random_base());
    open_slot(1, random_base());

    // word 40 carries first: the fragment ends bad and the slot still fills
    build_stripe(0);
    faulty           = stripe[3*4+1];
    faulty.first[40] = 1'b1;
    stripe[3*4+1]    = null;
    spread_except(16'h0004);
    engine[2].queue.push_back(faulty);
    wait_free(0);
    wait_lanes_idle();
    reset_lane(2, 12.0, 1'b0, 1'b0);

    // word 65 lacks last
    build_stripe(1);
    faulty           = stripe[5*4+2];
    faulty.last[65]  = 1'b0;
    stripe[5*4+2]    = null;
    spread_except(16'h0040);
    engine[6].queue.push_back(faulty);
    wait_free(1);
    wait_lanes_idle();
    reset_lane(6, 12.0, 1'b0, 1'b0);

    // last inside a fragment that its header check drops
    faulty          = fragment_of(1, 4, 1);
    faulty.last[20] = 1'b1;
    engine[13].queue.push_back(faulty);
    wait_lanes_idle();
    reset_lane(13, 12.0, 1'b0, 1'b0);

    // word 0 without first, then a good fragment that the stopped lane drops
    open_slot(0, random_base());
    build_stripe(0);
    earlier         = stripe[0];
    later           = stripe[2*4+2];
    faulty          = fragment_of(0, 2, 2);
    faulty.first[0] = 1'b0;
    stripe[0]       = null;
    stripe[2*4+2]   = null;
    spread_except(16'h0400);
    engine[10].queue.push_back(earlier);
    engine[10].queue.push_back(faulty);
    engine[10].queue.push_back(later);
    wait_lanes_idle(QUIET_MARGIN, 16'h0400);
    wait_cycles(QUIET_MARGIN);
    engine[10].queue.delete();
    reset_lane(10, 12.0, 1'b0, 1'b0);
    engine[10].queue.push_back(later);
    wait_free(0);

    // A fault inside a fragment on every lane, at words that step through
    // it. Each faulty fragment is the only copy of its fragment, so the slot
    // completes on its own only if every lane closes its cut fragment with
    // filler words and a flagged CRC word. Four chunks arrive good and four
    // are erased.
    open_slot(1, random_base());
    build_stripe(1);
    chunks.delete();
    for (int c = 0; c < CHUNKS; c++) begin
      chunks.push_back(c);
    end
    shuffle(chunks);
    good_order.delete();
    order.delete();
    for (int k = 0; k < CHUNKS / 2; k++) begin
      for (int f = 0; f < 4; f++) begin
        good_order.push_back(chunks[k] * 4 + f);
        order.push_back(chunks[CHUNKS / 2 + k] * 4 + f);
      end
    end
    shuffle(good_order);
    shuffle(order);
    for (int n = 0; n < LANES; n++) begin
      engine[n].queue.push_back(stripe[good_order[n]]);
      faulty = stripe[order[n]];
      case (n % 5)
        0: faulty.first[1 + (n * 7) % 63] = 1'b1;
        1: faulty.last[40] = 1'b1;
        2: faulty.last[65] = 1'b0;
        3: faulty.first[65] = 1'b1;
        default: faulty.last[64] = 1'b1;
      endcase
      engine[n].queue.push_back(faulty);
    end
    wait_free(1, 6000);

    // a stopped lane takes no credit back, so an engine may stall in its
    // faulty fragment
    for (int n = 0; n < LANES; n++) begin
      engine[n].queue.delete();
      reset_lane(n, 12.0, 1'b0, 1'b0);
    end

    // every stop reported before the next core reset clears the queue
    wait_cycles(QUIET_MARGIN);
    if (model.events_left() != 0) begin
      fail($sformatf("%0d expected events were not seen after the stops on every lane:%s",
                     model.events_left(), model.describe_expected_events()));
    end
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================
  task automatic run_config();
    logic [31:0] first_seed;
    logic [31:0] second_seed;
    first_seed  = {$urandom} | 32'h1;
    second_seed = {$urandom} | 32'h2;

    // traffic under the reset value of the seed
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    wait_free(0);

    // new seed between stripes; one fragment still scrambled with the old one
    issue(config_command(REG_SCRAMBLE_SEED, first_seed));
    wait_cycles(OPEN_MARGIN);
    engine_seed = first_seed;
    open_slot(1, random_base());
    build_stripe(1);
    engine_seed = '0;
    replace(2, 2, 0, 1'b0);
    engine_seed = first_seed;
    spread_even();
    wait_free(1);

    // new seed while every lane is inside a fragment of the first round
    open_slot(0, random_base());
    build_stripe(0);
    engine_seed = second_seed;
    for (int i = 16; i < FRAGMENTS; i++) begin
      stripe[i] = fragment_of(0, i / 4, i % 4);
    end
    spread_even();
    wait_word(0, 20);
    issue(config_command(REG_SCRAMBLE_SEED, second_seed));
    for (int n = 0; n < LANES; n++) begin
      if (engine[n].current == null || engine[n].index < 8 || engine[n].index > 58) begin
        fail($sformatf("lane %0d was not inside a fragment when the seed changed", n));
      end
    end
    wait_free(0);

    // fill timeout closes a slot with a chunk missing
    issue(config_command(REG_FILL_TIMEOUT, 32'd2500));
    open_slot(1, random_base());
    build_stripe(1);
    for (int f = 0; f < 4; f++) begin
      stripe[6*4+f] = null;
    end
    spread_even();
    wait_free(1);
    if (result_accepted_at[1] - model.opened_at[1] < 2500) begin
      fail("the fill timeout closed the slot early");
    end

    // timeout disabled, then set below the time already spent
    issue(config_command(REG_FILL_TIMEOUT, 32'd0));
    open_slot(0, random_base());
    build_stripe(0);
    stripe[2*4+1] = null;
    spread_even();
    wait_lanes_idle(3000);
    if (!model.slot_filling(0)) begin
      fail("slot 0 closed with the fill timeout disabled");
    end
    issue(config_command(REG_FILL_TIMEOUT, 32'd1000));
    wait_free(0);

    // traffic after
    issue(config_command(REG_FILL_TIMEOUT, 32'd20000));
    open_slot(1, random_base());
    build_stripe(1);
    spread_even();
    wait_free(1);
  endtask

  // ==========================================================================
  // Run: config, event mask
  // ==========================================================================
  // two commands accepted in consecutive cycles
  task automatic issue_pair(logic [63:0] first_word, logic [63:0] second_word);
    command_queue.push_back(first_word);
    commands_pushed++;
    issue(second_word);
    if (command_accepted_at != command_previous_at + 1) begin
      fail($sformatf("commands %016h and %016h were not accepted in consecutive cycles", first_word, second_word));
    end
  endtask

  // Slot 0 closes while a fragment of it waits at word 30 on every lane.
  // Ahead of it, lanes 0 to 3 repeat a good fragment (DISCARD) and lanes 4
  // to 7 send a header with a wrong tag for slot 1 (HDR_TAG); behind it every
  // lane sends another header of slot 0 (HDR_SLOT). Four commands are
  // rejected before the close. The status and drain streams are held until
  // every event is formed, so no result word takes a queue entry. Returns
  // the events kept and the events lost.
  task automatic event_burst(logic [31:0] mask, output int kept, output int lost);
    int seen_before;

    issue(config_command(REG_EVENT_MASK, mask));
    open_slot(0, random_base());
    open_slot(1, random_base());
    build_stripe(0);
    for (int n = 0; n < LANES; n++) begin
      engine[n].queue.push_back(stripe[n]);
    end
    wait_lanes_idle();

    seen_before = model.events_seen;
    status_mode = 2;
    drain_mode  = 2;
    for (int n = 0; n < LANES; n++) begin
      if (n < 4) begin
        engine[n].queue.push_back(fragment_of(0, 0, n));
      end else if (n < 8) begin
        engine[n].queue.push_back(fragment_with_tag(1, n, n % 4, chunk_tag(stripe_base[1], n - 3, n % 4)));
      end
      stripe[16+n].hold_at = 30;
      engine[n].queue.push_back(stripe[16+n]);
      engine[n].queue.push_back(fragment_of(0, (16 + n) / 4, n % 4));
    end
    for (int n = 0; n < LANES; n++) begin
      wait_holding(n);
    end
    wait_cycles(QUIET_MARGIN);

    issue(open_command(1, random_base()));
    issue(config_command(8'h03, 32'd0));
    issue({4'd4, 60'd0});
    issue(64'd0);
    issue(close_command(0));
    for (int n = 0; n < LANES; n++) begin
      engine[n].release_hold();
    end
    wait_lanes_idle();

    status_mode = 0;
    wait_cycles(QUIET_MARGIN);
    kept = model.events_seen - seen_before;
    lost = model.events_left();
    drain_mode = 0;
    issue(close_command(1));
    wait_free(0);
    wait_free(1);
  endtask

  // wrong-tag header on lane 3, then a mask write
  task automatic header_before_mask(int offset, logic [31:0] mask);
    engine[3].queue.push_back(fragment_with_tag(0, 2, 1, chunk_tag(stripe_base[0], 6, 1)));
    wait_word(3, 1);
    wait_cycles(offset);
    issue(config_command(REG_EVENT_MASK, mask));
    wait_lanes_idle();
  endtask

  task automatic run_event_mask();
    sre_fragment faulty;
    sre_fragment no_fragment [LANES];
    int          kept;
    int          lost;
    int          unmasked_lost;
    int          offsets [$];
    int          unseen;

    issue(config_command(REG_FILL_TIMEOUT, 32'd0));

    // bursts of an early close, unmasked and then masked
    event_burst(32'h0000_0000, kept, lost);
    $display("config: unmasked burst kept %0d events and lost %0d", kept, lost);
    if (kept != 8 || lost == 0) begin
      fail($sformatf("unmasked burst kept %0d events and lost %0d, expected 8 kept and some lost", kept, lost));
    end

    // the next event carries the lost flag
    void'(model.forgive_lost_events());
    issue(config_command(8'h03, 32'd0));
    wait_cycles(QUIET_MARGIN);

    // LATE, DISCARD and HDR_SLOT masked: every HDR_TAG and CMD_REJECT is kept
    event_burst(32'h0000_0032, kept, lost);
    unmasked_lost = model.events_left(EV_HDR_TAG) + model.events_left(EV_CMD_REJECT);
    $display("FIGURE unmasked_events_lost %0d", unmasked_lost);
    if (kept != 8 || lost != 0) begin
      fail($sformatf("masked burst kept %0d events and lost %0d, of them %0d HDR_TAG and CMD_REJECT, expected 8 and none",
                     kept, lost, unmasked_lost));
      void'(model.forgive_lost_events());
    end

    // masked events set no lost flag either
    issue(config_command(8'h03, 32'd0));

    // every bit of the mask set: FRAMING is still reported
    issue(config_command(REG_EVENT_MASK, 32'hFFFF_FFFF));
    issue(64'd0);
    faulty          = fragment_of(1, 4, 1);
    faulty.last[20] = 1'b1;
    engine[13].queue.push_back(faulty);
    wait_lanes_idle();
    if (model.events_left(EV_FRAMING) != 0) begin
      fail("FRAMING was not reported with every bit of the mask set");
    end
    reset_lane(13, 12.0, 1'b0, 1'b0);

    // A header with a wrong tag is sent a few cycles before each mask write,
    // so its HDR_TAG can reach the top on either side of the change, and the
    // model takes either outcome. The offsets spread the attempts around the
    // crossing. A header sent after the write follows the new mask exactly.
    issue(config_command(REG_EVENT_MASK, 32'h0000_0000));
    open_slot(0, random_base());
    offsets = '{16, 18, 20, 22};
    foreach (offsets[i]) begin
      header_before_mask(offsets[i], i % 2 == 0 ? 32'h0000_0004 : 32'h0000_0000);
      wait_cycles(QUIET_MARGIN);
      unseen = model.settle_events();
      $display("config: HDR_TAG sent %0d cycles before the mask write of %02h met the %0s mask",
               offsets[i], i % 2 == 0 ? 8'h04 : 8'h00, (unseen != 0) == (i % 2 == 0) ? "new" : "old");
      engine[3].queue.push_back(fragment_with_tag(0, 2, 1, chunk_tag(stripe_base[0], 6, 1)));
      wait_lanes_idle();
      void'(model.settle_events());
    end

    // a core reset clears the mask
    issue(config_command(REG_EVENT_MASK, 32'h0000_0044));
    issue(64'd0);
    wait_cycles(QUIET_MARGIN);
    reset_core(12, 64'd1, '0, no_fragment);
    wait_cycles(OPEN_MARGIN);
    open_slot(0, random_base());
    engine[3].queue.push_back(fragment_with_tag(0, 2, 1, chunk_tag(stripe_base[0], 6, 1)));
    wait_lanes_idle();
    if (model.events_left() != 0) begin
      fail("events of codes masked before the core reset were not reported after it");
    end
    issue(close_command(0));
    wait_free(0);

    // The mask write is the first command after a core reset, and a rejected
    // command follows in the next cycle. Its CMD_REJECT is the first event
    // word that a mask written after the reset can meet, and it must be
    // masked. Clearing the mask the same way lets the next one through.
    reset_core(12, config_command(REG_EVENT_MASK, 32'h0000_0040), '0, no_fragment);
    issue({4'd4, 60'd0});
    if (command_accepted_at != command_previous_at + 1) begin
      fail("the mask write and the command behind it were not accepted in consecutive cycles after the core reset");
    end
    issue_pair(config_command(REG_EVENT_MASK, 32'h0000_0000), {4'd4, 60'd0});
    wait_cycles(QUIET_MARGIN);
  endtask

  // ==========================================================================
  // Run: config, DISCARD mask
  // ==========================================================================
  // A read retry on lanes 0 to 5 sends every fragment of chunks 0 to 3 again
  // (24 repeats of good fragments), while lanes 8 to 11 send headers with a
  // wrong tag. The status stream is held until every event is formed.
  // Returns the events kept and the events lost.
  task automatic retry_burst(logic [31:0] mask, output int kept, output int lost);
    int seen_before;

    issue(config_command(REG_EVENT_MASK, mask));
    open_slot(0, random_base());
    build_stripe(0);
    for (int n = 0; n < LANES; n++) begin
      engine[n].queue.push_back(stripe[n]);
    end
    wait_lanes_idle();

    seen_before = model.events_seen;
    status_mode = 2;
    for (int n = 0; n < 6; n++) begin
      for (int f = 0; f < 4; f++) begin
        engine[n].queue.push_back(fragment_of(0, n % 4, f));
      end
    end
    for (int n = 8; n < 12; n++) begin
      engine[n].queue.push_back(fragment_with_tag(0, 2, n % 4, chunk_tag(stripe_base[0], 6, n % 4)));
    end
    wait_lanes_idle();

    status_mode = 0;
    wait_cycles(QUIET_MARGIN);
    kept = model.events_seen - seen_before;
    lost = model.events_left();
  endtask

  task automatic finish_stripe(int slot);
    for (int n = 16; n < FRAGMENTS; n++) begin
      engine[n - 16].queue.push_back(stripe[n]);
    end
    wait_free(slot);
  endtask

  // Repeats on lanes 0 to 3 and 8 to 11 are on their way when the mask is
  // written, and their records reach the scoreboard one by one around the
  // write. Returns how many met the new mask.
  task automatic repeats_across_mask(int offset, logic [31:0] mask, output int met_new);
    int lanes [$];
    int unseen;

    lanes = '{0, 1, 2, 3, 8, 9, 10, 11};
    foreach (lanes[i]) begin
      engine[lanes[i]].queue.push_back(fragment_of(0, i / 4, i % 4));
    end
    wait_lanes_idle(0);
    wait_cycles(offset);
    issue(config_command(REG_EVENT_MASK, mask));
    wait_cycles(QUIET_MARGIN);
    unseen  = model.settle_events();
    met_new = mask[8] ? unseen : lanes.size() - unseen;
  endtask

  // The CRC word of a repeat leaves lane 3 the given number of cycles before
  // STRIPE_CLOSE of its slot. Below about 13 cycles the close reaches the
  // partition before it reads the CRC word, and the repeat ends as LATE.
  // Returns the DISCARD events reported.
  task automatic repeat_across_close(int offset, output int reported);
    int seen_before;

    open_slot(0, random_base());
    engine[3].queue.push_back(fragment_of(0, 0, 0));
    wait_lanes_idle();
    seen_before = model.events_seen;
    engine[3].queue.push_back(fragment_of(0, 0, 0));
    wait_lanes_idle(0);
    wait_cycles(offset);
    issue(close_command(0));
    wait_free(0);
    reported = model.events_seen - seen_before;
    void'(model.settle_events());
  endtask

  // Bits 8 and 1 are set and every lane is busy when the core reset comes:
  // lanes 0 to 7 inside repeats, lanes 8 to 11 inside fragments of the
  // second round. Slot 0 opens again from the last cycle of the reset, and
  // lanes 12 to 15 send a header of the free slot 1 from the first lane edge
  // after it (HDR_SLOT), then a fragment of chunk 6 and its repeat.
  task automatic reset_with_repeats();
    sre_fragment first_fragment [LANES];
    logic [31:0] base;

    issue(config_command(REG_EVENT_MASK, 32'h0000_0102));
    base = random_base();
    open_slot(0, base);
    build_stripe(0);
    for (int n = 0; n < LANES; n++) begin
      engine[n].queue.push_back(stripe[n]);
    end
    wait_lanes_idle();

    for (int n = 0; n < 8; n++) begin
      engine[n].queue.push_back(fragment_of(0, n / 4, n % 4));
    end
    for (int n = 8; n < 12; n++) begin
      engine[n].queue.push_back(stripe[n + 8]);
    end
    wait_word(0, 30);
    for (int n = 12; n < LANES; n++) begin
      first_fragment[n] = fragment_of(1, n % 8, n % 4);
    end
    reset_core(12, open_command(0, base), 16'hF000, first_fragment);
    for (int n = 12; n < LANES; n++) begin
      engine[n].queue.push_back(fragment_of(0, 6, n % 4));
      engine[n].queue.push_back(fragment_of(0, 6, n % 4));
    end
    wait_lanes_idle();
    if (model.events_left(EV_HDR_SLOT) != 0 || model.events_left(EV_DISCARD) != 0) begin
      fail($sformatf("%0d HDR_SLOT and %0d DISCARD events after the core reset were not reported",
                     model.events_left(EV_HDR_SLOT), model.events_left(EV_DISCARD)));
    end

    issue(close_command(0));
    wait_free(0);
  endtask

  task automatic run_discard_mask();
    int errors_before;
    int kept;
    int lost;
    int met_new;
    int met_old;
    int reported;
    int shown;
    int hidden;
    int offsets [$];

    errors_before = errors;

    // the core resets of the event mask cases cleared the seed
    engine_seed = '0;

    // retry bursts without bit 8, with it, and with bit 5 as well
    retry_burst(32'h0000_0000, kept, lost);
    $display("config: retry burst without bit 8 kept %0d events and lost %0d", kept, lost);
    if (kept != 8 || lost != 20) begin
      fail($sformatf("retry burst without bit 8 kept %0d events and lost %0d, expected 8 and 20", kept, lost));
    end
    void'(model.forgive_lost_events());
    issue(config_command(8'h03, 32'd0));
    finish_stripe(0);

    retry_burst(32'h0000_0100, kept, lost);
    $display("config: retry burst with bit 8 kept %0d events and lost %0d", kept, lost);
    if (kept != 4 || lost != 0) begin
      fail($sformatf("retry burst with bit 8 kept %0d events and lost %0d, expected the 4 HDR_TAG and none", kept, lost));
    end
    void'(model.settle_events());
    finish_stripe(0);

    retry_burst(32'h0000_0120, kept, lost);
    $display("config: retry burst with bits 8 and 5 kept %0d events and lost %0d", kept, lost);
    if (kept != 4 || lost != 0) begin
      fail($sformatf("retry burst with bits 8 and 5 kept %0d events and lost %0d, expected the 4 HDR_TAG and none", kept, lost));
    end
    void'(model.settle_events());
    finish_stripe(0);

    // Bit 8 set and cleared in turn with repeats on their way. A repeat
    // sent after the write follows the new mask.
    issue(config_command(REG_EVENT_MASK, 32'h0000_0000));
    open_slot(0, random_base());
    build_stripe(0);
    for (int n = 0; n < 8; n++) begin
      engine[n].queue.push_back(stripe[n]);
    end
    wait_lanes_idle();
    met_old = 0;
    met_new = 0;
    offsets = '{12, 16, 18, 20, 24};
    foreach (offsets[i]) begin
      int count;
      repeats_across_mask(offsets[i], i % 2 == 0 ? 32'h0000_0100 : 32'h0000_0000, count);
      $display("config: of 8 repeats sent %0d cycles before the mask write of %03h, %0d met the new mask",
               offsets[i], i % 2 == 0 ? 12'h100 : 12'h000, count);
      met_new += count;
      met_old += 8 - count;
      engine[3].queue.push_back(fragment_of(0, 0, 3));
      wait_lanes_idle();
      if (model.events_left() != 0) begin
        fail("a repeat sent after the mask write did not follow the new mask");
      end
      void'(model.settle_events());
    end
    if (met_new == 0 || met_old == 0) begin
      fail($sformatf("the mask writes did not cross the repeats: %0d met the new mask and %0d the old", met_new, met_old));
    end
    issue(config_command(REG_EVENT_MASK, 32'h0000_0000));
    for (int n = 8; n < FRAGMENTS; n++) begin
      engine[n % LANES].queue.push_back(stripe[n]);
    end
    wait_free(0);

    // repeats racing STRIPE_CLOSE: reason 0 is reported under bit 8 alone
    issue(config_command(REG_EVENT_MASK, 32'h0000_0100));
    shown   = 0;
    hidden  = 0;
    offsets = '{15, 17, 19, 21};
    foreach (offsets[i]) begin
      repeat_across_close(offsets[i], reported);
      $display("config: repeat sent %0d cycles before STRIPE_CLOSE with bit 8 was %0s",
               offsets[i], reported != 0 ? "reported" : "hidden");
      shown  += reported;
      hidden += reported == 0;
    end
    if (shown == 0 || hidden == 0) begin
      fail($sformatf("the closes did not cross the repeats: %0d reported as reason 0 and %0d hidden", shown, hidden));
    end

    issue(config_command(REG_EVENT_MASK, 32'h0000_0120));
    repeat_across_close(15, reported);
    repeat_across_close(21, reported);

    // a core reset in mid-traffic clears bit 8
    reset_with_repeats();

    if (model.events_left() != 0) begin
      fail($sformatf("%0d expected events were not seen:%s", model.events_left(), model.describe_expected_events()));
    end
    $display("FIGURE discard_mask_mismatches %0d", errors - errors_before);
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  // Eight lanes are inside their second of four fragments of a stripe when
  // the core reset comes; the other eight get a header for the other slot
  // in the first cycle after it, and the stripe's slot is opened again by a
  // command offered from the last cycle of the reset. With pause, the busy
  // lanes hold inside their second fragment until their FIFOs are empty,
  // because only then is the fragment that the core side has in progress
  // known at the ports.
  task automatic reset_while_busy(int slot, int first_busy, bit stop_clock = 1'b0, bit pause = 1'b0);
    sre_fragment first_fragment [LANES];
    sre_fragment sent_first [LANES];
    sre_fragment sent_second [LANES];
    logic [31:0] base;
    int          busy_lanes [$];
    bit [LANES-1:0] idle_lanes;

    base = random_base();
    open_slot(slot, base);
    build_stripe(slot);
    idle_lanes = '1;
    for (int n = first_busy; n < first_busy + 8; n++) begin
      busy_lanes.push_back(n);
      idle_lanes[n] = 1'b0;
    end
    spread_list(busy_lanes);
    foreach (busy_lanes[i]) begin
      sent_first[busy_lanes[i]]  = engine[busy_lanes[i]].queue[0];
      sent_second[busy_lanes[i]] = engine[busy_lanes[i]].queue[1];
      if (pause) begin
        sent_second[busy_lanes[i]].hold_at = 30;
      end
    end
    if (pause) begin
      foreach (busy_lanes[i]) begin
        wait_holding(busy_lanes[i]);
      end
      wait_cycles(QUIET_MARGIN);
    end
    while (engine[first_busy].queue.size() > 2 || engine[first_busy].index < 25) begin
      @(posedge host_clk);
    end
    foreach (busy_lanes[i]) begin
      if (engine[busy_lanes[i]].current != sent_second[busy_lanes[i]] ||
          engine[busy_lanes[i]].index < 10 || engine[busy_lanes[i]].index > 56) begin
        fail($sformatf("lane %0d was not inside its second fragment at the core reset", busy_lanes[i]));
      end
    end

    for (int n = 0; n < LANES; n++) begin
      if (idle_lanes[n]) begin
        first_fragment[n] = fragment_of(1 - slot, n % 8, n % 4);
      end
    end
    reset_core(12, open_command(slot, base), idle_lanes, first_fragment, stop_clock);
    stripe_base[slot] = base;
    if (pause) begin
      foreach (busy_lanes[i]) begin
        engine[busy_lanes[i]].release_hold();
      end
      foreach (busy_lanes[i]) begin
        while (engine[busy_lanes[i]].holding) begin
          @(posedge host_clk);
        end
        sent_second[busy_lanes[i]].hold_at = -1;
      end
    end

    // the open stripe was lost: what was sent of it goes again
    foreach (busy_lanes[i]) begin
      engine[busy_lanes[i]].queue.push_back(sent_first[busy_lanes[i]]);
      engine[busy_lanes[i]].queue.push_back(sent_second[busy_lanes[i]]);
    end
    wait_free(slot);
    wait_lanes_idle();
  endtask

  task automatic run_core_reset();
    sre_fragment first_fragment [LANES];

    // move every FIFO pointer away from zero
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    open_slot(1, random_base());
    build_stripe(1);
    spread_even();
    wait_free(0);
    wait_free(1);

    reset_while_busy(0, 0);
    reset_while_busy(1, 8);

    // a reset that begins and ends while the core clock is stopped
    reset_while_busy(0, 8, 1'b1);

    // Every lane idle, and headers captured during a long reset. They are
    // read after it while no slot is open, with tags that pass against the
    // cleared base of slot 0, and a CONFIG_WRITE is offered meanwhile.
    fork
      reset_core(60, config_command(REG_FILL_TIMEOUT, 32'd0), '0, first_fragment);
      begin
        wait (core_rst_n === 1'b0);
        for (int n = 4; n < 12; n++) begin
          engine[n].queue.push_back(fragment_with_tag(0, n % 8, n % 4, chunk_tag(32'd0, n % 8, n % 4)));
        end
      end
    join
    wait_lanes_idle();
    if (commands_done != commands_pushed) begin
      fail("CONFIG_WRITE offered at the end of the core reset was not taken");
    end

    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    open_slot(1, random_base());
    build_stripe(1);
    spread_even();
    wait_free(0);
    wait_free(1);
  endtask

  // ==========================================================================
  // Run: lane_reset
  // ==========================================================================
  task automatic run_lane_reset();
    // one lane of each partition reset in mid-fragment and resent
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    wait_word(1, 30);
    reset_lane(1, 15.0, 1'b0, 1'b1);
    wait_word(6, 30);
    reset_lane(6, 2.0, 1'b0, 1'b1);
    wait_free(0);

    open_slot(1, random_base());
    build_stripe(1);
    spread_even();
    wait_word(11, 30);
    reset_lane(11, 10.0, 1'b1, 1'b1);
    wait_word(12, 30);
    reset_lane(12, 15.0, 1'b0, 1'b1);
    wait_free(1);

    // abandoned with no resend, closed by the fill timeout
    issue(config_command(REG_FILL_TIMEOUT, 32'd4000));
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    wait_word(5, 30);
    reset_lane(5, 15.0, 1'b0, 1'b0);
    wait_free(0);
    issue(config_command(REG_FILL_TIMEOUT, 32'd0));

    // abandoned with no resend, closed by STRIPE_CLOSE
    open_slot(1, random_base());
    build_stripe(1);
    spread_even();
    wait_word(14, 30);
    reset_lane(14, 15.0, 1'b0, 1'b0);
    wait_lanes_idle();
    issue(close_command(1));
    wait_free(1);

    // the other ten lanes in turn, each with four fragments to carry
    reset_in_turn(0, '{0, 2, 3, 4, 7});
    reset_in_turn(1, '{8, 9, 10, 13, 15});

    // every lane carries a stripe after its reset, and lane 0 takes a reset
    // shorter than one lane period in mid-fragment
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    wait_word(0, 30);
    reset_lane(0, 2.0, 1'b0, 1'b1);
    wait_free(0);
  endtask

  task automatic reset_in_turn(int slot, int lanes [$]);
    int targets [$];
    open_slot(slot, random_base());
    build_stripe(slot);
    foreach (lanes[i]) begin
      repeat (4) targets.push_back(lanes[i]);
    end
    for (int n = 0; targets.size() < FRAGMENTS; n = (n + 1) % LANES) begin
      if (!(n inside {lanes})) begin
        targets.push_back(n);
      end
    end
    spread_list(targets);
    foreach (lanes[i]) begin
      wait_word(lanes[i], 20);
      reset_lane(lanes[i], 15.0, 1'b0, 1'b1);
    end
    wait_free(slot);
  endtask

  // ==========================================================================
  // Run: uneven
  // ==========================================================================
  // idle cycles inside every third fragment
  function automatic void add_gaps();
    for (int i = 0; i < FRAGMENTS; i += 3) begin
      if (stripe[i] != null) begin
        stripe[i].idle_at     = 1 + $urandom_range(FRAGMENT_WORDS - 2);
        stripe[i].idle_cycles = 1 + $urandom_range(5);
      end
    end
  endfunction

  task automatic run_uneven();
    int lanes [$];
    for (int n = 0; n < LANES; n++) begin
      engine[n].credit_delay = (n * 5) % 17;
    end

    // three fragments on lane 0, one on lane 1, two on every other lane
    open_slot(0, random_base());
    build_stripe(0);
    add_gaps();
    lanes = '{0, 0, 0, 1};
    for (int n = 2; n < LANES; n++) begin
      lanes.push_back(n);
      lanes.push_back(n);
    end
    spread_list(lanes);

    // the whole stripe on the four lanes of one partition
    open_slot(1, random_base());
    build_stripe(1);
    add_gaps();
    lanes = '{0, 1, 2, 3};
    spread_list(lanes);
    wait_free(0);

    // each fragment on a random lane
    open_slot(0, random_base());
    build_stripe(0);
    add_gaps();
    lanes.delete();
    for (int i = 0; i < FRAGMENTS; i++) begin
      lanes.push_back($urandom_range(LANES - 1));
    end
    spread_list(lanes);
    wait_free(1);

    // the upper half of the lanes only, unevenly
    open_slot(1, random_base());
    build_stripe(1);
    add_gaps();
    lanes.delete();
    for (int i = 0; i < FRAGMENTS; i++) begin
      lanes.push_back(8 + $urandom_range(i % 3 == 0 ? 1 : 7));
    end
    spread_list(lanes);
    wait_free(0);
    wait_free(1);
  endtask

  // ==========================================================================
  // Run: repeats, late fragments
  // ==========================================================================
  task automatic late_fragments();
    sre_fragment paused;
    sre_fragment copy;
    logic [31:0] base;

    // a fragment paused after its header and 19 data words
    base = random_base();
    open_slot(0, base);
    build_stripe(0);
    paused         = stripe[2*4+3];
    paused.hold_at = 20;
    stripe[2*4+3]  = null;
    spread_except(16'h0080);
    engine[7].queue.push_back(paused);
    wait_holding(7);
    wait_lanes_idle(QUIET_MARGIN, 16'h0080);

    // close, drain and reopen twice, so the generation bit comes back
    issue(close_command(0));
    wait_free(0);
    open_slot(0, base);
    issue(close_command(0));
    wait_free(0);
    open_slot(0, base);
    if (model.generation[0] != model.latched_generation[7]) begin
      fail("the third stripe of slot 0 has another generation bit than the paused fragment");
    end

    // the paused words arrive in the new stripe, whose own copy is bad
    engine[7].release_hold();
    wait_lanes_idle();
    build_stripe(0);
    replace(2, 3, 2, 1'b0);
    copy          = stripe[2*4+3];
    stripe[2*4+3] = null;
    spread_except(16'h0080);
    engine[7].queue.push_back(copy);
    wait_free(0);

    // same on slot 1 with the new stripe's copy missing, closed by command
    base = random_base();
    open_slot(1, base);
    build_stripe(1);
    paused         = stripe[5*4+0];
    paused.hold_at = 45;
    stripe[5*4+0]  = null;
    spread_except(16'h2000);
    engine[13].queue.push_back(paused);
    wait_holding(13);
    wait_lanes_idle(QUIET_MARGIN, 16'h2000);
    issue(close_command(1));
    wait_free(1);
    open_slot(1, base);
    issue(close_command(1));
    wait_free(1);
    open_slot(1, base);
    engine[13].release_hold();
    wait_lanes_idle();
    build_stripe(1);
    stripe[5*4+0] = null;
    spread_even();
    wait_lanes_idle();
    issue(close_command(1));
    wait_free(1);
  endtask

  // ==========================================================================
  // Run: test_mode
  // ==========================================================================
  // The whole run is in test mode with scan_en low. Lane 3 is reset across
  // one scan_clk edge and lane 9 across two, each inside its second
  // fragment, and a core reset comes while eight lanes pause inside a
  // fragment.
  task automatic run_test_mode();
    open_slot(0, random_base());
    build_stripe(0);
    replace(4, 2, 2, 1'b0);
    spread_even();
    engine[3].queue[1].hold_at = 30;
    engine[9].queue[1].hold_at = 45;
    open_slot(1, random_base());
    build_stripe(1);
    spread_even();
    reset_paused_lane(3, 10.0);
    reset_paused_lane(9, 20.0);
    wait_free(0);
    wait_free(1);

    reset_while_busy(1, 0, 1'b0, 1'b1);
  endtask

  // The lane pauses inside its second fragment until its FIFO is empty,
  // because words still in a FIFO at a lane reset are lost. The FIFO then
  // holds words of the first fragment where the resent words will go, so a
  // core side that reads ahead of the write pointer after the reset is seen.
  task automatic reset_paused_lane(int lane, real width_ns);
    sre_fragment paused;
    wait_holding(lane);
    wait_cycles(QUIET_MARGIN);
    paused = engine[lane].current;
    reset_lane(lane, width_ns, 1'b0, 1'b0);
    paused.hold_at = -1;
    engine[lane].queue.push_front(paused);
  endtask

  // ==========================================================================
  // Helpers of the later runs
  // ==========================================================================
  // Waits for the next edge and lets the bookkeeping of that edge finish.
  task automatic next_cycle();
    @(posedge host_clk);
    #0.1;
  endtask

  task automatic wait_status_offered(int limit = 3000);
    int waited;
    waited = 0;
    while (sts_valid !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        abort($sformatf("no status word was offered within %0d cycles", limit));
      end
    end
  endtask

  // status words taken since the log was cleared: code 0 counts results,
  // a negative field matches any value
  function automatic int count_status(int code, int lane = -1, int chunk = -1, int fragment = -1,
                                      int reason = -1);
    int count;
    count = 0;
    foreach (status_log[i]) begin
      if (code == 0) begin
        if (status_log[i][31:28] == 4'd0) begin
          count++;
        end
      end else if (status_log[i][31:28] == 4'd1 && int'(status_log[i][3:0]) == code &&
                   (lane < 0 || int'(status_log[i][7:4]) == lane) &&
                   (chunk < 0 || int'(status_log[i][11:9]) == chunk) &&
                   (fragment < 0 || int'(status_log[i][13:12]) == fragment) &&
                   (reason < 0 || int'(status_log[i][15:14]) == reason)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string describe_status_log();
    string text;
    text = "";
    foreach (status_log[i]) begin
      text = {text, $sformatf(" %08h", status_log[i])};
    end
    return text;
  endfunction

  // ==========================================================================
  // Run: drain_rate
  // ==========================================================================
  // The fragments of each chunk go out in two random pairs, the first pair of
  // every chunk on the first round of lanes and the second pair on the
  // second, so the eight chunks become ready together at the stripe's end.
  // With hold_crc the second round stops before its CRC words.
  function automatic void spread_together(bit hold_crc);
    int first_round [$];
    int second_round [$];
    int fragments [$];
    for (int c = 0; c < CHUNKS; c++) begin
      fragments = '{0, 1, 2, 3};
      shuffle(fragments);
      first_round.push_back(c * 4 + fragments[0]);
      first_round.push_back(c * 4 + fragments[1]);
      second_round.push_back(c * 4 + fragments[2]);
      second_round.push_back(c * 4 + fragments[3]);
    end
    shuffle(first_round);
    shuffle(second_round);
    for (int n = 0; n < LANES; n++) begin
      engine[n].queue.push_back(stripe[first_round[n]]);
      if (hold_crc) begin
        stripe[second_round[n]].hold_at = FRAGMENT_WORDS - 1;
      end
      engine[n].queue.push_back(stripe[second_round[n]]);
    end
  endfunction

  // Eight chunks ready in the same few cycles leave at 64 cycles a chunk
  // with m_axis_tready high (specification, sections 8.1 and 8.6), so the
  // stripe's 512 beats take 512 consecutive cycles.
  task automatic drain_burst();
    longint beats_before;
    longint first_at;
    longint span;
    int     waited;

    beats_before = drain_beats_taken;
    open_slot(0, random_base());
    build_stripe(0);
    spread_together(1'b1);
    for (int n = 0; n < LANES; n++) begin
      wait_holding(n);
    end
    wait_cycles(QUIET_MARGIN);
    if (drain_beats_taken != beats_before) begin
      fail("a chunk drained before its last fragment was sent");
    end

    for (int n = 0; n < LANES; n++) begin
      engine[n].release_hold();
    end
    waited = 0;
    while (drain_beats_taken == beats_before) begin
      next_cycle();
      waited++;
      if (waited > 2000) begin
        abort("no chunk drained within 2000 cycles of the last CRC words");
      end
    end
    first_at = drain_last_beat_at;
    while (drain_beats_taken < beats_before + CHUNKS * DRAIN_BEATS) begin
      next_cycle();
      if (cycle > first_at + 4 * CHUNKS * DRAIN_BEATS) begin
        abort("the stripe did not drain within four times its beats");
      end
    end
    span = drain_last_beat_at - first_at + 1;
    $display("drain_rate: eight chunks ready together took %0d cycles for %0d beats", span, CHUNKS * DRAIN_BEATS);
    if (span != CHUNKS * DRAIN_BEATS) begin
      fail($sformatf("eight ready chunks took %0d cycles to drain with m_axis_tready high, not %0d",
                     span, CHUNKS * DRAIN_BEATS));
    end
    wait_free(0);
  endtask

  // Full load of the specification, section 8.1, with every slot reopened
  // exactly 100 cycles after its result word, the latest that full load
  // allows. Lane cycles are counted over stripes 1 to 7 as in the workload
  // run, and a cycle without a word counts as lost whether the lane waited
  // for credit or for its next fragment.
  task automatic drain_full_load();
    sre_fragment window_first [LANES];
    sre_fragment window_last [LANES];
    logic [31:0] base;
    longint      sum;
    longint      words;
    longint      cycles;
    longint      stalled;
    longint      starved;
    int          slot;

    for (int s = 0; s < 8; s++) begin
      slot = s % 2;
      base = random_base();
      if (s >= 2) begin
        wait_free(slot);
        issue_at(open_command(slot, base), result_accepted_at[slot] + 100);
      end else begin
        issue(open_command(slot, base));
      end
      if (!model.slot_filling(slot)) begin
        fail($sformatf("STRIPE_OPEN of slot %0d was not taken", slot));
      end
      stripe_base[slot] = base;
      wait_cycles(10);
      build_stripe(slot);
      spread_together(1'b0);
      for (int n = 0; n < LANES; n++) begin
        if (s == 1) begin
          window_first[n] = engine[n].queue[engine[n].queue.size() - 2];
        end
        if (s == 7) begin
          window_last[n] = engine[n].queue[engine[n].queue.size() - 1];
        end
      end
    end
    wait_lanes_idle();
    wait_free(0);
    wait_free(1);

    sum     = 0;
    stalled = 0;
    starved = 0;
    for (int n = 0; n < LANES; n++) begin
      words   = window_last[n].end_count - window_first[n].start_count;
      cycles  = window_last[n].end_lane_cycle - window_first[n].start_lane_cycle + 1;
      sum     = sum + words * 1_600_000 / cycles;
      stalled = stalled + window_last[n].end_stalls - window_first[n].start_stalls;
      starved = starved + cycles - words - (window_last[n].end_stalls - window_first[n].start_stalls);
    end
    $display("drain_rate: full load with reopen after 100 cycles, %0d MB/s, %0d lane cycles lost to credits, %0d without a fragment",
             sum / 1000, stalled, starved);
    if (stalled + starved != 0) begin
      fail($sformatf("full load with the slowest reopen lost %0d lane cycles (%0d MB/s), expected none",
                     stalled + starved, sum / 1000));
    end
  endtask

  // Both slots lack one fragment, and the last fragment of each of their 14
  // good chunks waits at its CRC word. The CRC words go out together, and
  // the given number of cycles later a FILL_TIMEOUT below the slots' age
  // closes both at the second edge after it (interface definition, section
  // 4.2). Each rebuilt chunk must then leave within 1,300 cycles of the
  // close (interface definition, section 7.2).
  task automatic rebuild_after_close(int delay);
    sre_fragment held [$];
    sre_fragment early [$];
    int          missing [SLOTS];
    int          last_fragment;
    int          lanes [$];
    longint      wanted;
    longint      closed;
    longint      latency;

    for (int s = 0; s < SLOTS; s++) begin
      open_slot(s, random_base());
      build_stripe(s);
      missing[s] = $urandom_range(CHUNKS - 1);
      stripe[missing[s] * 4 + $urandom_range(3)] = null;
      for (int c = 0; c < CHUNKS; c++) begin
        last_fragment = c == missing[s] ? -1 : $urandom_range(3);
        for (int f = 0; f < 4; f++) begin
          if (stripe[c * 4 + f] == null) begin
            continue;
          end
          if (f == last_fragment) begin
            stripe[c * 4 + f].hold_at = FRAGMENT_WORDS - 1;
            held.push_back(stripe[c * 4 + f]);
          end else begin
            early.push_back(stripe[c * 4 + f]);
          end
        end
      end
    end

    for (int i = 0; i < early.size(); i++) begin
      lanes.push_back(i % LANES);
    end
    shuffle(lanes);
    foreach (early[i]) begin
      engine[lanes[i]].queue.push_back(early[i]);
    end
    lanes.delete();
    for (int n = 0; n < LANES; n++) begin
      lanes.push_back(n);
    end
    shuffle(lanes);
    foreach (held[i]) begin
      engine[lanes[i]].queue.push_back(held[i]);
    end
    for (int i = 0; i < held.size(); i++) begin
      wait_holding(lanes[i]);
    end
    wait_cycles(QUIET_MARGIN);

    for (int i = 0; i < held.size(); i++) begin
      engine[lanes[i]].release_hold();
    end
    wanted = cycle + delay;
    issue_at(config_command(REG_FILL_TIMEOUT, 32'd100), wanted);
    closed = wanted + 2;
    wait_free(0);
    wait_free(1);
    issue(config_command(REG_FILL_TIMEOUT, 32'd0));

    for (int s = 0; s < SLOTS; s++) begin
      if (model.close_cause[s] != CLOSE_TIMEOUT) begin
        fail($sformatf("slot %0d was not closed by the fill timeout", s));
      end
      latency = rebuilt_drained_at[s] - closed;
      if (latency < 0) begin
        fail($sformatf("slot %0d drained no rebuilt chunk after the close", s));
        continue;
      end
      $display("drain_rate: CRC words %0d cycles before the timeout write, rebuilt chunk %0d of slot %0d left %0d cycles after the close at cycle %0d",
               delay, missing[s], s, latency, closed);
      if (latency > 1300) begin
        fail($sformatf("rebuilt chunk of slot %0d left %0d cycles after both slots closed, more than 1300", s, latency));
      end
    end
  endtask

  task automatic run_drain_rate();
    int delays [$];
    drain_burst();
    drain_full_load();
    delays = '{40, 50, 70};
    foreach (delays[i]) begin
      rebuild_after_close(delays[i]);
    end
  endtask

  // ==========================================================================
  // Run: reopen_race
  // ==========================================================================
  // Slot 0 is reopened the given gap after the result word of its stripe A,
  // and a late copy of a fragment of A, with other data, has its header on
  // the lane the given number of core cycles from the open's accept edge.
  // Six headers of the new stripe B are sent around the open as well. The
  // late copy must end as HDR_SLOT or HDR_TAG (interface definition,
  // section 3.3), or at worst as LATE or DISCARD, and never count for B
  // (specification, section 4.2). An early header of B ends as HDR_SLOT when
  // it was checked before the open, else it counts and its second copy is a
  // DISCARD of reason 2. A header of B checked with the slot open passes.
  //
  // The late header leaves at the 20th edge of its lane from the planning
  // cycle. Its lane is the one whose edge falls closest to the given
  // fraction of a core period ahead of a core edge, so that its crossing
  // into the core clock takes the same number of cycles in every round and
  // each offset meets the open one cycle later than the one before.
  task automatic release_at(int lane, real at);
    #(at - $realtime);
    engine[lane].release_hold();
  endtask

  task automatic reopen_round(int gap, int offset, real phase);
    sre_fragment stale;
    sre_fragment own;
    sre_fragment early [$];
    sre_fragment closers [$];
    sre_fragment rest [$];
    int          early_lanes [$];
    int          lanes [$];
    int          chunks [$];
    int          chunk;
    int          fragment;
    int          stale_lane;
    int          own_lane;
    int          pick;
    int          other;
    int          seen;
    int          before_open;
    string       outcome;
    logic [31:0] old_base;
    logic [31:0] new_base;
    real         period;
    real         edge_at;
    real         lead;
    real         distance;
    real         best;
    real         header_time;
    longint      edges;
    longint      header_cycle;
    longint      open_at;
    longint      result_at;

    // stripe A has drained and its result waits
    wait_drained(0);
    wait_status_offered();
    if (sts_data[31:28] != 4'd0) begin
      abort($sformatf("status word %08h waits ahead of the result of slot 0", sts_data));
    end

    // lane and core cycle of the late header
    period = real'(int'(core_period_ns * 1000.0)) / 1000.0;
    next_cycle();
    best = -1.0;
    for (int n = 0; n < LANES; n++) begin
      edge_at  = lane_edge_time[n] + 20 * 5.0;
      edges    = longint'($ceil((edge_at - core_edge_time) / period - 0.0001));
      lead     = core_edge_time + edges * period - edge_at;
      distance = lead > phase * period ? lead - phase * period : phase * period - lead;
      if (distance > period / 2) begin
        distance = period - distance;
      end
      if (best < 0.0 || distance < best) begin
        best         = distance;
        stale_lane   = n;
        header_time  = edge_at;
        header_cycle = cycle + edges;
      end
    end
    open_at   = header_cycle - offset;
    result_at = open_at - gap;

    old_base = stripe_base[0];
    do begin
      new_base = random_base();
    end while (new_base[31:2] == old_base[31:2]);
    chunk         = $urandom_range(CHUNKS - 1);
    fragment      = $urandom_range(3);
    stale         = fragment_of(0, chunk, fragment);
    stale.hold_at = 0;

    // stripe B: six early fragments, a closer for each of their chunks, its
    // own copy of the late fragment and the rest
    stripe_base[0] = new_base;
    build_stripe(0);
    own = stripe[chunk * 4 + fragment];
    stripe[chunk * 4 + fragment] = null;
    for (int c = 0; c < CHUNKS; c++) begin
      if (c != chunk) begin
        chunks.push_back(c);
      end
    end
    shuffle(chunks);
    for (int n = 0; n < LANES; n++) begin
      if (n != stale_lane) begin
        lanes.push_back(n);
      end
    end
    shuffle(lanes);
    own_lane = lanes[6];
    for (int j = 0; j < 6; j++) begin
      pick  = $urandom_range(3);
      other = (pick + 1 + $urandom_range(2)) % 4;
      early.push_back(stripe[chunks[j] * 4 + pick]);
      closers.push_back(stripe[chunks[j] * 4 + other]);
      stripe[chunks[j] * 4 + pick]  = null;
      stripe[chunks[j] * 4 + other] = null;
      early_lanes.push_back(lanes[j]);
    end
    for (int i = 0; i < FRAGMENTS; i++) begin
      if (stripe[i] != null) begin
        rest.push_back(stripe[i]);
      end
    end
    lanes.push_back(stale_lane);

    // outcomes that the race leaves open
    model.uncertain_headers.delete();
    model.uncertain_headers.push_back(stale.word[0]);
    model.allow_event(event_word(EV_HDR_SLOT, stale_lane, 0, chunk, fragment, 0), 32'hF000_3FFF, 1'b0);
    model.allow_event(event_word(EV_HDR_TAG, stale_lane, 0, chunk, fragment, 0), 32'hF000_3FFF, 1'b0);
    model.allow_event(event_word(EV_LATE, stale_lane, 0, chunk, fragment, 0), 32'hF000_3FFF, 1'b0);
    model.allow_event(event_word(EV_DISCARD, stale_lane, 0, chunk, fragment, DISCARD_NOT_FILLING), 32'hF000_FF0F, 1'b1);
    model.allow_event(event_word(EV_DISCARD, stale_lane, 0, chunk, fragment, DISCARD_GENERATION), 32'hF000_FF0F, 1'b1);
    foreach (early[j]) begin
      model.uncertain_headers.push_back(early[j].word[0]);
      model.allow_event(event_word(EV_HDR_SLOT, early_lanes[j], 0, early[j].chunk, early[j].fragment, 0),
                        32'hF000_3FFF, 1'b0);
      model.allow_event(event_word(EV_DISCARD, early_lanes[j], 0, early[j].chunk, early[j].fragment, DISCARD_GOOD),
                        32'hF000_FF0F, 1'b1);
    end

    engine[stale_lane].queue.push_back(stale);
    foreach (early[j]) begin
      early[j].hold_at = 0;
      engine[early_lanes[j]].queue.push_back(early[j]);
    end
    wait_holding(stale_lane);
    foreach (early_lanes[j]) begin
      wait_holding(early_lanes[j]);
    end
    if ($realtime > header_time - 20.0) begin
      abort("the late header could not be placed in time");
    end
    status_log.delete();

    // early headers from three lane cycles before the late one to two after
    fork
      release_at(stale_lane, header_time - 4.5);
      release_at(early_lanes[0], header_time - 19.5);
      release_at(early_lanes[1], header_time - 14.5);
      release_at(early_lanes[2], header_time - 9.5);
      release_at(early_lanes[3], header_time - 4.5);
      release_at(early_lanes[4], header_time + 0.5);
      release_at(early_lanes[5], header_time + 5.5);
      begin
        #(header_time + 0.5 - $realtime);
        if (engine[stale_lane].current != stale || engine[stale_lane].index != 1) begin
          fail($sformatf("the late header did not leave lane %0d at its planned edge", stale_lane));
        end
      end
      begin
        while (cycle < result_at - 2) begin
          next_cycle();
        end
        status_mode = 0;
        issue_at(open_command(0, new_base), open_at);
        if (result_accepted_at[0] != result_at) begin
          fail($sformatf("result of slot 0 accepted at cycle %0d, not %0d", result_accepted_at[0], result_at));
        end
      end
    join

    // the rest of B, and the second copies of the early fragments
    wait_cycles(10);
    engine[own_lane].queue.push_back(own);
    shuffle(lanes);
    foreach (rest[i]) begin
      engine[lanes[i % LANES]].queue.push_back(rest[i]);
    end
    foreach (early[j]) begin
      early[j].hold_at = -1;
      engine[early_lanes[j]].queue.push_back(early[j]);
    end
    wait_lanes_idle();

    // one outcome for the late copy, one for each early fragment
    seen = count_status(EV_HDR_SLOT, stale_lane, chunk, fragment) +
           count_status(EV_HDR_TAG, stale_lane, chunk, fragment) +
           count_status(EV_LATE, stale_lane, chunk, fragment) +
           count_status(EV_DISCARD, -1, chunk, fragment, DISCARD_NOT_FILLING) +
           count_status(EV_DISCARD, -1, chunk, fragment, DISCARD_GENERATION);
    if (count_status(EV_HDR_SLOT, stale_lane, chunk, fragment) != 0) begin
      outcome = "HDR_SLOT";
    end else if (count_status(EV_HDR_TAG, stale_lane, chunk, fragment) != 0) begin
      outcome = "HDR_TAG";
    end else if (seen != 0) begin
      outcome = "LATE or DISCARD";
    end else begin
      outcome = "no event";
    end
    if (seen != 1) begin
      fail($sformatf("late copy of chunk %0d fragment %0d on lane %0d, header %0d cycles from the reopen %0d cycles after the result, gave %0d drop events:%s",
                     chunk, fragment, stale_lane, offset, gap, seen, describe_status_log()));
    end
    if (count_status(EV_DISCARD, -1, chunk, fragment, DISCARD_GOOD) != 0) begin
      fail($sformatf("stripe B's own copy of chunk %0d fragment %0d was discarded as a repeat, so the late copy counted for B",
                     chunk, fragment));
    end
    if (count_status(EV_HDR_TAG) != count_status(EV_HDR_TAG, stale_lane, chunk, fragment)) begin
      fail($sformatf("%0d headers of stripe B with passing tags were dropped with HDR_TAG (late header %0d cycles from the reopen %0d cycles after the result):%s",
                     count_status(EV_HDR_TAG) - count_status(EV_HDR_TAG, stale_lane, chunk, fragment),
                     offset, gap, describe_status_log()));
    end
    before_open = 0;
    foreach (early[j]) begin
      before_open += count_status(EV_HDR_SLOT, early_lanes[j], early[j].chunk, early[j].fragment);
      if (count_status(EV_HDR_SLOT, early_lanes[j], early[j].chunk, early[j].fragment) +
          count_status(EV_HDR_TAG, early_lanes[j], early[j].chunk, early[j].fragment) +
          count_status(EV_DISCARD, -1, early[j].chunk, early[j].fragment, DISCARD_GOOD) != 1) begin
        fail($sformatf("early fragment %0d of chunk %0d on lane %0d is neither dropped before the open nor counted once",
                       early[j].fragment, early[j].chunk, early_lanes[j]));
      end
    end
    $display("reopen_race: reopen %0d cycles after the result, late header at %0d on lane %0d: %s, %0d of 6 early headers before the open",
             gap, offset, stale_lane, outcome, before_open);
    void'(model.settle_events());
    model.uncertain_headers.delete();

    // B completes with the status stream held, for the next round
    status_mode = 2;
    foreach (closers[j]) begin
      engine[early_lanes[j]].queue.push_back(closers[j]);
    end
  endtask

  // Each gap is swept at two lane phases half a core period apart, so that
  // at least one of them keeps clear of the cycle boundary of the crossing.
  task automatic run_reopen_race();
    int  gaps [$];
    real phases [$];
    status_mode = 2;
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    gaps   = '{1, 60};
    phases = '{0.25, 0.75};
    foreach (gaps[g]) begin
      foreach (phases[p]) begin
        for (int offset = -20; offset <= 5; offset++) begin
          reopen_round(gaps[g], offset, phases[p]);
        end
      end
    end
    status_mode = 0;
    wait_free(0);
  endtask

  // ==========================================================================
  // Run: status_room
  // ==========================================================================
  // The status queue keeps eight event entries beside the result words
  // (specification, section 7), and only an event that finds those eight
  // full is dropped, setting bit 16 of the next event word (interface
  // definition, section 5.2).
  task automatic open_and_close(int slot);
    logic [31:0] base;
    base = random_base();
    issue(open_command(slot, base));
    stripe_base[slot] = base;
    issue(close_command(slot));
  endtask

  task automatic reject_burst(int count);
    for (int i = 0; i < count; i++) begin
      issue({4'(4 + i % 4), 60'd0});
    end
  endtask

  // The log must hold the given results first, then rejects of the given
  // opcodes in order, the lost flag on the last one alone when asked for.
  function automatic void check_status_order(string name, int results, int opcodes [$], bit last_lost);
    int index;
    if (status_log.size() != results + opcodes.size()) begin
      fail($sformatf("%s: %0d status words taken, expected %0d results and %0d rejects:%s",
                     name, status_log.size(), results, opcodes.size(), describe_status_log()));
      return;
    end
    for (int i = 0; i < results; i++) begin
      if (status_log[i][31:28] != 4'd0) begin
        fail($sformatf("%s: word %0d is %08h, expected a result:%s", name, i, status_log[i], describe_status_log()));
      end
    end
    foreach (opcodes[k]) begin
      index = results + k;
      if (status_log[index][31:28] != 4'd1 || int'(status_log[index][3:0]) != EV_CMD_REJECT ||
          int'(status_log[index][15:14]) != opcodes[k] % 4) begin
        fail($sformatf("%s: word %0d is %08h, expected CMD_REJECT of opcode %0d:%s",
                       name, index, status_log[index], opcodes[k], describe_status_log()));
      end
      if (status_log[index][16] != (last_lost && k == opcodes.size() - 1)) begin
        fail($sformatf("%s: word %0d is %08h with the lost flag %0s:%s", name, index, status_log[index],
                       status_log[index][16] ? "set" : "clear", describe_status_log()));
      end
    end
    $display("status_room: %s:%s", name, describe_status_log());
  endfunction

  task automatic run_status_room();
    int opcodes [$];
    int lost;

    // one result waits, eight events beside it, one more after
    status_mode = 2;
    status_log.delete();
    open_and_close(0);
    wait_drained(0);
    wait_status_offered();
    wait_cycles(20);
    reject_burst(8);
    wait_cycles(20);
    status_mode = 0;
    wait_cycles(20);
    issue({4'd7, 60'd0});
    wait_cycles(50);
    opcodes = '{4, 5, 6, 7, 4, 5, 6, 7, 7};
    check_status_order("one result and eight rejects held, one more after", 1, opcodes, 1'b0);

    // both results wait, eight events beside them
    status_mode = 2;
    status_log.delete();
    open_and_close(0);
    open_and_close(1);
    wait_drained(0);
    wait_drained(1);
    wait_cycles(50);
    reject_burst(8);
    wait_cycles(20);
    status_mode = 0;
    wait_cycles(50);
    opcodes = '{4, 5, 6, 7, 4, 5, 6, 7};
    check_status_order("two results and eight rejects held", 2, opcodes, 1'b0);

    // nine events held: the ninth is dropped and the next word says so
    status_mode = 2;
    status_log.delete();
    reject_burst(9);
    wait_cycles(20);
    status_mode = 0;
    wait_cycles(50);
    lost = model.forgive_lost_events();
    if (lost != 1) begin
      fail($sformatf("nine rejects held: %0d of them lost, expected 1", lost));
    end
    issue({4'd6, 60'd0});
    wait_cycles(50);
    opcodes = '{4, 5, 6, 7, 4, 5, 6, 7, 6};
    check_status_order("nine rejects held, one more after", 0, opcodes, 1'b1);

    // the same with both results waiting
    status_mode = 2;
    status_log.delete();
    open_and_close(0);
    open_and_close(1);
    wait_drained(0);
    wait_drained(1);
    wait_cycles(50);
    reject_burst(9);
    wait_cycles(20);
    status_mode = 0;
    wait_cycles(50);
    lost = model.forgive_lost_events();
    if (lost != 1) begin
      fail($sformatf("two results and nine rejects held: %0d rejects lost, expected 1", lost));
    end
    issue({4'd5, 60'd0});
    wait_cycles(50);
    opcodes = '{4, 5, 6, 7, 4, 5, 6, 7, 5};
    check_status_order("two results and nine rejects held, one more after", 2, opcodes, 1'b1);
  endtask

  // ==========================================================================
  // Run: framing_owed
  // ==========================================================================
  // A stop of a lane is reported by one FRAMING word, which is neither
  // masked nor dropped, but for the exceptions of the interface definition,
  // section 2.7 (queueing in section 5.2). A stop is owed until its word is
  // in the status queue, so a FRAMING that meets a full queue waits, and a
  // core reset makes every lane that is still stopped report again.
  function automatic sre_fragment fragment_without_first();
    sre_fragment faulty;
    faulty          = fragment_of(0, 2, 1);
    faulty.first[0] = 1'b0;
    return faulty;
  endfunction

  task automatic wait_stopped(int lane);
    int waited;
    waited = 0;
    while (!model.stopped[lane]) begin
      next_cycle();
      waited++;
      if (waited > 1000) begin
        abort($sformatf("lane %0d did not send its faulty header", lane));
      end
    end
  endtask

  task automatic check_framing_words(string name, int lane, int count);
    if (count_status(EV_FRAMING, lane) != count || count_status(EV_FRAMING) != count) begin
      fail($sformatf("%s: %0d FRAMING words for lane %0d and %0d for other lanes, expected %0d and none:%s",
                     name, count_status(EV_FRAMING, lane), lane,
                     count_status(EV_FRAMING) - count_status(EV_FRAMING, lane), count, describe_status_log()));
    end else begin
      $display("framing_owed: %s: %0d FRAMING word for lane %0d", name, count, lane);
    end
  endtask

  task automatic recover_lane(int lane);
    engine[lane].queue.delete();
    reset_lane(lane, 12.0, 1'b0, 1'b0);
    open_slot(0, random_base());
    build_stripe(0);
    spread_even();
    wait_free(0);
  endtask

  task automatic run_framing_owed();
    sre_fragment no_fragment [LANES];
    int          waited;
    int          lost;

    // A: eight rejects fill the event entries and two are dropped before
    // lane 5 stops
    status_mode = 2;
    status_log.delete();
    reject_burst(10);
    wait_cycles(20);
    engine[5].queue.push_back(fragment_without_first());
    wait_stopped(5);
    wait_cycles(300);
    status_budget = 8;
    status_mode   = 0;
    wait_cycles(50);
    for (int i = 0; i < status_log.size(); i++) begin
      if (status_log[i][31:28] != 4'd1 || int'(status_log[i][3:0]) != EV_CMD_REJECT || status_log[i][16]) begin
        fail($sformatf("queued word %0d is %08h, expected a CMD_REJECT without the lost flag", i, status_log[i]));
      end
    end
    if (status_log.size() != 8) begin
      fail($sformatf("%0d of the eight queued words were taken:%s", status_log.size(), describe_status_log()));
    end
    lost = model.forgive_lost_events();
    if (lost != 2) begin
      fail($sformatf("%0d rejects counted as lost, expected 2", lost));
    end
    status_budget = -1;
    waited = 0;
    while (model.events_left(EV_FRAMING) != 0 && waited < 1000) begin
      next_cycle();
      waited++;
    end
    wait_cycles(100);
    check_framing_words("after a full queue", 5, 1);
    recover_lane(5);

    // B: the FRAMING word is offered and not taken when a short core reset
    // comes
    status_mode = 2;
    wait_cycles(50);
    if (sts_valid === 1'b1) begin
      fail($sformatf("status word %08h still waits before the second fault", sts_data));
    end
    engine[5].queue.push_back(fragment_without_first());
    wait_stopped(5);
    wait_status_offered(1000);
    if (sts_data[31:28] != 4'd1 || int'(sts_data[3:0]) != EV_FRAMING || int'(sts_data[7:4]) != 5) begin
      fail($sformatf("status word %08h offered, expected FRAMING of lane 5", sts_data));
    end
    wait_cycles(20);
    status_log.delete();
    reset_core(5, '0, '0, no_fragment);
    status_mode = 0;
    wait_cycles(1000);
    check_framing_words("offered and not taken at a core reset", 5, 1);

    // C: the stop was reported, and the lane is still stopped at the next
    // core reset
    status_log.delete();
    reset_core(4, '0, '0, no_fragment);
    wait_cycles(1000);
    check_framing_words("reported before a core reset", 5, 1);

    // a lane that runs again reports nothing at a core reset
    recover_lane(5);
    status_log.delete();
    reset_core(5, '0, '0, no_fragment);
    wait_cycles(1000);
    check_framing_words("lane reset before the core reset", 5, 0);
    open_slot(1, random_base());
    build_stripe(1);
    spread_even();
    wait_free(1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    cycle               = 0;
    errors              = 0;
    commands_pushed     = 0;
    commands_done       = 0;
    command_accepted_at = 0;
    command_previous_at = 0;
    drain_count         = 0;
    drain_beats_taken   = 0;
    drain_last_beat_at  = 0;
    status_budget       = -1;
    drain_waiting       = 1'b0;
    status_waiting      = 1'b0;
    rebuilds_measured   = 0;
    rebuilds_timed      = 0;
    idle_rebuilds_timed = 0;
    rebuild_cycles_max  = 0;
    close_latency_max   = 0;
    ready_low_cycles    = 0;
    reset_edges         = 0;
    release_edges       = 0;
    power_on            = 1'b1;
    stripe_slot         = 0;
    for (int s = 0; s < SLOTS; s++) begin
      stripe_base[s]        = '0;
      result_accepted_at[s] = 0;
      noted_close[s]        = -1;
      rebuild_pending[s]    = 1'b0;
      rebuild_waits[s]      = 1'b0;
      ready_low_at_close[s] = 0;
      rebuilt_drained_at[s] = -1;
    end
    for (int n = 0; n < LANES; n++) begin
      lane_release_edges[n] = 0;
    end
    core_clock_run      = 1'b1;
    model = new();
    for (int n = 0; n < LANES; n++) begin
      engine[n]          = new(n);
      lane_clock_run[n]  = 1'b1;
      lane_epoch[n]      = 0;
    end
    cmd_valid     = 1'b0;
    cmd_data      = '0;
    sts_ready     = 1'b0;
    m_axis_tready = 1'b0;
    engine_seed   = '0;
    drain_mode    = 0;
    status_mode   = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    test_run = test_name == "test_mode";

    start_up();
    if (test_name == "workload") begin
      run_workload();
    end else if (test_name == "erasure") begin
      run_erasure();
    end else if (test_name == "conflict") begin
      run_conflict();
    end else if (test_name == "backpressure") begin
      run_backpressure();
      run_drain_rate();
      run_status_room();
    end else if (test_name == "header_errors") begin
      run_header_errors();
    end else if (test_name == "repeats") begin
      run_repeats();
      late_fragments();
      run_reopen_race();
    end else if (test_name == "framing") begin
      run_framing();
      run_framing_owed();
    end else if (test_name == "config") begin
      run_config();
      run_event_mask();
      run_discard_mask();
    end else if (test_name == "core_reset") begin
      run_core_reset();
    end else if (test_name == "lane_reset") begin
      run_lane_reset();
    end else if (test_name == "uneven") begin
      run_uneven();
    end else if (test_name == "test_mode") begin
      run_test_mode();
    end else begin
      abort($sformatf("unknown run %s", test_name));
    end
    finish_run();
  end

endmodule
