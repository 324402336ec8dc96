// ============================================================================
// sre_lane_read.sv: core-side lane group of a lane FIFO
// ============================================================================
module sre_lane_read (
  input  logic       core_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       lane_rst_n,
  input  logic       core_up,
  input  logic [6:0] write_gray,
  input  logic       stop,
  output logic [6:0] read_gray,
  output logic       fifo_clk,
  output logic       fifo_read,
  output logic [5:0] fifo_addr,
  input  logic       room,
  input  logic       hold,
  output logic [6:0] word_index,
  output logic       word_reserves,
  input  logic       framing_sent,
  output logic       framing_pending
);

  // --------------------------------------------------------------------------
  // Synchronizers from the lane side
  // --------------------------------------------------------------------------

  logic       sync_clear;
  logic [6:0] write_gray_sync;
  logic       stop_sync;

  assign sync_clear = !lane_rst_n;

  // Three stages so that a lane clear reaches this side before any
  // pointer value that the lane side had before its reset.
  sre_sync #(
    .STAGES (3),
    .WIDTH  (7)
  ) u_write_sync (
    .clk   (core_clk),
    .clear (sync_clear),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  sre_sync #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_stop_sync (
    .clk   (core_clk),
    .clear (sync_clear),
    .d     (stop),
    .q     (stop_sync)
  );

  // --------------------------------------------------------------------------
  // Read decision
  // --------------------------------------------------------------------------

  logic [5:0] read_pointer;
  logic [6:0] read_gray_q;
  logic [6:0] word_count;
  logic       reserves;
  logic       not_empty;
  logic       framing_done;

  assign fifo_read     = not_empty && lane_rst_n && core_up && !hold && (room || !reserves);
  assign fifo_addr     = read_pointer;
  assign word_index    = word_count;
  assign word_reserves = reserves;

  // Macro read clock runs only in read cycles
  sre_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (fifo_read),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  // --------------------------------------------------------------------------
  // Read pointer, word count and empty flag
  // --------------------------------------------------------------------------

  // The incremented pointer and the reservation of the next word are kept
  // in registers of their own, to keep adders and compares off the read path.
  // Headers, data words 1, 3 .. 63 and CRC words reserve a staging entry.
  logic [6:0] read_next;
  logic [6:0] read_gray_next;
  logic [6:0] count_next;

  assign read_gray_next = read_next ^ (read_next >> 1);
  assign count_next     = (word_count == 7'd65) ? 7'd0 : word_count + 7'd1;

  logic pointer_load;
  logic pointer_clk;

  assign pointer_load = fifo_read || !lane_rst_n;

  sre_clock_gate u_pointer_gate (
    .clk         (core_clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!lane_rst_n) begin
      read_pointer <= 6'd0;
      read_next    <= 7'd1;
      word_count   <= 7'd0;
      reserves     <= 1'b1;
    end else begin
      read_pointer <= read_next[5:0];
      read_next    <= read_next + 7'd1;
      word_count   <= count_next;
      reserves     <= !count_next[0] || (count_next == 7'd65);
    end
  end

  // The Gray pointer crosses to the lane side and keeps the free clock
  always_ff @(posedge core_clk) begin
    if (!lane_rst_n) begin
      read_gray_q <= 7'd0;
      not_empty   <= 1'b0;
    end else if (fifo_read) begin
      read_gray_q <= read_gray_next;
      not_empty   <= (read_gray_next != write_gray_sync);
    end else begin
      not_empty   <= (read_gray_q != write_gray_sync);
    end
  end

  assign read_gray = read_gray_q;

  // --------------------------------------------------------------------------
  // Framing event, once per stop
  // --------------------------------------------------------------------------
  // A core reset clears the queues that may hold the event, so the lane
  // sends it again if it is still stopped after the reset.

  always_ff @(posedge core_clk) begin
    if (!lane_rst_n || !core_up) begin
      framing_done <= 1'b0;
    end else if (framing_sent) begin
      framing_done <= 1'b1;
    end
  end

  assign framing_pending = stop_sync && !framing_done;

endmodule
