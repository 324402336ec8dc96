// ============================================================================
// sre_lane_fragment.sv: header checks, descrambling, CRC and records
// ============================================================================
module sre_lane_fragment #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_rst_n,
  input  logic         scan_en,
  input  logic         word_read,
  input  logic [6:0]   word_index,
  input  logic         word_reserves,
  input  logic [63:0]  fifo_data,
  input  logic [1:0]   slot_open,
  input  logic [1:0]   slot_gen,
  input  logic [29:0]  slot_base0,
  input  logic [29:0]  slot_base1,
  input  logic [31:0]  cfg_seed,
  input  logic         framing_pending,
  output logic         framing_sent,
  output logic         room,
  output logic         hold,
  input  logic         dequeue,
  output logic         item_valid,
  output logic [1:0]   item_kind,
  output logic [11:0]  item_addr,
  output logic [127:0] item_data
);

  localparam logic [1:0] KIND_BEAT       = 2'd0;
  localparam logic [1:0] KIND_COMPLETION = 2'd1;
  localparam logic [1:0] KIND_EVENT      = 2'd2;

  localparam logic [3:0] EVENT_HDR_SLOT  = 4'd1;
  localparam logic [3:0] EVENT_HDR_TAG   = 4'd2;
  localparam logic [3:0] EVENT_FRAMING   = 4'd3;
  localparam logic [3:0] EVENT_LATE      = 4'd4;

  // --------------------------------------------------------------------------
  // Word pipeline
  // --------------------------------------------------------------------------

  // Stage 1 is the macro read, stage 2 the FIFO read register and stage 3
  // the descrambled word.
  logic        s1_valid;
  logic [6:0]  s1_index;
  logic        s2_valid;
  logic [6:0]  s2_index;
  logic [63:0] s2_word;
  logic        s2_header;
  logic        s2_data;
  logic        s2_crc;
  logic        s3_data;
  logic        s3_beat;
  logic        s3_crc;
  logic [4:0]  beat_number;

  assign s2_header = s2_valid && (s2_index == 7'd0);
  assign s2_crc    = s2_valid && (s2_index == 7'd65);
  assign s2_data   = s2_valid && !s2_header && !s2_crc;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_data  <= 1'b0;
      s3_beat  <= 1'b0;
      s3_crc   <= 1'b0;
    end else begin
      s1_valid <= word_read;
      s2_valid <= s1_valid;
      s3_data  <= s2_data;
      s3_beat  <= s2_data && !s2_index[0];
      s3_crc   <= s2_crc;
    end
  end

  always_ff @(posedge core_clk) begin
    s1_index    <= word_index;
    s2_index    <= s1_index;
    s2_word     <= fifo_data;
    beat_number <= s2_index[5:1] - 5'd1;
  end

  // --------------------------------------------------------------------------
  // Header latch and checks
  // --------------------------------------------------------------------------

  logic [63:0] header;
  logic        header_slot;
  logic [2:0]  header_chunk;
  logic [1:0]  header_status;
  logic [31:0] header_tag;

  logic header_clk;

  sre_clock_gate u_header_gate (
    .clk         (core_clk),
    .enable      (s2_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= s2_word;
  end

  assign header_chunk  = header[2:0];
  assign header_slot   = header[3];
  assign header_status = header[5:4];
  assign header_tag    = header[63:32];

  // Slot state taken with the header, all of it in one cycle, since the top
  // changes a slot's open bit, generation and base together. Sum in the
  // first check cycle and compare in the second.
  logic        check1;
  logic        check2;
  logic [29:0] tag_base;
  logic [29:0] tag_sum;
  logic        open_at_header;
  logic        generation;
  logic        header_pass;

  assign header_pass = open_at_header && (tag_sum == header_tag[31:2]);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check1 <= 1'b0;
      check2 <= 1'b0;
    end else begin
      check1 <= s2_header;
      check2 <= check1;
    end
  end

  always_ff @(posedge core_clk) begin
    tag_base <= s2_word[3] ? slot_base1 : slot_base0;
    tag_sum  <= tag_base + {27'd0, header_chunk};
    if (s2_header) begin
      open_at_header <= slot_open[s2_word[3]];
      generation     <= slot_gen[s2_word[3]];
    end
  end

  // --------------------------------------------------------------------------
  // Fragment state
  // --------------------------------------------------------------------------

  logic active;
  logic passed;
  logic late;
  logic slot_changed;

  assign slot_changed = !slot_open[header_slot] || (slot_gen[header_slot] != generation);

  // A lane reset abandons the fragment, so it wins over a header that was
  // read just before the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active <= 1'b0;
      passed <= 1'b0;
      late   <= 1'b0;
    end else begin
      if (s3_crc) begin
        active <= 1'b0;
      end
      if (check2) begin
        passed <= header_pass;
      end
      if (active && passed && slot_changed) begin
        late <= 1'b1;
      end
      if (s2_header) begin
        active <= 1'b1;
        passed <= 1'b0;
        late   <= 1'b0;
      end
      if (!lane_rst_n) begin
        active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descrambler and CRC
  // --------------------------------------------------------------------------

  logic [63:0] clear_next;
  logic [63:0] clear;
  logic [63:0] seed;
  logic [31:0] checksum;

  assign seed = {cfg_seed, s2_word[63:32]};

  sre_descrambler u_descrambler (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .load       (s2_header),
    .seed       (seed),
    .advance    (s2_data),
    .word_in    (s2_word),
    .word_clear (clear_next),
    .word_out   (clear)
  );

  // The CRC takes the clear word in stage 2 and folds it in with stage 3
  sre_crc32 u_crc32 (
    .clk      (core_clk),
    .scan_en  (scan_en),
    .init     (s2_header),
    .data     (clear_next),
    .update   (s3_data),
    .checksum (checksum)
  );

  // CRC word, kept for the compare in the next cycle
  logic [31:0] crc_received;
  logic        framing_flag;
  logic        crc_match;

  always_ff @(posedge core_clk) begin
    crc_received <= s2_word[31:0];
    framing_flag <= s2_word[32];
  end

  assign crc_match = (checksum == crc_received);

  // --------------------------------------------------------------------------
  // Pairing into beats
  // --------------------------------------------------------------------------

  logic [63:0] low;
  logic        low_load;
  logic        low_clk;

  assign low_load = s3_data && !s3_beat;

  sre_clock_gate u_low_gate (
    .clk         (core_clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low <= clear;
  end

  // --------------------------------------------------------------------------
  // Output items
  // --------------------------------------------------------------------------

  logic header_event;
  logic beat_item;
  logic record_item;
  logic good;
  logic framing_go;

  assign header_event = check2 && active && !header_pass;
  assign beat_item    = s3_beat && active && passed && !late;
  assign record_item  = s3_crc && active && passed;
  assign good         = crc_match && !header_status[1] && !framing_flag && !slot_changed;

  // Framing events wait for a cycle in which no other item can be written
  assign framing_go   = framing_pending && core_rst_n && !check2 && !s3_beat && !s3_crc;
  assign framing_sent = framing_go && room;
  assign hold         = framing_go;

  assign item_valid = header_event || beat_item || record_item || framing_sent;

  // Record formats selected by stage flags alone, which are never set together
  always_comb begin
    item_kind = KIND_EVENT;
    item_addr = {generation, header_slot, header_chunk, header_tag[1:0], 5'd0};
    item_data = {header, 56'd0, LANE, 2'd0, EVENT_LATE};
    if (s3_beat) begin
      item_kind      = KIND_BEAT;
      item_addr[4:0] = beat_number;
      item_data      = {clear, low};
    end else if (s3_crc && !late) begin
      item_kind = KIND_COMPLETION;
      item_data = {120'd0, LANE, slot_changed, framing_flag, header_status, crc_match, good};
    end else if (check2) begin
      item_data[3:0] = open_at_header ? EVENT_HDR_TAG : EVENT_HDR_SLOT;
    end else if (!s3_crc) begin
      item_addr = 12'd0;
      item_data = {120'd0, LANE, 2'd0, EVENT_FRAMING};
    end
  end

  // --------------------------------------------------------------------------
  // Staging room
  // --------------------------------------------------------------------------

  // Each lane owns two staging entries. A header, every second data word and
  // the CRC word each reserve one when read, and give it back at their item
  // point if they produce nothing, so the pipeline never has to stall.
  logic [1:0] room_count;
  logic       consume;
  logic       header_back;
  logic       word_back;
  logic [1:0] room_next;

  assign consume     = (word_read && word_reserves) || framing_sent;
  assign header_back = check2 && !header_event;
  assign word_back   = (s3_beat || s3_crc) && !beat_item && !record_item;
  assign room_next   = room_count + {1'b0, header_back} + {1'b0, word_back} + {1'b0, dequeue} - {1'b0, consume};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      room_count <= 2'd2;
    end else begin
      room_count <= room_next;
    end
  end

  assign room = (room_count != 2'd0);

endmodule
