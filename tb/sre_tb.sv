// ============================================================================
// sre_tb.sv: self-checking top-level testbench of sre_top
// ============================================================================
`timescale 1ns/1ps

module sre_tb;
  import sre_model_pkg::*;
  import sre_tb_pkg::*;

  localparam int OPEN_MARGIN  = 40;
  localparam int QUIET_MARGIN = 300;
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

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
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
  bit           hold_ready;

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
  // never the reverse. Both bounds hold with m_axis_tready high, so a chunk
  // whose drain was held after its close is not timed.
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
    model.advance(cycle);

    // closes of slots with a chunk to rebuild
    for (int s = 0; s < SLOTS; s++) begin
      if (model.state[s] == SLOT_CLOSED && model.closed_at[s] != noted_close[s]) begin
        noted_close[s] = model.closed_at[s];
        if (model.rebuilt_chunk[s] >= 0) begin
          rebuild_waits[s]      = rebuild_pending[1 - s];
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
    sts_ready     <= !hold_ready && next_ready(status_mode);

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
    end else if (test_name == "header_errors") begin
      run_header_errors();
    end else if (test_name == "repeats") begin
      run_repeats();
      late_fragments();
    end else if (test_name == "framing") begin
      run_framing();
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
