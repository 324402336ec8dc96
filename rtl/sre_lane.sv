// ============================================================================
// sre_lane.sv: one lane of the channel partition
// ============================================================================
module sre_lane #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [63:0]  lane_data,
  input  logic         lane_valid,
  input  logic         lane_first,
  input  logic         lane_last,
  output logic         lane_credit,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   slot_open,
  input  logic [1:0]   slot_gen,
  input  logic [29:0]  slot_base0,
  input  logic [29:0]  slot_base1,
  input  logic [31:0]  cfg_seed,
  input  logic         dequeue,
  output logic         item_valid,
  output logic [1:0]   item_kind,
  output logic [11:0]  item_addr,
  output logic [127:0] item_data
);

  // --------------------------------------------------------------------------
  // Lane clock and resets
  // --------------------------------------------------------------------------

  logic write_clk;
  // The reset synchronizer also takes its clean stages from this net
  /* verilator lint_off SYNCASYNCNET */
  logic write_rst_async_n;
  /* verilator lint_on SYNCASYNCNET */
  logic write_rst_sync_n;
  logic group_rst_n;

  sre_clock_mux u_clock_mux (
    .func_clk  (lane_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (write_clk)
  );

  sre_reset_sync u_write_reset (
    .clk         (write_clk),
    .rst_in_n    (lane_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (write_rst_async_n),
    .rst_sync_n  (write_rst_sync_n)
  );

  // Core-side lane group follows the same lane reset. Its registers all
  // take the synchronous output, so the asynchronous one is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sre_reset_sync u_group_reset (
    .clk         (core_clk),
    .rst_in_n    (lane_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (group_rst_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Lane side
  // --------------------------------------------------------------------------

  logic [6:0]  write_gray;
  logic [6:0]  read_gray;
  logic        stop;
  logic        fifo_write;
  logic [5:0]  fifo_write_addr;
  logic [63:0] fifo_write_data;

  sre_lane_write u_write (
    .lane_clk    (write_clk),
    .rst_async_n (write_rst_async_n),
    .rst_sync_n  (write_rst_sync_n),
    .lane_data   (lane_data),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .lane_last   (lane_last),
    .lane_credit (lane_credit),
    .core_ready  (group_rst_n),
    .read_gray   (read_gray),
    .write_gray  (write_gray),
    .stop        (stop),
    .fifo_write  (fifo_write),
    .fifo_addr   (fifo_write_addr),
    .fifo_data   (fifo_write_data)
  );

  // --------------------------------------------------------------------------
  // Lane FIFO
  // --------------------------------------------------------------------------

  logic        fifo_clk;
  logic        fifo_read;
  logic [5:0]  fifo_read_addr;
  logic [63:0] fifo_read_data;

  sre_lane_fifo_ram u_fifo_ram (
    .write_clk    (write_clk),
    .write_enable (fifo_write),
    .write_addr   (fifo_write_addr),
    .write_data   (fifo_write_data),
    .read_clk     (fifo_clk),
    .read_enable  (fifo_read),
    .read_addr    (fifo_read_addr),
    .read_data    (fifo_read_data)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic       room;
  logic       hold;
  logic [6:0] word_index;
  logic       word_reserves;
  logic       framing_pending;
  logic       framing_sent;

  sre_lane_read u_read (
    .core_clk        (core_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_rst_n      (group_rst_n),
    .core_up         (core_rst_n),
    .write_gray      (write_gray),
    .stop            (stop),
    .read_gray       (read_gray),
    .fifo_clk        (fifo_clk),
    .fifo_read       (fifo_read),
    .fifo_addr       (fifo_read_addr),
    .room            (room),
    .hold            (hold),
    .word_index      (word_index),
    .word_reserves   (word_reserves),
    .framing_sent    (framing_sent),
    .framing_pending (framing_pending)
  );

  sre_lane_fragment #(
    .LANE (LANE)
  ) u_fragment (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (group_rst_n),
    .scan_en         (scan_en),
    .word_read       (fifo_read),
    .word_index      (word_index),
    .word_reserves   (word_reserves),
    .fifo_data       (fifo_read_data),
    .slot_open       (slot_open),
    .slot_gen        (slot_gen),
    .slot_base0      (slot_base0),
    .slot_base1      (slot_base1),
    .cfg_seed        (cfg_seed),
    .framing_pending (framing_pending),
    .framing_sent    (framing_sent),
    .room            (room),
    .hold            (hold),
    .dequeue         (dequeue),
    .item_valid      (item_valid),
    .item_kind       (item_kind),
    .item_addr       (item_addr),
    .item_data       (item_data)
  );

endmodule
