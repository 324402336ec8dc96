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
  localparam int OUTPUT_SIZE = 6;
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
  logic [2:0]              push_total;

  always_comb begin
    push_total = '0;
    for (int k = 0; k < 4; k++) begin
      push_total = push_total + {2'd0, push_valid[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_write_pointer <= '0;
      group_read_pointer  <= '0;
      group_count         <= '0;
    end else begin
      group_write_pointer <= group_write_pointer + {1'b0, push_total};
      group_read_pointer  <= group_read_pointer + {3'd0, group_pop};
      group_count         <= group_count + {2'd0, push_total} - {4'd0, group_pop};
    end
  end

  // pushes of one cycle take consecutive entries
  always_ff @(posedge clk) begin
    logic [3:0] position;
    position = group_write_pointer;
    for (int k = 0; k < 4; k++) begin
      if (push_valid[k]) begin
        group_slot[position]    <= push_slot[k];
        group_mask[position]    <= push_mask[k];
        group_rebuilt[position] <= push_rebuilt[k];
        group_erased[position]  <= push_erased[k];
        position                = position + 4'd1;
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
  assign group_pop = ~chunk_valid & (group_count != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (group_pop) begin
      chunk_valid <= 1'b1;
    end else if (claim && beat_index == 6'd63 && rest_mask == 8'd0) begin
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
  logic [STAGES-1:0][BANK_BITS-1:0] stage_bank;
  logic [STAGES-1:0][6:0]           stage_user;
  logic [STAGES-1:0]                stage_last;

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
    for (int s = 1; s < STAGES; s++) begin
      stage_bank[s] <= stage_bank[s-1];
      stage_user[s] <= stage_user[s-1];
      stage_last[s] <= stage_last[s-1];
    end
  end

  // bank pair select
  logic [255:0] pair_data;

  always_comb begin
    pair_data = '0;
    for (int x = 0; x < BANKS; x++) begin
      if (stage_bank[STAGES-1] == BANK_BITS'(x)) begin
        pair_data[127:0] = read_data[x];
      end
      if (stage_bank[STAGES-1] == BANK_BITS'((x + BANKS - 1) % BANKS)) begin
        pair_data[255:128] = read_data[x];
      end
    end
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================
  // The output register is the head of the queue. A read is claimed only
  // while it holds a credit for a queue entry, so the queue never overflows
  // when m_axis_tready is low.
  localparam int STORE = OUTPUT_SIZE - 1;

  logic [STORE-1:0][255:0] entry_data;
  logic [STORE-1:0][6:0]   entry_user;
  logic [STORE-1:0]        entry_last;
  logic [2:0]              store_write_pointer;
  logic [2:0]              store_read_pointer;
  logic [2:0]              store_count;

  logic                    output_valid;
  logic                    handshake;
  logic                    output_free;
  logic                    output_from_store;
  logic                    output_from_pipe;
  logic                    store_push;
  logic                    push_word;
  logic [6:0]              output_user;

  function automatic logic [2:0] store_next(input logic [2:0] pointer);
    return (pointer == 3'(STORE - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign push_word         = stage_valid[STAGES-1];
  assign handshake         = output_valid & m_axis_tready;
  assign output_free       = ~output_valid | m_axis_tready;
  assign output_from_store = output_free & (store_count != 3'd0);
  assign output_from_pipe  = output_free & (store_count == 3'd0) & push_word;
  assign store_push        = push_word & ~output_from_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_pointer <= '0;
      store_read_pointer  <= '0;
      store_count         <= '0;
    end else begin
      if (store_push) begin
        store_write_pointer <= store_next(store_write_pointer);
      end
      if (output_from_store) begin
        store_read_pointer <= store_next(store_read_pointer);
      end
      store_count <= store_count + {2'd0, store_push} - {2'd0, output_from_store};
    end
  end

  // The entry clocks wait for the pipeline word alone, not for the late
  // m_axis_tready. A word that goes straight to the output register is also
  // written into the entry at the write pointer, which is free then, because
  // the store is empty, and is written again before it is read.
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

  // output register
  // The valid flag is kept twice, so that the port flop drives the pin
  // alone. Both clear at once with the reset.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      output_valid  <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else if (!rst_n) begin
      output_valid  <= 1'b0;
      m_axis_tvalid <= 1'b0;
    end else if (output_free) begin
      output_valid  <= output_from_store | output_from_pipe;
      m_axis_tvalid <= output_from_store | output_from_pipe;
    end
  end

  always_ff @(posedge clk) begin
    if (output_from_store) begin
      m_axis_tdata <= entry_data[store_read_pointer];
    end else if (output_from_pipe) begin
      m_axis_tdata <= pair_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_user  <= '0;
      m_axis_tlast <= 1'b0;
    end else if (output_from_store) begin
      output_user  <= entry_user[store_read_pointer];
      m_axis_tlast <= entry_last[store_read_pointer];
    end else if (output_from_pipe) begin
      output_user  <= stage_user[STAGES-1];
      m_axis_tlast <= stage_last[STAGES-1];
    end
  end

  assign m_axis_tuser = {1'b0, output_user};

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(OUTPUT_SIZE);
    end else begin
      credit <= credit - {3'd0, claim} + {3'd0, handshake};
    end
  end

  // chunk left the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= handshake & m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    drained_slot <= output_user[6];
  end

endmodule
