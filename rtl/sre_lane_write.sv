// ============================================================================
// sre_lane_write.sv: lane capture, framing check and FIFO write
// ============================================================================
module sre_lane_write (
  input  logic        lane_clk,
  input  logic        rst_async_n,
  input  logic        rst_sync_n,
  input  logic [63:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_first,
  input  logic        lane_last,
  output logic        lane_credit,
  input  logic        core_ready,
  input  logic [6:0]  read_gray,
  output logic [6:0]  write_gray,
  output logic        stop,
  output logic        fifo_write,
  output logic [5:0]  fifo_addr,
  output logic [63:0] fifo_data
);

  // Registers named async_* form the lane-side lane group. They clear
  // asynchronously with the lane reset and are kept out of the scan chains,
  // so a lane clock that is stopped during reset still leaves them cleared.
  logic        async_capture_valid;
  logic        async_capture_first;
  logic        async_capture_last;
  logic [6:0]  async_word_count;
  logic        async_stop;
  logic [6:0]  async_write_pointer;
  logic [6:0]  async_write_gray;
  logic [3:0]  async_credit_count;

  logic [63:0] capture_data;

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    capture_data <= lane_data;
  end

  always_ff @(posedge lane_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      async_capture_valid <= 1'b0;
      async_capture_first <= 1'b0;
      async_capture_last  <= 1'b0;
    end else begin
      async_capture_valid <= lane_valid;
      async_capture_first <= lane_first;
      async_capture_last  <= lane_last;
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers from the core side
  // --------------------------------------------------------------------------

  logic       sync_clear;
  logic       ready;
  logic [6:0] read_gray_sync;

  assign sync_clear = !rst_sync_n;

  sre_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_ready_sync (
    .clk   (lane_clk),
    .clear (sync_clear),
    .d     (core_ready),
    .q     (ready)
  );

  sre_sync #(
    .STAGES (2),
    .WIDTH  (7)
  ) u_read_sync (
    .clk   (lane_clk),
    .clear (sync_clear),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  logic [6:0] read_pointer;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      read_pointer[i] = ^(read_gray_sync >> i);
    end
  end

  // --------------------------------------------------------------------------
  // Framing check and stop
  // --------------------------------------------------------------------------

  logic expect_first;
  logic expect_last;
  logic accept;
  logic fault;
  logic full;
  logic fill;

  assign expect_first = (async_word_count == 7'd0);
  assign expect_last  = (async_word_count == 7'd65);
  // The ready synchronizer holds a stale value until its clear has been
  // clocked, which takes two lane edges after a reset with a stopped clock,
  // so the lane also waits for its own synchronous reset to end.
  assign accept       = async_capture_valid && ready && rst_sync_n && !async_stop;
  assign fault        = accept && ((async_capture_first != expect_first) || (async_capture_last != expect_last));
  assign full         = ((async_write_pointer ^ read_pointer) == 7'b1000000);

  // Filler completes a fragment cut by the stop, one word per free entry
  assign fill = async_stop && !expect_first && !full;

  assign fifo_write = (accept && !fault) || fill;
  assign fifo_addr  = async_write_pointer[5:0];
  // Bits 63 to 32 of a CRC word are ignored on the lane, and bit 32 carries
  // the framing flag from here on
  logic [63:0] word_data;

  assign word_data  = expect_last ? {32'd0, capture_data[31:0]} : capture_data;
  assign fifo_data  = async_stop ? {31'd0, expect_last, 32'd0} : word_data;

  // --------------------------------------------------------------------------
  // Word count and write pointer
  // --------------------------------------------------------------------------

  logic [6:0] write_next;

  assign write_next = async_write_pointer + 7'd1;

  always_ff @(posedge lane_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      async_word_count    <= 7'd0;
      async_stop          <= 1'b0;
      async_write_pointer <= 7'd0;
      async_write_gray    <= 7'd0;
    end else begin
      if (fault) begin
        async_stop <= 1'b1;
      end
      if (fifo_write) begin
        async_word_count    <= expect_last ? 7'd0 : async_word_count + 7'd1;
        async_write_pointer <= write_next;
        async_write_gray    <= write_next ^ (write_next >> 1);
      end
    end
  end

  assign write_gray = async_write_gray;
  assign stop       = async_stop;

  // --------------------------------------------------------------------------
  // Credit toggles
  // --------------------------------------------------------------------------

  // The count runs up to eight groups ahead of the read pointer, which gives
  // the eight initial toggles after a lane reset and one per eight words
  // read. Its low bit is the toggle.
  logic [3:0] credit_limit;
  logic       credit_due;

  assign credit_limit = read_pointer[6:3] + 4'd8;
  assign credit_due   = ready && rst_sync_n && (async_credit_count != credit_limit);

  always_ff @(posedge lane_clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      async_credit_count <= 4'd0;
    end else if (credit_due) begin
      async_credit_count <= async_credit_count + 4'd1;
    end
  end

  assign lane_credit = async_credit_count[0];

endmodule
