// ============================================================================
// sre_channel.sv: channel partition serving four lanes
// ============================================================================
module sre_channel (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [63:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic         lane0_first,
  input  logic         lane0_last,
  output logic         lane0_credit,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [63:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         lane1_first,
  input  logic         lane1_last,
  output logic         lane1_credit,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [63:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic         lane2_first,
  input  logic         lane2_last,
  output logic         lane2_credit,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [63:0]  lane3_data,
  input  logic         lane3_valid,
  input  logic         lane3_first,
  input  logic         lane3_last,
  output logic         lane3_credit,
  output logic         wr_valid,
  output logic [1:0]   wr_kind,
  output logic [11:0]  wr_addr,
  output logic [127:0] wr_data,
  input  logic         wr_credit,
  input  logic [1:0]   slot_open,
  input  logic [1:0]   slot_gen,
  input  logic [31:0]  slot_tag0,
  input  logic [31:0]  slot_tag1,
  input  logic [31:0]  cfg_seed,
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_sync_n;

  /* verilator lint_off PINCONNECTEMPTY */
  sre_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (),
    .rst_sync_n  (core_sync_n)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        credit_in;
  logic [1:0]  slot_open_in;
  logic [1:0]  slot_gen_in;
  logic [29:0] slot_base0_in;
  logic [29:0] slot_base1_in;
  logic [31:0] cfg_seed_in;

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      credit_in    <= 1'b0;
      slot_open_in <= 2'd0;
    end else begin
      credit_in    <= wr_credit;
      slot_open_in <= slot_open;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_gen_in   <= slot_gen;
    slot_base0_in <= slot_tag0[31:2];
    slot_base1_in <= slot_tag1[31:2];
    cfg_seed_in   <= cfg_seed;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [3:0]        dequeue;
  logic [3:0]        item_valid;
  logic [3:0][1:0]   item_kind;
  logic [3:0][11:0]  item_addr;
  logic [3:0][127:0] item_data;

  sre_lane #(
    .LANE (2'd0)
  ) u_lane0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_n),
    .lane_clk    (lane0_clk),
    .lane_rst_n  (lane0_rst_n),
    .lane_data   (lane0_data),
    .lane_valid  (lane0_valid),
    .lane_first  (lane0_first),
    .lane_last   (lane0_last),
    .lane_credit (lane0_credit),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .slot_open   (slot_open_in),
    .slot_gen    (slot_gen_in),
    .slot_base0  (slot_base0_in),
    .slot_base1  (slot_base1_in),
    .cfg_seed    (cfg_seed_in),
    .dequeue     (dequeue[0]),
    .item_valid  (item_valid[0]),
    .item_kind   (item_kind[0]),
    .item_addr   (item_addr[0]),
    .item_data   (item_data[0])
  );

  sre_lane #(
    .LANE (2'd1)
  ) u_lane1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_n),
    .lane_clk    (lane1_clk),
    .lane_rst_n  (lane1_rst_n),
    .lane_data   (lane1_data),
    .lane_valid  (lane1_valid),
    .lane_first  (lane1_first),
    .lane_last   (lane1_last),
    .lane_credit (lane1_credit),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .slot_open   (slot_open_in),
    .slot_gen    (slot_gen_in),
    .slot_base0  (slot_base0_in),
    .slot_base1  (slot_base1_in),
    .cfg_seed    (cfg_seed_in),
    .dequeue     (dequeue[1]),
    .item_valid  (item_valid[1]),
    .item_kind   (item_kind[1]),
    .item_addr   (item_addr[1]),
    .item_data   (item_data[1])
  );

  sre_lane #(
    .LANE (2'd2)
  ) u_lane2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_n),
    .lane_clk    (lane2_clk),
    .lane_rst_n  (lane2_rst_n),
    .lane_data   (lane2_data),
    .lane_valid  (lane2_valid),
    .lane_first  (lane2_first),
    .lane_last   (lane2_last),
    .lane_credit (lane2_credit),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .slot_open   (slot_open_in),
    .slot_gen    (slot_gen_in),
    .slot_base0  (slot_base0_in),
    .slot_base1  (slot_base1_in),
    .cfg_seed    (cfg_seed_in),
    .dequeue     (dequeue[2]),
    .item_valid  (item_valid[2]),
    .item_kind   (item_kind[2]),
    .item_addr   (item_addr[2]),
    .item_data   (item_data[2])
  );

  sre_lane #(
    .LANE (2'd3)
  ) u_lane3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_n),
    .lane_clk    (lane3_clk),
    .lane_rst_n  (lane3_rst_n),
    .lane_data   (lane3_data),
    .lane_valid  (lane3_valid),
    .lane_first  (lane3_first),
    .lane_last   (lane3_last),
    .lane_credit (lane3_credit),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .slot_open   (slot_open_in),
    .slot_gen    (slot_gen_in),
    .slot_base0  (slot_base0_in),
    .slot_base1  (slot_base1_in),
    .cfg_seed    (cfg_seed_in),
    .dequeue     (dequeue[3]),
    .item_valid  (item_valid[3]),
    .item_kind   (item_kind[3]),
    .item_addr   (item_addr[3]),
    .item_data   (item_data[3])
  );

  // --------------------------------------------------------------------------
  // Staging queue
  // --------------------------------------------------------------------------

  logic [2:0]   credits;
  logic         send_ready;
  logic         send_valid;
  logic [1:0]   send_kind;
  logic [11:0]  send_addr;
  logic [127:0] send_data;

  assign send_ready = (credits != 3'd0);

  sre_stage_queue u_stage_queue (
    .clk        (core_clk),
    .rst_n      (core_sync_n),
    .scan_en    (scan_en),
    .item_valid (item_valid),
    .item_kind  (item_kind),
    .item_addr  (item_addr),
    .item_data  (item_data),
    .dequeue    (dequeue),
    .send_ready (send_ready),
    .send_valid (send_valid),
    .send_kind  (send_kind),
    .send_addr  (send_addr),
    .send_data  (send_data)
  );

  // --------------------------------------------------------------------------
  // Write port credits
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      credits <= 3'd0;
    end else begin
      credits <= credits + {2'd0, credit_in} - {2'd0, send_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Port register (E0)
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      wr_valid <= 1'b0;
      wr_kind  <= 2'd0;
      wr_addr  <= 12'd0;
    end else begin
      wr_valid <= send_valid;
      if (send_valid) begin
        wr_kind <= send_kind;
        wr_addr <= send_addr;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_valid) begin
      wr_data <= send_data;
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after synthesis, so scan_in stays unread here and
  // the outputs are tied low. The low tag bits are unread because the tag
  // rule ignores them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] unread;
  assign unread = {scan_in, slot_tag0[1:0], slot_tag1[1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = 2'b00;

endmodule
