// ============================================================================
// sre_status_queue.sv: status queue and status port
// ============================================================================
module sre_status_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_async_n,
  input  logic            scan_en,

  // stripe results, never dropped
  input  logic [1:0]      result_pending,
  input  logic [1:0][16:0] result_word,
  output logic [1:0]      result_taken,
  output logic [1:0]      result_accepted,

  // events, dropped when the event entries are full, FRAMING excepted
  input  logic            record_event_valid,
  input  logic [15:0]     record_event_word,
  input  logic            command_event_valid,
  input  logic [15:0]     command_event_word,

  // status stream
  output logic            sts_valid,
  output logic [31:0]     sts_data,
  input  logic            sts_ready
);

  // Eight entries for events and two for the result words, of which at
  // most two wait, one a slot
  localparam int EVENTS = 8;
  localparam int SIZE   = EVENTS + 2;

  localparam logic [3:0] EVENT_FRAMING = 4'd3;

  localparam logic TYPE_RESULT = 1'b0;
  localparam logic TYPE_EVENT  = 1'b1;

  // entry 0 is the output register
  logic [SIZE-1:0]        entry_type;
  logic [SIZE-1:0][16:0]  entry_bits;
  logic [3:0]             count;
  logic [3:0]             event_count;
  logic                   lost;

  logic                   pop;
  logic                   queue_valid;
  logic                   any_result;
  logic [1:0]             result_push;
  logic [1:0]             record_push;
  logic [1:0]             command_push;
  logic [1:0][3:0]        count_next;
  logic [1:0][3:0]        event_count_next;
  logic [1:0]             valid_next;
  logic [1:0][SIZE-1:0]   below_base;
  logic [1:0][SIZE-1:0]   result_at;
  logic [1:0][SIZE-1:0]   record_at;
  logic [1:0][SIZE-1:0]   command_at;
  logic                   result_slot;
  logic [16:0]            record_bits;
  logic [1:0][16:0]       command_bits;

  // ==========================================================================
  // FRAMING events owed
  // ==========================================================================
  // FRAMING is never dropped. One that finds the event entries full waits
  // here, one flag a lane, and is queued in a later cycle in which no other
  // record event comes and an event entry is free. Both decisions rest on
  // the event count at the start of the cycle, which a pop only lowers.
  logic [15:0]            owed;
  logic                   event_room_now;
  logic                   framing_wait;
  logic                   owed_go;
  logic [3:0]             owed_lane;
  logic                   event_valid;
  logic [15:0]            event_word;

  function automatic logic [3:0] lowest_lane(input logic [15:0] flags);
    logic [3:0] lane;
    lane = '0;
    for (int n = 15; n >= 0; n--) begin
      if (flags[n]) begin
        lane = 4'(n);
      end
    end
    return lane;
  endfunction

  assign event_room_now = event_count < 4'(EVENTS);
  assign framing_wait   = record_event_valid & (record_event_word[3:0] == EVENT_FRAMING) & ~event_room_now;
  assign owed_go        = ~record_event_valid & (|owed) & event_room_now;
  assign owed_lane      = lowest_lane(owed);
  assign event_valid    = (record_event_valid & ~framing_wait) | owed_go;
  assign event_word     = record_event_valid ? record_event_word : {8'd0, owed_lane, EVENT_FRAMING};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (framing_wait && record_event_word[7:4] == 4'(n)) begin
          owed[n] <= 1'b1;
        end else if (owed_go && owed_lane == 4'(n)) begin
          owed[n] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Push positions
  // ==========================================================================
  // sts_ready arrives late in the cycle, so the positions are worked out for
  // both outcomes of the handshake (index 1 with a pop) and picked at the
  // end. A result goes first in its cycle.
  // Each push position is decoded from the count and the offers of the
  // cycle, so no push waits for the sum of the one before. A result always
  // finds room, since the other slot's result and eight events leave one
  // entry free, so its push does not wait for the handshake.
  assign pop         = queue_valid & sts_ready;
  assign any_result  = |result_pending;
  assign result_slot = ~result_pending[0];

  for (genvar k = 0; k < 2; k++) begin : g_outcome
    logic [3:0]      base;
    logic [3:0]      event_base;
    logic [SIZE-1:0] at_base;
    logic [3:0]      room;
    logic [1:0]      event_room;
    logic [1:0]      record_offset;
    logic [1:0]      command_offset;

    assign base       = count - 4'(k);
    assign event_base = event_count - 4'(k & entry_type[0]);

    for (genvar i = 0; i < SIZE; i++) begin : g_position
      assign at_base[i]       = base == 4'(i);
      assign below_base[k][i] = 4'(i) < base;
    end

    // room[j]: an entry is free j places past the base
    for (genvar j = 0; j < 4; j++) begin : g_room
      assign room[j] = base < 4'(SIZE - j);
    end

    // event_room[j]: an event entry is free j events past the event base
    for (genvar j = 0; j < 2; j++) begin : g_event_room
      assign event_room[j] = event_base < 4'(EVENTS - j);
    end

    assign record_offset       = {1'b0, any_result};
    assign command_offset      = {1'b0, any_result} + {1'b0, event_valid};
    assign result_push[k]      = any_result & (count < 4'(SIZE));
    assign record_push[k]      = event_valid & room[record_offset] & event_room[0];
    assign command_push[k]     = command_event_valid & room[command_offset] & event_room[event_valid];
    assign count_next[k]       = base + {3'd0, result_push[k]} + {3'd0, record_push[k]} + {3'd0, command_push[k]};
    assign event_count_next[k] = event_base + {3'd0, record_push[k]} + {3'd0, command_push[k]};
    assign valid_next[k]       = (base != 4'd0) | any_result | event_valid | command_event_valid;
    assign command_bits[k]     = {lost & ~record_push[k], command_event_word};

    // entry i holds the base when i equals base plus the offset
    for (genvar i = 0; i < SIZE; i++) begin : g_push
      logic [2:0] base_behind;

      assign base_behind[0] = at_base[i];
      if (i >= 1) begin : g_one
        assign base_behind[1] = at_base[i-1];
      end else begin : g_no_one
        assign base_behind[1] = 1'b0;
      end
      if (i >= 2) begin : g_two
        assign base_behind[2] = at_base[i-2];
      end else begin : g_no_two
        assign base_behind[2] = 1'b0;
      end

      assign result_at[k][i]  = result_push[k] & base_behind[0];
      assign record_at[k][i]  = record_push[k] & base_behind[record_offset];
      assign command_at[k][i] = command_push[k] & base_behind[command_offset];
    end
  end

  assign record_bits     = {lost, event_word};
  assign result_taken[0] = result_push[0] & ~result_slot;
  assign result_taken[1] = result_push[0] & result_slot;

  // ==========================================================================
  // Entries
  // ==========================================================================
  // An empty queue with nothing to push holds every entry, so the entries
  // are clocked only while a word is queued or offered. The enable leaves
  // out sts_ready, which arrives too late for the gate, and the next state
  // still picks between both handshake outcomes.
  logic entry_load;
  logic entry_clk;

  assign entry_load = queue_valid | (|result_pending) | event_valid | command_event_valid;

  sre_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  for (genvar i = 0; i < SIZE; i++) begin : g_entry
    logic [1:0]       next_type;
    logic [1:0][16:0] next_bits;

    for (genvar k = 0; k < 2; k++) begin : g_outcome
      logic        shifted_type;
      logic [16:0] shifted_bits;

      if (k == 1 && i < SIZE - 1) begin : g_shift
        assign shifted_type = entry_type[i+1];
        assign shifted_bits = entry_bits[i+1];
      end else begin : g_hold
        assign shifted_type = entry_type[i];
        assign shifted_bits = entry_bits[i];
      end

      always_comb begin
        if (below_base[k][i]) begin
          next_type[k] = shifted_type;
          next_bits[k] = shifted_bits;
        end else if (result_at[k][i]) begin
          next_type[k] = TYPE_RESULT;
          next_bits[k] = result_word[result_slot];
        end else if (record_at[k][i]) begin
          next_type[k] = TYPE_EVENT;
          next_bits[k] = record_bits;
        end else if (command_at[k][i]) begin
          next_type[k] = TYPE_EVENT;
          next_bits[k] = command_bits[k];
        end else begin
          next_type[k] = shifted_type;
          next_bits[k] = shifted_bits;
        end
      end
    end

    always_ff @(posedge entry_clk) begin
      entry_type[i] <= next_type[pop];
      entry_bits[i] <= next_bits[pop];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      event_count <= '0;
      lost        <= 1'b0;
    end else begin
      count       <= count_next[pop];
      event_count <= event_count_next[pop];
      lost        <= (lost & ~record_push[pop] & ~command_push[pop])
                   | (event_valid & ~record_push[pop])
                   | (command_event_valid & ~command_push[pop]);
    end
  end

  // ==========================================================================
  // Status port
  // ==========================================================================
  // The valid flag is kept twice, so that the port flop drives the pin
  // alone. Both clear at once with the reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      queue_valid <= 1'b0;
      sts_valid   <= 1'b0;
    end else if (!rst_n) begin
      queue_valid <= 1'b0;
      sts_valid   <= 1'b0;
    end else begin
      queue_valid <= valid_next[pop];
      sts_valid   <= valid_next[pop];
    end
  end

  assign sts_data = {3'd0, entry_type[0], 11'd0, entry_bits[0]};

  assign result_accepted[0] = pop & (entry_type[0] == TYPE_RESULT) & ~entry_bits[0][0];
  assign result_accepted[1] = pop & (entry_type[0] == TYPE_RESULT) & entry_bits[0][0];

endmodule
