// ============================================================================
// sre_scoreboard.sv: slot state, fragment verdicts and chunk readiness
// ============================================================================
module sre_scoreboard (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // record register of the allocator
  input  logic                 record_valid,
  input  logic [1:0]           record_kind,
  input  logic                 record_gen,
  input  logic                 record_slot,
  input  logic [2:0]           record_chunk,
  input  logic [1:0]           record_fragment,
  input  logic [3:0]           record_lane,
  input  logic [3:0]           record_code,
  input  logic                 record_already_good,

  // decoded command
  input  logic                 command_valid,
  input  logic                 command_open,
  input  logic                 command_close,
  input  logic                 command_invalid,
  input  logic [1:0]           command_code,
  input  logic                 command_slot,
  input  logic [31:0]          command_base,
  input  logic [31:0]          fill_timeout,
  // bits 0, 3 and 7 are never set: FRAMING has no mask
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]           event_mask,
  /* verilator lint_on UNUSEDSIGNAL */

  // slot state for the allocator and the partitions
  output logic [1:0]           slot_filling,
  output logic [1:0]           slot_rebuilding,
  output logic [1:0]           slot_gen,
  output logic [1:0][31:0]     slot_base,
  output logic [1:0][31:0]     fragment_good,

  // ready chunk groups: record, close of slot 0, close of slot 1, rebuild
  output logic [3:0]           push_valid,
  output logic [3:0]           push_slot,
  output logic [3:0][7:0]      push_mask,
  output logic [3:0]           push_rebuilt,
  output logic [3:0]           push_erased,

  // rebuild sequencer
  output logic                 rebuild_start_valid,
  output logic                 rebuild_start_slot,
  output logic [2:0]           rebuild_start_chunk,
  input  logic                 rebuild_start_accept,
  input  logic                 rebuild_done,

  // drain
  input  logic                 drained_valid,
  input  logic                 drained_slot,

  // status
  output logic                 record_event_valid,
  output logic [15:0]          record_event_word,
  output logic                 command_event_valid,
  output logic [15:0]          command_event_word,
  output logic [1:0]           result_pending,
  output logic [1:0][16:0]     result_word,
  input  logic [1:0]           result_taken,
  input  logic [1:0]           result_accepted
);

  typedef enum logic [2:0] {
    FREE       = 3'd0,
    FILLING    = 3'd1,
    REBUILDING = 3'd2,
    DRAINING   = 3'd3,
    REPORTING  = 3'd4
  } slot_state_t;

  localparam logic [1:0] KIND_COMPLETION = 2'd1;
  localparam logic [1:0] KIND_EVENT      = 2'd2;

  localparam logic [3:0] EVENT_HDR_SLOT   = 4'd1;
  localparam logic [3:0] EVENT_HDR_TAG    = 4'd2;
  localparam logic [3:0] EVENT_LATE       = 4'd4;
  localparam logic [3:0] EVENT_DISCARD    = 4'd5;
  localparam logic [3:0] EVENT_CMD_REJECT = 4'd6;

  localparam logic [1:0] CAUSE_COMPLETE = 2'd0;
  localparam logic [1:0] CAUSE_CLOSE    = 2'd1;
  localparam logic [1:0] CAUSE_TIMEOUT  = 2'd2;

  // ==========================================================================
  // Fill timer compare
  // ==========================================================================
  // value >= limit, from greater and equal flags merged in pairs
  function automatic logic at_least(input logic [31:0] value, input logic [31:0] limit);
    logic [31:0] greater;
    logic [31:0] equal;
    greater = value & ~limit;
    equal   = ~(value ^ limit);
    for (int level = 0; level < 5; level++) begin
      for (int j = 0; j < (16 >> level); j++) begin
        greater[j] = greater[2*j+1] | (equal[2*j+1] & greater[2*j]);
        equal[j]   = equal[2*j+1] & equal[2*j];
      end
    end
    return greater[0] | equal[0];
  endfunction

  slot_state_t [1:0]       state;
  logic [1:0]              gen;
  logic [1:0][31:0]        received;
  logic [1:0][31:0]        bad;
  logic [1:0]              rebuild_started;

  // ==========================================================================
  // Completion record
  // ==========================================================================
  logic       record_completion;
  logic       record_event;
  logic       record_filling;
  logic       record_gen_ok;
  logic       record_counts;
  logic       record_discard;
  logic [1:0] discard_reason;
  logic [4:0] record_index;

  assign record_completion = record_valid & (record_kind == KIND_COMPLETION);
  assign record_event      = record_valid & (record_kind == KIND_EVENT);
  assign record_filling    = state[record_slot] == FILLING;
  assign record_gen_ok     = record_gen == gen[record_slot];
  assign record_counts     = record_completion & record_filling & record_gen_ok & ~record_already_good;
  assign record_discard    = record_completion & ~record_counts;
  assign record_index      = {record_chunk, record_fragment};

  always_comb begin
    if (!record_filling) begin
      discard_reason = 2'd0;
    end else if (!record_gen_ok) begin
      discard_reason = 2'd1;
    end else begin
      discard_reason = 2'd2;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  logic [1:0]       open_done;
  logic [1:0]       close_done;
  logic [1:0]       close_by_command;
  logic [1:0]       close_many;
  logic [1:0][7:0]  close_erased;
  logic [1:0]       chunk_ready;
  logic [1:0]       rebuild_finished;
  logic [1:0][2:0]  erased_chunk;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [31:0] base;
    logic [31:0] timer;
    logic        expired;
    logic [3:0]  drained_count;
    logic [7:0]  erased;
    logic [1:0]  cause;
    logic        uncorrectable;
    logic        rebuilt;
    logic        pending;

    logic        apply;
    logic [31:0] fragment_bit;
    logic [31:0] received_next;
    logic [31:0] good_now;
    logic [7:0]  chunk_good;
    logic [7:0]  others_good;
    logic        record_chunk_good;
    logic        all_received;
    logic [7:0]  erased_next;
    logic        erased_none;
    logic        erased_one;
    logic [2:0]  erased_index;
    logic        filling;
    logic        close_all;
    logic        close_command;
    logic        close_timeout;

    assign filling = state[s] == FILLING;

    // record applied first
    assign apply         = record_counts & (record_slot == s);
    assign fragment_bit  = 32'd1 << record_index;
    assign received_next = apply ? (received[s] | fragment_bit) : received[s];
    assign all_received  = &received_next;

    // The record changes one fragment, so each chunk's verdict is formed
    // from the registered bits and only the record's chunk is corrected.
    assign good_now = received[s] & ~bad[s];

    always_comb begin
      for (int c = 0; c < 8; c++) begin
        chunk_good[c]  = &good_now[c*4 +: 4];
        others_good[c] = 1'b1;
        for (int f = 0; f < 4; f++) begin
          if (2'(f) != record_fragment) begin
            others_good[c] = others_good[c] & good_now[c*4+f];
          end
        end
      end
    end

    assign record_chunk_good = others_good[record_chunk] & record_code[0];
    assign chunk_ready[s]    = apply & record_chunk_good;

    // erased chunks at a close
    always_comb begin
      erased_index = '0;
      for (int c = 0; c < 8; c++) begin
        if (apply && record_chunk == 3'(c)) begin
          erased_next[c] = ~record_chunk_good;
        end else begin
          erased_next[c] = ~chunk_good[c];
        end
        if (erased_next[c]) begin
          erased_index = 3'(c);
        end
      end
    end

    assign erased_none = erased_next == 8'd0;
    assign erased_one  = ~erased_none & ((erased_next & (erased_next - 8'd1)) == 8'd0);

    // then the command and the timeout
    assign open_done[s]   = command_valid & command_open & (command_slot == s) & (state[s] == FREE);
    assign close_all      = filling & all_received;
    assign close_command  = command_valid & command_close & (command_slot == s) & filling & ~all_received;
    assign close_timeout  = filling & expired & ~all_received & ~close_command;
    assign close_done[s]  = close_command | close_all | close_timeout;
    assign close_by_command[s] = close_command;
    assign close_many[s]  = close_done[s] & ~erased_none & ~erased_one;
    assign close_erased[s] = erased_next;

    assign rebuild_finished[s] = rebuild_done & rebuild_started[s];

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[s]           <= FREE;
        gen[s]             <= 1'b0;
        rebuild_started[s] <= 1'b0;
        pending            <= 1'b0;
      end else begin
        case (state[s])
          FREE: begin
            if (open_done[s]) begin
              state[s] <= FILLING;
              gen[s]   <= ~gen[s];
            end
          end
          FILLING: begin
            if (close_done[s]) begin
              state[s] <= erased_one ? REBUILDING : DRAINING;
            end
          end
          REBUILDING: begin
            if (rebuild_finished[s]) begin
              state[s]           <= DRAINING;
              rebuild_started[s] <= 1'b0;
            end else if (rebuild_start_accept && rebuild_start_slot == s) begin
              rebuild_started[s] <= 1'b1;
            end
          end
          DRAINING: begin
            if (drained_count == 4'd8) begin
              state[s] <= REPORTING;
              pending  <= 1'b1;
            end
          end
          REPORTING: begin
            if (result_taken[s]) begin
              pending <= 1'b0;
            end
            if (result_accepted[s]) begin
              state[s] <= FREE;
            end
          end
          default: begin
            state[s] <= FREE;
          end
        endcase
      end
    end

    // fragment bits
    logic fragment_load;
    logic fragment_clk;

    assign fragment_load = !rst_n || open_done[s] || apply;

    sre_clock_gate u_fragment_gate (
      .clk         (clk),
      .enable      (fragment_load),
      .test_enable (scan_en),
      .gated_clk   (fragment_clk)
    );

    always_ff @(posedge fragment_clk) begin
      if (!rst_n || open_done[s]) begin
        received[s] <= '0;
        bad[s]      <= '0;
      end else begin
        received[s] <= received[s] | fragment_bit;
        bad[s]      <= (bad[s] & ~fragment_bit) | (record_code[0] ? 32'd0 : fragment_bit);
      end
    end

    // stripe base
    logic base_load;
    logic base_clk;

    assign base_load = !rst_n || open_done[s];

    sre_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_load),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      base <= rst_n ? command_base : '0;
    end

    // close result
    always_ff @(posedge clk) begin
      if (filling && close_done[s]) begin
        erased        <= erased_next;
        cause         <= close_all ? CAUSE_COMPLETE : (close_command ? CAUSE_CLOSE : CAUSE_TIMEOUT);
        uncorrectable <= ~erased_none & ~erased_one;
        rebuilt       <= erased_one;
        erased_chunk[s] <= erased_one ? erased_index : 3'd0;
      end
    end

    // fill timer
    // The carries of the increment and the compare are built as prefix
    // trees. The span levels are kept, because synthesis otherwise folds
    // them back into a 32-bit ripple that misses the 833 ps clock.
    (* keep *) logic [4:0][31:0] span;
    logic [31:0] carry;
    logic        timer_full;
    logic        timer_reached;

    for (genvar level = 0; level < 5; level++) begin : g_span
      for (genvar j = 0; j < 32; j++) begin : g_bit
        if (level == 0 && j == 0) begin : g_first
          assign span[level][j] = timer[j];
        end else if (level == 0) begin : g_pair
          assign span[level][j] = timer[j] & timer[j-1];
        end else if (j >= (1 << level)) begin : g_join
          assign span[level][j] = span[level-1][j] & span[level-1][j - (1 << level)];
        end else begin : g_pass
          assign span[level][j] = span[level-1][j];
        end
      end
    end

    assign carry         = {span[4][30:0], 1'b1};
    assign timer_full    = span[4][31];
    assign timer_reached = at_least(timer, fill_timeout);

    // A full timer stays full: the increment wraps to zero there and the
    // OR restores every bit.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer   <= '0;
        expired <= 1'b0;
      end else begin
        if (open_done[s]) begin
          timer <= '0;
        end else if (filling) begin
          timer <= (timer ^ carry) | {32{timer_full}};
        end
        expired <= filling & (fill_timeout != 32'd0) & timer_reached;
      end
    end

    // chunks that left the drain
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drained_count <= '0;
      end else if (open_done[s]) begin
        drained_count <= '0;
      end else if (drained_valid && drained_slot == s) begin
        drained_count <= drained_count + 4'd1;
      end
    end

    assign slot_filling[s]    = filling;
    assign slot_rebuilding[s] = state[s] == REBUILDING;
    assign slot_gen[s]        = gen[s];
    assign slot_base[s]       = base;
    assign fragment_good[s]   = received[s] & ~bad[s];
    assign result_pending[s]  = pending;
    assign result_word[s]     = {gen[s], erased, cause, erased_chunk[s], rebuilt, uncorrectable, 1'(s)};
  end

  // ==========================================================================
  // Rebuild start
  // ==========================================================================
  logic [1:0] rebuild_waiting;

  assign rebuild_waiting[0] = (state[0] == REBUILDING) & ~rebuild_started[0];
  assign rebuild_waiting[1] = (state[1] == REBUILDING) & ~rebuild_started[1];

  assign rebuild_start_valid = |rebuild_waiting;
  assign rebuild_start_slot  = ~rebuild_waiting[0];
  assign rebuild_start_chunk = erased_chunk[rebuild_start_slot];

  // ==========================================================================
  // Ready chunk groups
  // ==========================================================================
  // Registered on their way to the drain. Every group waits the same cycle,
  // so the order in which chunks became ready is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= '0;
    end else begin
      push_valid[0] <= |chunk_ready;
      push_valid[1] <= close_many[0];
      push_valid[2] <= close_many[1];
      push_valid[3] <= |rebuild_finished;
    end
  end

  logic record_push_slot;
  logic rebuild_push_slot;

  always_ff @(posedge clk) begin
    record_push_slot  <= record_slot;
    rebuild_push_slot <= rebuild_finished[1];
    push_mask[0]      <= 8'd1 << record_chunk;
    push_mask[1]      <= close_erased[0];
    push_mask[2]      <= close_erased[1];
    push_mask[3]      <= 8'd1 << erased_chunk[rebuild_finished[1]];
  end

  assign push_slot    = {rebuild_push_slot, 1'b1, 1'b0, record_push_slot};
  assign push_rebuilt = 4'b1000;
  assign push_erased  = 4'b0110;

  // ==========================================================================
  // Events
  // ==========================================================================
  logic command_reject;
  logic record_masked;

  assign command_reject = command_valid
                        & (command_invalid
                        | (command_open & ~(|open_done))
                        | (command_close & ~(|close_by_command)));

  // A masked event is neither queued nor counted as lost
  always_comb begin
    if (record_discard) begin
      record_masked = event_mask[EVENT_DISCARD[2:0]]
                    | (event_mask[8] & record_filling & record_gen_ok);
    end else begin
      case (record_code)
        EVENT_HDR_SLOT: record_masked = event_mask[EVENT_HDR_SLOT[2:0]];
        EVENT_HDR_TAG:  record_masked = event_mask[EVENT_HDR_TAG[2:0]];
        EVENT_LATE:     record_masked = event_mask[EVENT_LATE[2:0]];
        default:        record_masked = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_event_valid  <= 1'b0;
      command_event_valid <= 1'b0;
    end else begin
      record_event_valid  <= (record_event | record_discard) & ~record_masked;
      command_event_valid <= command_reject & ~event_mask[EVENT_CMD_REJECT[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    record_event_word  <= {record_discard ? discard_reason : 2'd0,
                           record_fragment,
                           record_chunk,
                           record_slot,
                           record_lane,
                           record_discard ? EVENT_DISCARD : record_code};
    command_event_word <= {command_code, 2'd0, 3'd0, command_slot, 4'd0, EVENT_CMD_REJECT};
  end

endmodule
