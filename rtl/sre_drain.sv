// ============================================================================
// sre_drain.sv: chunk queue, drain reads and AXI4-Stream output
// ============================================================================
module sre_drain #(
  parameter int BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rst_async_n,
  input  logic                        scan_en,

  // ready chunk groups from the scoreboard
  input  logic [3:0]                  push_valid,
  input  logic [3:0]                  push_slot,
  input  logic [3:0][7:0]             push_mask,
  input  logic [3:0]                  push_rebuilt,
  input  logic [3:0]                  push_erased,

  // read request
  output logic                        request,
  output logic [$clog2(BANKS)-1:0]    request_bank,
  output logic                        request_slot,
  output logic [2:0]                  request_chunk,
  output logic [1:0]                  request_fragment,
  output logic [1:0]                  request_beat_high,
  input  logic                        claim,

  input  logic [BANKS-1:0][127:0]     read_data,

  // drain stream
  output logic                        m_axis_tvalid,
  output logic [255:0]                m_axis_tdata,
  output logic                        m_axis_tlast,
  output logic [7:0]                  m_axis_tuser,
  input  logic                        m_axis_tready,

  // chunk left the drain
  output logic                        drained_valid,
  output logic                        drained_slot
);

  localparam int BANK_BITS   = $clog2(BANKS);
  localparam int GROUPS      = 16;
  localparam int STORE       = 5;
  localparam int CREDITS     = STORE + 2;
  localparam int STAGES      = 5;

  // ==========================================================================
  // Chunk group queue
  // ==========================================================================
  // A group is one chunk that became ready, or the erased chunks of a slot
  // that closed. Each slot has at most eight groups queued, so sixteen
  // entries hold both slots.
  logic [GROUPS-1:0]       group_slot;
  logic [GROUPS-1:0][7:0]  group_mask;
  logic [GROUPS-1:0]       group_rebuilt;
  logic [GROUPS-1:0]       group_erased;
  logic [3:0]              group_write_pointer;
  logic [3:0]              group_read_pointer;
  logic [4:0]              group_count;
  logic                    group_pop;
  logic [4:0]              group_count_less;
  logic [3:0][3:0]         push_rank;
  logic [4:0]              push_total;
  logic [3:0]              rank_slot;
  logic [3:0][7:0]         rank_mask;
  logic [3:0]              rank_rebuilt;
  logic [3:0]              rank_erased;
  logic [GROUPS-1:0][3:0]  group_offset;
  logic [GROUPS-1:0]       group_write_select;
  logic [3:0]              group_room;

  // Push k takes the entry at the write pointer plus its rank, the number of
  // valid pushes below it. Ranks and the push total are decoded one-hot from
  // the four flags by table, so no adder stands between the flags and the
  // entry enables, the pointer or the count.
  always_comb begin
    push_rank  = '0;
    push_total = '0;
    case (push_valid)
      4'b0000: begin push_total = 5'b00001; end
      4'b0001: begin push_total = 5'b00010; push_rank[0] = 4'b0001; end
      4'b0010: begin push_total = 5'b00010; push_rank[1] = 4'b0001; end
      4'b0011: begin push_total = 5'b00100; push_rank[0] = 4'b0001; push_rank[1] = 4'b0010; end
      4'b0100: begin push_total = 5'b00010; push_rank[2] = 4'b0001; end
      4'b0101: begin push_total = 5'b00100; push_rank[0] = 4'b0001; push_rank[2] = 4'b0010; end
      4'b0110: begin push_total = 5'b00100; push_rank[1] = 4'b0001; push_rank[2] = 4'b0010; end
      4'b0111: begin push_total = 5'b01000; push_rank[0] = 4'b0001; push_rank[1] = 4'b0010; push_rank[2] = 4'b0100; end
      4'b1000: begin push_total = 5'b00010; push_rank[3] = 4'b0001; end
      4'b1001: begin push_total = 5'b00100; push_rank[0] = 4'b0001; push_rank[3] = 4'b0010; end
      4'b1010: begin push_total = 5'b00100; push_rank[1] = 4'b0001; push_rank[3] = 4'b0010; end
      4'b1011: begin push_total = 5'b01000; push_rank[0] = 4'b0001; push_rank[1] = 4'b0010; push_rank[3] = 4'b0100; end
      4'b1100: begin push_total = 5'b00100; push_rank[2] = 4'b0001; push_rank[3] = 4'b0010; end
      4'b1101: begin push_total = 5'b01000; push_rank[0] = 4'b0001; push_rank[2] = 4'b0010; push_rank[3] = 4'b0100; end
      4'b1110: begin push_total = 5'b01000; push_rank[1] = 4'b0001; push_rank[2] = 4'b0010; push_rank[3] = 4'b0100; end
      default: begin push_total = 5'b10000; push_rank[0] = 4'b0001; push_rank[1] = 4'b0010; push_rank[2] = 4'b0100; push_rank[3] = 4'b1000; end
    endcase
  end

  // push of each rank
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rank_slot[j]    = 1'b0;
      rank_mask[j]    = '0;
      rank_rebuilt[j] = 1'b0;
      rank_erased[j]  = 1'b0;
      for (int k = 0; k < 4; k++) begin
        rank_slot[j]    = rank_slot[j] | (push_rank[k][j] & push_slot[k]);
        rank_mask[j]    = rank_mask[j] | ({8{push_rank[k][j]}} & push_mask[k]);
        rank_rebuilt[j] = rank_rebuilt[j] | (push_rank[k][j] & push_rebuilt[k]);
        rank_erased[j]  = rank_erased[j] | (push_rank[k][j] & push_erased[k]);
      end
    end
  end

  // entry distance from the write pointer
  always_comb begin
    for (int e = 0; e < GROUPS; e++) begin
      for (int j = 0; j < 4; j++) begin
        group_offset[e][j] = group_write_select[(e - j + GROUPS) % GROUPS];
      end
    end
  end

  // The write pointer is also kept one-hot, so that the sixteen entry
  // enables need no decode of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write_select <= GROUPS'(1);
    end else begin
      for (int j = 0; j <= 4; j++) begin
        if (push_total[j]) begin
          group_write_select <= (group_write_select << j) | (group_write_select >> (GROUPS - j));
        end
      end
    end
  end

  // pointer and count
  assign group_count_less = group_count - {4'd0, group_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write_pointer <= '0;
      group_read_pointer  <= '0;
      group_count         <= '0;
    end else begin
      for (int j = 0; j <= 4; j++) begin
        if (push_total[j]) begin
          group_write_pointer <= group_write_pointer + 4'(j);
          group_count         <= group_count_less + 5'(j);
        end
      end
      group_read_pointer <= group_read_pointer + {3'd0, group_pop};
    end
  end

  // Each free entry among the four from the write pointer on is written
  // every cycle, with zeros where no push has that rank, so the entry
  // enables rest on registered state alone. An entry is read only after a
  // push has filled it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      group_room[j] = group_count <= 5'(GROUPS - 1 - j);
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < GROUPS; e++) begin
      for (int j = 0; j < 4; j++) begin
        if (group_offset[e][j] && group_room[j]) begin
          group_slot[e]    <= rank_slot[j];
          group_mask[e]    <= rank_mask[j];
          group_rebuilt[e] <= rank_rebuilt[j];
          group_erased[e]  <= rank_erased[j];
        end
      end
    end
  end

  // ==========================================================================
  // Chunk sequencer
  // ==========================================================================
  logic       chunk_valid;
  logic       chunk_slot;
  logic [7:0] chunk_mask;
  logic [2:0] chunk_number;
  logic       chunk_rebuilt;
  logic       chunk_erased;
  logic [5:0] beat_index;
  logic [7:0] head_mask;
  logic [7:0] rest_mask;
  logic [3:0] credit;
  logic       chunk_end;

  function automatic logic [2:0] lowest_chunk(input logic [7:0] mask);
    logic [2:0] index;
    index = '0;
    for (int c = 7; c >= 0; c--) begin
      if (mask[c]) begin
        index = 3'(c);
      end
    end
    return index;
  endfunction

  assign head_mask = group_mask[group_read_pointer];
  assign rest_mask = chunk_mask & ~(8'd1 << chunk_number);
  assign chunk_end = claim && beat_index == 6'd63 && rest_mask == 8'd0;

  // The next group is taken in the cycle of the last claim of the one
  // before, so chunks leave back to back at 64 cycles a chunk
  assign group_pop = (~chunk_valid | chunk_end) & (group_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (group_pop) begin
      chunk_valid <= 1'b1;
    end else if (chunk_end) begin
      chunk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_pop) begin
      chunk_slot    <= group_slot[group_read_pointer];
      chunk_mask    <= head_mask;
      chunk_number  <= lowest_chunk(head_mask);
      chunk_rebuilt <= group_rebuilt[group_read_pointer];
      chunk_erased  <= group_erased[group_read_pointer];
      beat_index    <= '0;
    end else if (claim) begin
      beat_index <= beat_index + 6'd1;
      if (beat_index == 6'd63) begin
        chunk_mask   <= rest_mask;
        chunk_number <= lowest_chunk(rest_mask);
      end
    end
  end

  // Drain beat j reads buffer beats 2j and 2j+1, which lie in two
  // neighbouring banks on one row.
  logic [5:0] bank_sum;

  assign bank_sum          = {3'd0, chunk_number} + {4'd0, beat_index[5:4]} + {1'd0, beat_index[3:0], 1'b0};
  assign request           = chunk_valid & (credit != 4'd0);
  assign request_bank      = BANK_BITS'(bank_sum % 6'(BANKS));
  assign request_slot      = chunk_slot;
  assign request_chunk     = chunk_number;
  assign request_fragment  = beat_index[5:4];
  assign request_beat_high = beat_index[3:2];

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  logic [STAGES-1:0]                stage_valid;
  logic [STAGES-2:0][BANK_BITS-1:0] stage_bank;
  logic [STAGES-1:0][6:0]           stage_user;
  logic [STAGES-1:0]                stage_last;
  logic [BANKS-1:0]                 stage_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], claim};
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[0] <= request_bank;
    stage_user[0] <= {chunk_slot, chunk_erased, chunk_rebuilt, chunk_number == 3'd7, chunk_number};
    stage_last[0] <= beat_index == 6'd63;
    for (int s = 1; s < STAGES - 1; s++) begin
      stage_bank[s] <= stage_bank[s-1];
    end
    for (int s = 1; s < STAGES; s++) begin
      stage_user[s] <= stage_user[s-1];
      stage_last[s] <= stage_last[s-1];
    end
  end

  // The bank of the last stage is kept decoded, so the late read data passes
  // an AND-OR select with its enables already settled.
  always_ff @(posedge clk) begin
    for (int x = 0; x < BANKS; x++) begin
      stage_select[x] <= stage_bank[STAGES-2] == BANK_BITS'(x);
    end
  end

  // bank pair select
  logic [255:0] pair_data;

  always_comb begin
    pair_data = '0;
    for (int x = 0; x < BANKS; x++) begin
      pair_data[127:0]   = pair_data[127:0]   | ({128{stage_select[x]}} & read_data[x]);
      pair_data[255:128] = pair_data[255:128] | ({128{stage_select[(x + BANKS - 1) % BANKS]}} & read_data[x]);
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================
  // Words queue in a store and then in a two-entry output buffer that drives
  // the port. A read is claimed only while it holds a credit for one of the
  // seven words they hold, so the queue never overflows when m_axis_tready
  // is low. A credit comes back six cycles after its claim, so seven keep
  // one read in every cycle. More than seven would overflow the store.
  localparam int SELECTS = 8;

  logic [STORE-1:0][255:0] entry_data;
  logic [STORE-1:0][6:0]   entry_user;
  logic [STORE-1:0]        entry_last;
  logic [2:0]              store_write_pointer;
  logic [2:0]              store_read_pointer;
  logic [2:0]              store_count;

  logic                    push_word;
  logic                    store_push;
  logic                    buffer_open;
  logic                    load_from_store;
  logic                    load_from_pipe;
  logic                    buffer_load;
  logic                    handshake;

  function automatic logic [2:0] store_next(input logic [2:0] pointer);
    return (pointer == 3'(STORE - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  // The buffer takes a word whenever the entry at its write pointer is empty
  // at the start of the cycle. Every load decision therefore rests on
  // registered state, and m_axis_tready reaches only the read pointers and
  // the valid flags.
  assign push_word       = stage_valid[STAGES-1];
  assign load_from_store = buffer_open & (store_count != 3'd0);
  assign load_from_pipe  = buffer_open & (store_count == 3'd0) & push_word;
  assign buffer_load     = load_from_store | load_from_pipe;
  assign store_push      = push_word & ~load_from_pipe;

  // ==========================================================================
  // Store
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_pointer <= '0;
      store_read_pointer  <= '0;
      store_count         <= '0;
    end else begin
      if (store_push) begin
        store_write_pointer <= store_next(store_write_pointer);
      end
      if (load_from_store) begin
        store_read_pointer <= store_next(store_read_pointer);
      end
      store_count <= store_count + {2'd0, store_push} - {2'd0, load_from_store};
    end
  end

  // A word that goes straight to the buffer is also written into the store
  // entry at the write pointer, which is free then, because the store is
  // empty, and is written again before it is read.
  for (genvar e = 0; e < STORE; e++) begin : g_store
    logic [255:0] store_data;
    logic [6:0]   store_user;
    logic         store_last;
    logic         store_load;
    logic         store_clk;

    assign store_load = push_word && (store_write_pointer == 3'(e));

    sre_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_load),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      store_data <= pair_data;
      store_user <= stage_user[STAGES-1];
      store_last <= stage_last[STAGES-1];
    end

    assign entry_data[e] = store_data;
    assign entry_user[e] = store_user;
    assign entry_last[e] = store_last;
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  logic [1:0][255:0]       buffer_data;
  logic [1:0][6:0]         buffer_user;
  logic [1:0]              buffer_last;
  logic [1:0]              buffer_valid;
  logic [1:0]              buffer_valid_next;
  logic                    buffer_write_pointer;
  logic                    buffer_read_pointer;
  logic [SELECTS-1:0]      read_select;

  logic [255:0]            source_data;
  logic [6:0]              source_user;
  logic                    source_last;

  assign buffer_open = ~buffer_valid[buffer_write_pointer];
  assign handshake   = m_axis_tvalid & m_axis_tready;

  always_comb begin
    if (load_from_store) begin
      source_data = entry_data[store_read_pointer];
      source_user = entry_user[store_read_pointer];
      source_last = entry_last[store_read_pointer];
    end else begin
      source_data = pair_data;
      source_user = stage_user[STAGES-1];
      source_last = stage_last[STAGES-1];
    end
  end

  // The user and last fields clear with the reset, so the port shows the
  // same zeros as the output register of release 2.1 until the first word.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [255:0] word_data;
    logic [6:0]   word_user;
    logic         word_last;
    logic         buffer_enable;
    logic         buffer_clk;

    assign buffer_enable = (buffer_load && buffer_write_pointer == 1'(b)) || !rst_n;

    sre_clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_enable),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      word_data <= source_data;
    end

    always_ff @(posedge buffer_clk) begin
      if (!rst_n) begin
        word_user <= '0;
        word_last <= 1'b0;
      end else begin
        word_user <= source_user;
        word_last <= source_last;
      end
    end

    assign buffer_data[b] = word_data;
    assign buffer_user[b] = word_user;
    assign buffer_last[b] = word_last;
  end

  // valid flags and pointers
  always_comb begin
    buffer_valid_next = buffer_valid;
    if (handshake) begin
      buffer_valid_next[buffer_read_pointer] = 1'b0;
    end
    if (buffer_load) begin
      buffer_valid_next[buffer_write_pointer] = 1'b1;
    end
  end

  // The port valid is a copy of the head entry's flag, so that its own flop
  // drives the pin. All clear at once with the reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      buffer_valid  <= '0;
      m_axis_tvalid <= 1'b0;
    end else if (!rst_n) begin
      buffer_valid  <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      buffer_valid  <= buffer_valid_next;
      m_axis_tvalid <= buffer_valid_next[buffer_read_pointer ^ handshake];
    end
  end

  // The read pointer is kept in several equal copies, each of which selects
  // 32 data bits, to avoid a buffer tree between the pointer and the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer  <= 1'b0;
      read_select          <= '0;
    end else begin
      buffer_write_pointer <= buffer_write_pointer ^ buffer_load;
      buffer_read_pointer  <= buffer_read_pointer ^ handshake;
      read_select          <= {SELECTS{buffer_read_pointer ^ handshake}};
    end
  end

  // port select
  always_comb begin
    for (int g = 0; g < SELECTS; g++) begin
      m_axis_tdata[32*g +: 32] = buffer_data[read_select[g]][32*g +: 32];
    end
  end

  assign m_axis_tlast = buffer_last[buffer_read_pointer];
  assign m_axis_tuser = {1'b0, buffer_user[buffer_read_pointer]};

  // ==========================================================================
  // Credits and drained chunks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(CREDITS);
    end else begin
      if (claim && !handshake) begin
        credit <= credit - 4'd1;
      end else if (handshake && !claim) begin
        credit <= credit + 4'd1;
      end
    end
  end

  // A chunk counts as drained only once the port has taken its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= handshake & m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    drained_slot <= m_axis_tuser[6];
  end

endmodule
