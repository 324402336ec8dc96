// ============================================================================
// sre_model_pkg.sv: reference model of the stripe reassembly engine
// ============================================================================
package sre_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int LANES          = 16;
  localparam int SLOTS          = 2;
  localparam int CHUNKS         = 8;
  localparam int FRAGMENTS      = 32;
  localparam int FRAGMENT_WORDS = 66;
  localparam int DATA_WORDS     = 64;
  localparam int DRAIN_BEATS    = 64;

  localparam logic [3:0] OP_STRIPE_OPEN   = 4'd1;
  localparam logic [3:0] OP_STRIPE_CLOSE  = 4'd2;
  localparam logic [3:0] OP_CONFIG_WRITE  = 4'd3;

  localparam logic [7:0] REG_FILL_TIMEOUT  = 8'h00;
  localparam logic [7:0] REG_SCRAMBLE_SEED = 8'h01;
  localparam logic [7:0] REG_EVENT_MASK    = 8'h02;

  // codes that EVENT_MASK can hide: every one but FRAMING
  localparam logic [6:0] MASKABLE_CODES    = 7'b111_0110;

  // EVENT_MASK bit that hides DISCARD of reason 2 only
  localparam int MASK_DISCARD_GOOD         = 8;

  localparam int EV_HDR_SLOT   = 1;
  localparam int EV_HDR_TAG    = 2;
  localparam int EV_FRAMING    = 3;
  localparam int EV_LATE       = 4;
  localparam int EV_DISCARD    = 5;
  localparam int EV_CMD_REJECT = 6;

  localparam int EXPECT_DUE    = 0;
  localparam int EXPECT_FREE   = 1;
  localparam int EXPECT_MASKED = 2;

  localparam int DISCARD_NOT_FILLING = 0;
  localparam int DISCARD_GENERATION  = 1;
  localparam int DISCARD_GOOD        = 2;

  localparam int CLOSE_COMPLETE = 0;
  localparam int CLOSE_COMMAND  = 1;
  localparam int CLOSE_TIMEOUT  = 2;

  localparam int SLOT_FREE      = 0;
  localparam int SLOT_FILLING   = 1;
  localparam int SLOT_CLOSED    = 2;

  // ==========================================================================
  // Scrambler, CRC and tag rule
  // ==========================================================================
  function automatic logic [63:0] xorshift(logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  // zlib CRC-32, bytes taken from the low end of the word
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++) begin
      value = value ^ {24'd0, word[8*i +: 8]};
      for (int b = 0; b < 8; b++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] chunk_tag(logic [31:0] base, int chunk, int fragment);
    logic [29:0] sector_group;
    sector_group = base[31:2] + 30'(chunk);
    return {sector_group, 2'(fragment)};
  endfunction

  function automatic bit tag_matches(logic [31:0] tag, logic [31:0] base, int chunk);
    logic [29:0] wanted;
    wanted = base[31:2] + 30'(chunk);
    return tag[31:2] == wanted;
  endfunction

  // ==========================================================================
  // Word formats
  // ==========================================================================
  function automatic logic [63:0] header_word(int slot, int chunk, int status, logic [31:0] tag);
    return {tag, 26'd0, 2'(status), 1'(slot), 3'(chunk)};
  endfunction

  function automatic logic [63:0] open_command(int slot, logic [31:0] base);
    return {OP_STRIPE_OPEN, 27'd0, 1'(slot), base};
  endfunction

  function automatic logic [63:0] close_command(int slot);
    return {OP_STRIPE_CLOSE, 27'd0, 1'(slot), 32'd0};
  endfunction

  function automatic logic [63:0] config_command(logic [7:0] register, logic [31:0] value);
    return {OP_CONFIG_WRITE, 12'd0, register, 8'd0, value};
  endfunction

  function automatic logic [7:0] drain_user(int slot, int chunk, bit rebuilt, bit erased);
    return {1'b0, 1'(slot), erased, rebuilt, chunk == 7, 3'(chunk)};
  endfunction

  function automatic logic [31:0] event_word(int code, int lane, int slot, int chunk, int fragment, int reason);
    return {4'd1, 11'd0, 1'b0, 2'(reason), 2'(fragment), 3'(chunk), 1'(slot), 4'(lane), 4'(code)};
  endfunction

  // ==========================================================================
  // Fragment as a channel engine sends it
  // ==========================================================================
  class sre_fragment;
    logic [63:0] word [FRAGMENT_WORDS];
    bit          first [FRAGMENT_WORDS];
    bit          last [FRAGMENT_WORDS];
    int          length;
    int          slot;
    int          chunk;
    int          fragment;
    int          status;
    logic [31:0] tag;

    // engine controls
    int          hold_at;
    int          idle_at;
    int          idle_cycles;

    // engine records
    longint      start_lane_cycle;
    longint      end_lane_cycle;
    longint      start_count;
    longint      end_count;
    longint      start_stalls;
    longint      end_stalls;

    // Clear words come from an xorshift sequence of the pattern, so that a
    // repeat with another pattern carries other data under the same header.
    function new(logic [31:0] seed, int slot_number, int chunk_number, int fragment_number,
                 int decode_status, logic [31:0] lba_tag, logic [63:0] pattern, bit crc_error);
      logic [63:0] key;
      logic [63:0] clear;
      logic [63:0] source;
      logic [31:0] crc;

      slot        = slot_number;
      chunk       = chunk_number;
      fragment    = fragment_number;
      status      = decode_status;
      tag         = lba_tag;
      length      = FRAGMENT_WORDS;
      hold_at     = -1;
      idle_at     = -1;
      idle_cycles = 0;

      word[0]  = header_word(slot, chunk, status, tag);
      key      = {seed, tag};
      source   = pattern ^ 64'h9E37_79B9_7F4A_7C15;
      crc      = 32'hFFFF_FFFF;
      for (int j = 0; j < DATA_WORDS; j++) begin
        source    = xorshift(source);
        clear     = source;
        crc       = crc32_word(crc, clear);
        word[1+j] = clear ^ key;
        key       = xorshift(key);
      end
      crc = ~crc;
      if (crc_error) begin
        crc = crc ^ 32'h0000_0100;
      end
      word[FRAGMENT_WORDS-1] = {tag ^ 32'h5A5A_5A5A, crc};

      for (int i = 0; i < FRAGMENT_WORDS; i++) begin
        first[i] = (i == 0);
        last[i]  = (i == FRAGMENT_WORDS - 1);
      end
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class sre_model;

    // configuration and time
    logic [31:0] fill_timeout;
    logic [31:0] scramble_seed;
    logic [8:0]  event_code_mask;
    longint      now;

    // slots
    int          state [SLOTS];
    logic [31:0] base [SLOTS];
    bit          generation [SLOTS];
    longint      opened_at [SLOTS];
    longint      closed_at [SLOTS];
    int          close_cause [SLOTS];
    bit          received [SLOTS][FRAGMENTS];
    bit          bad [SLOTS][FRAGMENTS];
    logic [63:0] data [SLOTS][FRAGMENTS][DATA_WORDS];
    logic [7:0]  erased [SLOTS];
    int          rebuilt_chunk [SLOTS];
    bit          queued [SLOTS][CHUNKS];
    bit          drained [SLOTS][CHUNKS];
    logic [7:0]  user [SLOTS][CHUNKS];
    logic [31:0] result [SLOTS];
    logic [31:0] result_mask [SLOTS];
    int          stripes_done;
    int          chunks_done;

    // lanes
    int          position [LANES];
    bit          stopped [LANES];
    bit          discarding [LANES];
    bit          passed [LANES];
    bit          late [LANES];
    logic [63:0] header [LANES];
    bit          latched_generation [LANES];
    logic [63:0] key [LANES];
    logic [31:0] crc [LANES];
    logic [63:0] clear [LANES][DATA_WORDS];

    // expected events
    logic [31:0] event_expected [$];
    logic [31:0] event_mask [$];
    bit          event_any_lane [$];
    int          event_expectation [$];
    int          events_seen;
    bit          lost_flag_due;
    bit          lost_flag_free;
    logic [63:0] uncertain_headers [$];

    function new();
      for (int n = 0; n < LANES; n++) begin
        reset_lane(n);
      end
      reset_core();
      now          = 0;
      stripes_done = 0;
      chunks_done  = 0;
      events_seen  = 0;
      for (int s = 0; s < SLOTS; s++) begin
        opened_at[s] = 0;
        closed_at[s] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void reset_core();
      fill_timeout    = '0;
      scramble_seed   = '0;
      event_code_mask = '0;
      for (int s = 0; s < SLOTS; s++) begin
        state[s]         = SLOT_FREE;
        base[s]          = '0;
        generation[s]    = 1'b0;
        erased[s]        = '0;
        rebuilt_chunk[s] = -1;
        for (int c = 0; c < CHUNKS; c++) begin
          queued[s][c]  = 1'b0;
          drained[s][c] = 1'b0;
        end
      end
      event_expected.delete();
      event_mask.delete();
      event_any_lane.delete();
      event_expectation.delete();
      lost_flag_due  = 1'b0;
      lost_flag_free = 1'b0;

      // core side drops the rest of a fragment it had started
      for (int n = 0; n < LANES; n++) begin
        if (position[n] != 0) begin
          discarding[n] = 1'b1;
        end
        passed[n] = 1'b0;
        late[n]   = 1'b0;
      end

      // A lane stays stopped across a core reset, and its stop is owed
      // again to the cleared status queue.
      for (int n = 0; n < LANES; n++) begin
        if (stopped[n]) begin
          expect_event(event_word(EV_FRAMING, n, 0, 0, 0, 0), 32'hF000_00FF, 1'b0);
        end
      end
    endfunction

    function void reset_lane(int lane);
      position[lane]   = 0;
      stopped[lane]    = 1'b0;
      discarding[lane] = 1'b0;
      passed[lane]     = 1'b0;
      late[lane]       = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Time and fill timeout
    // ------------------------------------------------------------------------
    function void advance(longint cycle);
      now = cycle;
      for (int s = 0; s < SLOTS; s++) begin
        if (state[s] == SLOT_FILLING && fill_timeout != 0 && now >= opened_at[s] + longint'(fill_timeout)) begin
          close_slot(s, CLOSE_TIMEOUT);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Commands, taken at the handshake
    // ------------------------------------------------------------------------
    function void command(logic [63:0] word);
      logic [3:0] opcode;
      int         slot;
      opcode = word[63:60];
      slot   = int'(word[32]);
      case (opcode)
        OP_STRIPE_OPEN: begin
          if (state[slot] == SLOT_FREE) begin
            open_slot(slot, word[31:0]);
          end else begin
            expect_reject(opcode);
          end
        end
        OP_STRIPE_CLOSE: begin
          if (state[slot] == SLOT_FILLING) begin
            close_slot(slot, CLOSE_COMMAND);
          end else begin
            expect_reject(opcode);
          end
        end
        OP_CONFIG_WRITE: begin
          if (word[47:40] == REG_FILL_TIMEOUT) begin
            fill_timeout = word[31:0];
          end else if (word[47:40] == REG_SCRAMBLE_SEED) begin
            scramble_seed = word[31:0];
          end else if (word[47:40] == REG_EVENT_MASK) begin
            change_event_mask({word[MASK_DISCARD_GOOD], 1'b0, word[6:0] & MASKABLE_CODES});
          end else begin
            expect_reject(opcode);
          end
        end
        default: begin
          expect_reject(opcode);
        end
      endcase
    endfunction

    // The new mask meets every event word formed from two cycles after the
    // command, so it decides each event raised from now on. A partition
    // event or DISCARD raised before and not yet seen may still be on its
    // way to the scoreboard, and may meet either mask. A CMD_REJECT raised
    // before has already met the old one.
    function void change_event_mask(logic [8:0] mask);
      foreach (event_expected[i]) begin
        if (int'(event_expected[i][3:0]) != EV_CMD_REJECT &&
            expectation_under(mask, event_expected[i], event_mask[i]) !=
            expectation_under(event_code_mask, event_expected[i], event_mask[i])) begin
          event_expectation[i] = EXPECT_FREE;
        end
      end
      event_code_mask = mask;
    endfunction

    // Bit 8 hides a DISCARD of reason 2 as well. A DISCARD whose compare
    // mask leaves out bit 15 may come as reason 0 or 2, and so may be
    // hidden under one and reported under the other.
    function int expectation_under(logic [8:0] mask, logic [31:0] word, logic [31:0] compare);
      bit hidden_good;
      bit hidden_other;
      if (int'(word[3:0]) != EV_DISCARD) begin
        return mask[word[2:0]] ? EXPECT_MASKED : EXPECT_DUE;
      end
      hidden_other = mask[EV_DISCARD];
      hidden_good  = mask[EV_DISCARD] || mask[MASK_DISCARD_GOOD];
      if (compare[15] && int'(word[15:14]) != DISCARD_GOOD) begin
        return hidden_other ? EXPECT_MASKED : EXPECT_DUE;
      end
      if (compare[15] || hidden_good == hidden_other) begin
        return hidden_good ? EXPECT_MASKED : EXPECT_DUE;
      end
      return EXPECT_FREE;
    endfunction

    function void expect_reject(logic [3:0] opcode);
      expect_event(event_word(EV_CMD_REJECT, 0, 0, 0, 0, int'(opcode[1:0])), 32'hF000_C0FF, 1'b0);
    endfunction

    function void open_slot(int slot, logic [31:0] lba);
      state[slot]         = SLOT_FILLING;
      base[slot]          = lba;
      generation[slot]    = !generation[slot];
      opened_at[slot]     = now;
      erased[slot]        = '0;
      rebuilt_chunk[slot] = -1;
      for (int i = 0; i < FRAGMENTS; i++) begin
        received[slot][i] = 1'b0;
        bad[slot][i]      = 1'b0;
      end
      for (int c = 0; c < CHUNKS; c++) begin
        queued[slot][c]  = 1'b0;
        drained[slot][c] = 1'b0;
      end
      watch_slot(slot);
    endfunction

    // A lane that passed a header of this slot loses the rest of its fragment.
    function void watch_slot(int slot);
      for (int n = 0; n < LANES; n++) begin
        if (passed[n] && int'(header[n][3]) == slot) begin
          late[n] = 1'b1;
        end
      end
    endfunction

    function void close_slot(int slot, int cause);
      int count;
      state[slot]       = SLOT_CLOSED;
      close_cause[slot] = cause;
      closed_at[slot]   = now;
      erased[slot]      = '0;
      for (int i = 0; i < FRAGMENTS; i++) begin
        if (!received[slot][i] || bad[slot][i]) begin
          erased[slot][i/4] = 1'b1;
        end
      end
      watch_slot(slot);
      race_close(slot);

      count = $countones(erased[slot]);
      for (int c = 0; c < CHUNKS; c++) begin
        if (erased[slot][c]) begin
          if (count == 1) begin
            rebuilt_chunk[slot] = c;
          end
          queued[slot][c] = 1'b1;
          user[slot][c]   = drain_user(slot, c, count == 1, count > 1);
        end
      end

      result[slot]      = {4'd0, 11'd0, generation[slot], erased[slot], 2'(cause),
                           3'(rebuilt_chunk[slot] < 0 ? 0 : rebuilt_chunk[slot]), count == 1, count > 1, 1'(slot)};
      result_mask[slot] = (count == 1) ? 32'hFFFF_FFFF : 32'hFFFF_FFC7;
    endfunction

    // A repeat of a good fragment whose record is still on its way meets the
    // scoreboard before the close (reason 2, under its mask at that time) or
    // after it (reason 0, which bit 8 does not hide). The model cannot tell
    // which records are still on their way, so every DISCARD of reason 2 of
    // the slot not yet seen takes both outcomes.
    function void race_close(int slot);
      bit good_shown;
      bit good_hidden;
      bit closed_shown;
      bit closed_hidden;
      foreach (event_expected[i]) begin
        if (int'(event_expected[i][3:0]) == EV_DISCARD && int'(event_expected[i][8]) == slot &&
            int'(event_expected[i][15:14]) == DISCARD_GOOD && event_mask[i][15]) begin
          good_shown   = event_expectation[i] != EXPECT_MASKED;
          good_hidden  = event_expectation[i] != EXPECT_DUE;
          closed_shown  = !event_code_mask[EV_DISCARD];
          closed_hidden = event_code_mask[EV_DISCARD];
          if (good_shown && closed_shown) begin
            event_mask[i][15] = 1'b0;
          end else if (closed_shown) begin
            event_expected[i][15:14] = 2'(DISCARD_NOT_FILLING);
          end
          if (!(good_shown || closed_shown)) begin
            event_expectation[i] = EXPECT_MASKED;
          end else if (good_hidden || closed_hidden) begin
            event_expectation[i] = EXPECT_FREE;
          end else begin
            event_expectation[i] = EXPECT_DUE;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Lane words, taken when the engine drives them
    // ------------------------------------------------------------------------
    function void lane_word(int lane, logic [63:0] word, bit first, bit last);
      int at;
      bit fault;
      if (stopped[lane]) begin
        return;
      end
      at = position[lane];
      if (at == 0) begin
        fault = !first || last;
      end else if (at == FRAGMENT_WORDS - 1) begin
        fault = first || !last;
      end else begin
        fault = first || last;
      end
      if (fault) begin
        framing(lane);
        return;
      end

      if (at == 0) begin
        take_header(lane, word);
        position[lane] = 1;
      end else if (at < FRAGMENT_WORDS - 1) begin
        if (passed[lane]) begin
          clear[lane][at-1] = word ^ key[lane];
          crc[lane]         = crc32_word(crc[lane], clear[lane][at-1]);
          key[lane]         = xorshift(key[lane]);
        end
        position[lane] = at + 1;
      end else begin
        position[lane] = 0;
        if (passed[lane] && !discarding[lane]) begin
          finish_fragment(lane, word[31:0] == ~crc[lane], 1'b0);
        end
        passed[lane]     = 1'b0;
        discarding[lane] = 1'b0;
      end
    endfunction

    function void take_header(int lane, logic [63:0] word);
      int          slot;
      int          chunk;
      logic [31:0] tag;
      slot   = int'(word[3]);
      chunk  = int'(word[2:0]);
      tag    = word[63:32];
      header[lane]     = word;
      passed[lane]     = 1'b0;
      late[lane]       = 1'b0;
      discarding[lane] = 1'b0;
      if (state[slot] != SLOT_FILLING) begin
        expect_fragment_event(lane, event_word(EV_HDR_SLOT, lane, slot, chunk, int'(tag[1:0]), 0), 32'hF000_3FFF, 1'b0);
      end else if (!tag_matches(tag, base[slot], chunk)) begin
        expect_fragment_event(lane, event_word(EV_HDR_TAG, lane, slot, chunk, int'(tag[1:0]), 0), 32'hF000_3FFF, 1'b0);
      end else begin
        passed[lane]             = 1'b1;
        latched_generation[lane] = generation[slot];
        key[lane]                = {scramble_seed, tag};
        crc[lane]                = 32'hFFFF_FFFF;
      end
    endfunction

    function void framing(int lane);
      stopped[lane] = 1'b1;
      expect_event(event_word(EV_FRAMING, lane, 0, 0, 0, 0), 32'hF000_00FF, 1'b0);
      if (position[lane] != 0 && passed[lane] && !discarding[lane]) begin
        finish_fragment(lane, 1'b0, 1'b1);
      end
      passed[lane]   = 1'b0;
      position[lane] = 0;
    endfunction

    // completion record, or LATE in its place
    function void finish_fragment(int lane, bit crc_ok, bit framing_fault);
      int slot;
      int chunk;
      int fragment;
      int index;
      bit good;
      slot     = int'(header[lane][3]);
      chunk    = int'(header[lane][2:0]);
      fragment = int'(header[lane][33:32]);
      index    = chunk * 4 + fragment;
      good     = header[lane][5:4] < 2 && crc_ok && !framing_fault;

      if (late[lane]) begin
        expect_fragment_event(lane, event_word(EV_LATE, lane, slot, chunk, fragment, 0), 32'hF000_3FFF, 1'b0);
        return;
      end

      if (state[slot] != SLOT_FILLING) begin
        expect_fragment_event(lane, event_word(EV_DISCARD, lane, slot, chunk, fragment, DISCARD_NOT_FILLING), 32'hF000_FF0F, 1'b1);
      end else if (latched_generation[lane] != generation[slot]) begin
        expect_fragment_event(lane, event_word(EV_DISCARD, lane, slot, chunk, fragment, DISCARD_GENERATION), 32'hF000_FF0F, 1'b1);
      end else if (received[slot][index] && !bad[slot][index]) begin
        expect_fragment_event(lane, event_word(EV_DISCARD, lane, slot, chunk, fragment, DISCARD_GOOD), 32'hF000_FF0F, 1'b1);
      end else begin
        received[slot][index] = 1'b1;
        bad[slot][index]      = !good;
        if (good) begin
          for (int j = 0; j < DATA_WORDS; j++) begin
            data[slot][index][j] = clear[lane][j];
          end
          if (chunk_good(slot, chunk)) begin
            queued[slot][chunk] = 1'b1;
            user[slot][chunk]   = drain_user(slot, chunk, 1'b0, 1'b0);
          end
        end
        if (all_received(slot)) begin
          close_slot(slot, CLOSE_COMPLETE);
        end
      end
    endfunction

    function bit chunk_good(int slot, int chunk);
      for (int f = 0; f < 4; f++) begin
        if (!received[slot][chunk*4+f] || bad[slot][chunk*4+f]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit all_received(int slot);
      for (int i = 0; i < FRAGMENTS; i++) begin
        if (!received[slot][i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    // A masked event is kept aside, since a later mask change can still
    // let it through.
    function void expect_event(logic [31:0] word, logic [31:0] mask, bit any_lane);
      event_expected.push_back(word);
      event_mask.push_back(mask);
      event_any_lane.push_back(any_lane);
      event_expectation.push_back(expectation_under(event_code_mask, word, mask));
    endfunction

    // A header that the bench sends into a race may be checked on either
    // side of it, so each event of its fragment may or may not come. The
    // bench adds the other outcomes and counts what was seen itself.
    function void expect_fragment_event(int lane, logic [31:0] word, logic [31:0] mask, bit any_lane);
      expect_event(word, mask, any_lane);
      foreach (uncertain_headers[i]) begin
        if (uncertain_headers[i] == header[lane] && event_expectation[event_expectation.size() - 1] == EXPECT_DUE) begin
          event_expectation[event_expectation.size() - 1] = EXPECT_FREE;
        end
      end
    endfunction

    function void allow_event(logic [31:0] word, logic [31:0] mask, bit any_lane);
      event_expected.push_back(word);
      event_mask.push_back(mask);
      event_any_lane.push_back(any_lane);
      event_expectation.push_back(EXPECT_FREE);
    endfunction

    function void drop_event(int index);
      event_expected.delete(index);
      event_mask.delete(index);
      event_any_lane.delete(index);
      event_expectation.delete(index);
    endfunction

    function void drop_all_events();
      event_expected.delete();
      event_mask.delete();
      event_any_lane.delete();
      event_expectation.delete();
    endfunction

    function int find_event(logic [31:0] word, int expectation);
      logic [31:0] compare;
      for (int i = 0; i < event_expected.size(); i++) begin
        compare = word & event_mask[i];
        if (event_expectation[i] == expectation && compare == (event_expected[i] & event_mask[i]) &&
            (!event_any_lane[i] || word[7:4] == 4'd0 || word[7:4] == event_expected[i][7:4])) begin
          return i;
        end
      end
      return -1;
    endfunction

    // DISCARD is raised at the top, and its lane field may hold the lane of
    // the record or 0, so both are taken.
    function string take_event(logic [31:0] word);
      int index;
      if (word[27:17] != 0) begin
        return $sformatf("event %08h has reserved bits set", word);
      end
      if (lost_flag_due && !word[16]) begin
        return $sformatf("event %08h should carry the lost flag", word);
      end
      if (!lost_flag_due && !lost_flag_free && word[16]) begin
        return $sformatf("event %08h carries the lost flag, but no event was lost", word);
      end
      lost_flag_due  = 1'b0;
      lost_flag_free = 1'b0;
      events_seen++;
      index = find_event(word, EXPECT_DUE);
      if (index < 0) begin
        index = find_event(word, EXPECT_FREE);
      end
      if (index >= 0) begin
        drop_event(index);
        return "";
      end
      return $sformatf("unexpected event %08h (code %0d lane %0d slot %0d chunk %0d fragment %0d reason %0d)",
                       word, word[3:0], word[7:4], word[8], word[11:9], word[13:12], word[15:14]);
    endfunction

    // Events dropped on a full status queue: the ones still expected are
    // taken as lost, and the next event word must carry the flag. Masked
    // events are never lost, and one that met either mask may have been.
    // FRAMING waits for room instead, so it stays expected.
    function int forgive_lost_events();
      int count;
      int free;
      count = events_left() - events_left(EV_FRAMING);
      free  = free_events_left();
      for (int i = event_expected.size() - 1; i >= 0; i--) begin
        if (int'(event_expected[i][3:0]) != EV_FRAMING) begin
          drop_event(i);
        end
      end
      lost_flag_due  = count > 0;
      lost_flag_free = count == 0 && free > 0;
      return count;
    endfunction

    // Called once every event raised so far has been formed at the top.
    // Masked events and those that met either mask are then settled, and
    // the count of the latter that were not seen is returned.
    function int settle_events();
      int count;
      count = free_events_left();
      for (int i = event_expected.size() - 1; i >= 0; i--) begin
        if (event_expectation[i] != EXPECT_DUE) begin
          drop_event(i);
        end
      end
      return count;
    endfunction

    function string describe_expected_events();
      string text;
      text = "";
      foreach (event_expected[i]) begin
        if (event_expectation[i] == EXPECT_DUE) begin
          text = {text, $sformatf(" %08h", event_expected[i])};
        end
      end
      return text;
    endfunction

    // ------------------------------------------------------------------------
    // Drain and status checks
    // ------------------------------------------------------------------------
    function logic [255:0] expected_beat(int slot, int chunk, int beat);
      logic [255:0] value;
      int           index;
      int           first_word;
      value = '0;
      first_word = 4 * (beat % 16);
      if (chunk == rebuilt_chunk[slot]) begin
        for (int c = 0; c < CHUNKS; c++) begin
          if (c != chunk) begin
            index = c * 4 + beat / 16;
            value = value ^ {data[slot][index][first_word+3], data[slot][index][first_word+2],
                             data[slot][index][first_word+1], data[slot][index][first_word]};
          end
        end
      end else begin
        index = chunk * 4 + beat / 16;
        value = {data[slot][index][first_word+3], data[slot][index][first_word+2],
                 data[slot][index][first_word+1], data[slot][index][first_word]};
      end
      return value;
    endfunction

    // one whole chunk as drained: its descriptor and its 64 beats
    function string take_chunk(logic [7:0] tuser, logic [255:0] beat [DRAIN_BEATS]);
      int slot;
      int chunk;
      slot  = int'(tuser[6]);
      chunk = int'(tuser[2:0]);
      if (state[slot] == SLOT_FREE) begin
        return $sformatf("chunk %0d of slot %0d drained while the slot is free", chunk, slot);
      end
      if (!queued[slot][chunk]) begin
        return $sformatf("chunk %0d of slot %0d drained before it was ready", chunk, slot);
      end
      if (drained[slot][chunk]) begin
        return $sformatf("chunk %0d of slot %0d drained twice", chunk, slot);
      end
      drained[slot][chunk] = 1'b1;
      chunks_done++;
      if (tuser != user[slot][chunk]) begin
        return $sformatf("chunk %0d of slot %0d has TUSER %02h, expected %02h", chunk, slot, tuser, user[slot][chunk]);
      end
      if (!tuser[5]) begin
        for (int j = 0; j < DRAIN_BEATS; j++) begin
          if (beat[j] !== expected_beat(slot, chunk, j)) begin
            return $sformatf("chunk %0d of slot %0d beat %0d is %064h, expected %064h",
                             chunk, slot, j, beat[j], expected_beat(slot, chunk, j));
          end
        end
      end
      return "";
    endfunction

    function string take_result(logic [31:0] word);
      int slot;
      slot = int'(word[0]);
      if (word[27:17] != 0) begin
        return $sformatf("result %08h has reserved bits set", word);
      end
      if (state[slot] != SLOT_CLOSED) begin
        return $sformatf("result %08h for slot %0d, which is not closed", word, slot);
      end
      for (int c = 0; c < CHUNKS; c++) begin
        if (!drained[slot][c]) begin
          return $sformatf("result %08h for slot %0d before its chunk %0d was drained", word, slot, c);
        end
      end
      state[slot] = SLOT_FREE;
      stripes_done++;
      if ((word & result_mask[slot]) != (result[slot] & result_mask[slot])) begin
        return $sformatf("result %08h for slot %0d, expected %08h", word, slot, result[slot]);
      end
      return "";
    endfunction

    function string take_status(logic [31:0] word);
      if (word[31:28] == 4'd0) begin
        return take_result(word);
      end else if (word[31:28] == 4'd1) begin
        return take_event(word);
      end
      return $sformatf("status word %08h has an unknown type", word);
    endfunction

    // ------------------------------------------------------------------------
    // Queries for the bench
    // ------------------------------------------------------------------------
    function bit slot_free(int slot);
      return state[slot] == SLOT_FREE;
    endfunction

    function bit slot_filling(int slot);
      return state[slot] == SLOT_FILLING;
    endfunction

    function bit slot_drained(int slot);
      for (int c = 0; c < CHUNKS; c++) begin
        if (!drained[slot][c]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // events still due, of one code or of every code (0)
    function int events_left(int code = 0);
      int count;
      count = 0;
      foreach (event_expected[i]) begin
        if (event_expectation[i] == EXPECT_DUE && (code == 0 || int'(event_expected[i][3:0]) == code)) begin
          count++;
        end
      end
      return count;
    endfunction

    function int free_events_left();
      int count;
      count = 0;
      foreach (event_expectation[i]) begin
        if (event_expectation[i] == EXPECT_FREE) begin
          count++;
        end
      end
      return count;
    endfunction

    function logic [31:0] expected_result(int slot);
      return result[slot];
    endfunction

  endclass

endpackage
