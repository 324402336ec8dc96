// ============================================================================
// sre_top.sv: stripe reassembly engine top level
// ============================================================================
module sre_top #(
  parameter int BANKS = 8
) (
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

  input  logic         lane4_clk,
  input  logic         lane4_rst_n,
  input  logic [63:0]  lane4_data,
  input  logic         lane4_valid,
  input  logic         lane4_first,
  input  logic         lane4_last,
  output logic         lane4_credit,

  input  logic         lane5_clk,
  input  logic         lane5_rst_n,
  input  logic [63:0]  lane5_data,
  input  logic         lane5_valid,
  input  logic         lane5_first,
  input  logic         lane5_last,
  output logic         lane5_credit,

  input  logic         lane6_clk,
  input  logic         lane6_rst_n,
  input  logic [63:0]  lane6_data,
  input  logic         lane6_valid,
  input  logic         lane6_first,
  input  logic         lane6_last,
  output logic         lane6_credit,

  input  logic         lane7_clk,
  input  logic         lane7_rst_n,
  input  logic [63:0]  lane7_data,
  input  logic         lane7_valid,
  input  logic         lane7_first,
  input  logic         lane7_last,
  output logic         lane7_credit,

  input  logic         lane8_clk,
  input  logic         lane8_rst_n,
  input  logic [63:0]  lane8_data,
  input  logic         lane8_valid,
  input  logic         lane8_first,
  input  logic         lane8_last,
  output logic         lane8_credit,

  input  logic         lane9_clk,
  input  logic         lane9_rst_n,
  input  logic [63:0]  lane9_data,
  input  logic         lane9_valid,
  input  logic         lane9_first,
  input  logic         lane9_last,
  output logic         lane9_credit,

  input  logic         lane10_clk,
  input  logic         lane10_rst_n,
  input  logic [63:0]  lane10_data,
  input  logic         lane10_valid,
  input  logic         lane10_first,
  input  logic         lane10_last,
  output logic         lane10_credit,

  input  logic         lane11_clk,
  input  logic         lane11_rst_n,
  input  logic [63:0]  lane11_data,
  input  logic         lane11_valid,
  input  logic         lane11_first,
  input  logic         lane11_last,
  output logic         lane11_credit,

  input  logic         lane12_clk,
  input  logic         lane12_rst_n,
  input  logic [63:0]  lane12_data,
  input  logic         lane12_valid,
  input  logic         lane12_first,
  input  logic         lane12_last,
  output logic         lane12_credit,

  input  logic         lane13_clk,
  input  logic         lane13_rst_n,
  input  logic [63:0]  lane13_data,
  input  logic         lane13_valid,
  input  logic         lane13_first,
  input  logic         lane13_last,
  output logic         lane13_credit,

  input  logic         lane14_clk,
  input  logic         lane14_rst_n,
  input  logic [63:0]  lane14_data,
  input  logic         lane14_valid,
  input  logic         lane14_first,
  input  logic         lane14_last,
  output logic         lane14_credit,

  input  logic         lane15_clk,
  input  logic         lane15_rst_n,
  input  logic [63:0]  lane15_data,
  input  logic         lane15_valid,
  input  logic         lane15_first,
  input  logic         lane15_last,
  output logic         lane15_credit,

  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  output logic         sts_valid,
  output logic [31:0]  sts_data,
  input  logic         sts_ready,

  output logic         m_axis_tvalid,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [7:0]   m_axis_tuser,
  input  logic         m_axis_tready,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  localparam int BANK_BITS = $clog2(BANKS);

  // ==========================================================================
  // Core clock and reset
  // ==========================================================================
  logic clk;
  logic rst_n;
  logic rst_async_n;

  sre_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  sre_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_async_n (rst_async_n),
    .rst_sync_n  (rst_n)
  );

  // ==========================================================================
  // Signals
  // ==========================================================================
  logic [3:0]              channel_wr_valid;
  logic [3:0][1:0]         channel_wr_kind;
  logic [3:0][11:0]        channel_wr_addr;
  logic [3:0][127:0]       channel_wr_data;
  logic [3:0]              channel_wr_credit;
  logic [3:0][1:0]         channel_slot_open;
  logic [3:0][1:0]         channel_slot_gen;
  logic [3:0][31:0]        channel_slot_tag0;
  logic [3:0][31:0]        channel_slot_tag1;
  logic [3:0][31:0]        channel_cfg_seed;

  logic [4:0]              source_grant;
  logic [4:0][7:0]         source_row;
  logic [4:0][127:0]       source_data;
  logic [3:0][5:0]         channel_record_info;

  logic                    rebuild_port_valid;
  logic [11:0]             rebuild_port_addr;
  logic [127:0]            rebuild_port_data;

  logic [BANKS-1:0][4:0]   bank_grant;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0]        claim_mask;
  logic [BANKS-1:0]        read_enable;
  logic [BANKS-1:0][7:0]   read_row;
  logic [BANKS-1:0][127:0] read_data;

  logic                    record_valid;
  logic [1:0]              record_kind;
  logic                    record_gen;
  logic                    record_slot;
  logic [2:0]              record_chunk;
  logic [1:0]              record_fragment;
  logic [3:0]              record_lane;
  logic [3:0]              record_code;
  logic                    record_already_good;

  logic [1:0]              slot_filling;
  logic [1:0]              slot_rebuilding;
  logic [1:0]              slot_gen;
  logic [1:0][31:0]        slot_base;
  logic [1:0][31:0]        fragment_good;

  logic                    command_valid;
  logic                    command_open;
  logic                    command_close;
  logic                    command_invalid;
  logic [1:0]              command_code;
  logic                    command_slot;
  logic [31:0]             command_base;
  logic [31:0]             fill_timeout;
  logic [31:0]             scramble_seed;
  logic [8:0]              event_mask;

  logic [3:0]              push_valid;
  logic [3:0]              push_slot;
  logic [3:0][7:0]         push_mask;
  logic [3:0]              push_rebuilt;
  logic [3:0]              push_erased;

  logic                    drain_request;
  logic [BANK_BITS-1:0]    drain_bank;
  logic                    drain_slot;
  logic [2:0]              drain_chunk;
  logic [1:0]              drain_fragment;
  logic [1:0]              drain_beat_high;
  logic                    drain_claim;
  logic                    drained_valid;
  logic                    drained_slot;

  logic                    rebuild_request;
  logic                    rebuild_slot;
  logic [2:0]              rebuild_chunk;
  logic [1:0]              rebuild_fragment;
  logic [4:0]              rebuild_beat;
  logic                    rebuild_claim;
  logic                    rebuild_start_valid;
  logic                    rebuild_start_slot;
  logic [2:0]              rebuild_start_chunk;
  logic                    rebuild_start_accept;
  logic                    rebuild_done;

  logic                    record_event_valid;
  logic [15:0]             record_event_word;
  logic                    command_event_valid;
  logic [15:0]             command_event_word;
  logic [1:0]              result_pending;
  logic [1:0][16:0]        result_word;
  logic [1:0]              result_taken;
  logic [1:0]              result_accepted;

  // ==========================================================================
  // Partitions
  // ==========================================================================
  sre_channel u_channel0 (
    .core_clk     (clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane0_clk),
    .lane0_rst_n  (lane0_rst_n),
    .lane0_data   (lane0_data),
    .lane0_valid  (lane0_valid),
    .lane0_first  (lane0_first),
    .lane0_last   (lane0_last),
    .lane0_credit (lane0_credit),
    .lane1_clk    (lane1_clk),
    .lane1_rst_n  (lane1_rst_n),
    .lane1_data   (lane1_data),
    .lane1_valid  (lane1_valid),
    .lane1_first  (lane1_first),
    .lane1_last   (lane1_last),
    .lane1_credit (lane1_credit),
    .lane2_clk    (lane2_clk),
    .lane2_rst_n  (lane2_rst_n),
    .lane2_data   (lane2_data),
    .lane2_valid  (lane2_valid),
    .lane2_first  (lane2_first),
    .lane2_last   (lane2_last),
    .lane2_credit (lane2_credit),
    .lane3_clk    (lane3_clk),
    .lane3_rst_n  (lane3_rst_n),
    .lane3_data   (lane3_data),
    .lane3_valid  (lane3_valid),
    .lane3_first  (lane3_first),
    .lane3_last   (lane3_last),
    .lane3_credit (lane3_credit),
    .wr_valid     (channel_wr_valid[0]),
    .wr_kind      (channel_wr_kind[0]),
    .wr_addr      (channel_wr_addr[0]),
    .wr_data      (channel_wr_data[0]),
    .wr_credit    (channel_wr_credit[0]),
    .slot_open    (channel_slot_open[0]),
    .slot_gen     (channel_slot_gen[0]),
    .slot_tag0    (channel_slot_tag0[0]),
    .slot_tag1    (channel_slot_tag1[0]),
    .cfg_seed     (channel_cfg_seed[0]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  sre_channel u_channel1 (
    .core_clk     (clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane4_clk),
    .lane0_rst_n  (lane4_rst_n),
    .lane0_data   (lane4_data),
    .lane0_valid  (lane4_valid),
    .lane0_first  (lane4_first),
    .lane0_last   (lane4_last),
    .lane0_credit (lane4_credit),
    .lane1_clk    (lane5_clk),
    .lane1_rst_n  (lane5_rst_n),
    .lane1_data   (lane5_data),
    .lane1_valid  (lane5_valid),
    .lane1_first  (lane5_first),
    .lane1_last   (lane5_last),
    .lane1_credit (lane5_credit),
    .lane2_clk    (lane6_clk),
    .lane2_rst_n  (lane6_rst_n),
    .lane2_data   (lane6_data),
    .lane2_valid  (lane6_valid),
    .lane2_first  (lane6_first),
    .lane2_last   (lane6_last),
    .lane2_credit (lane6_credit),
    .lane3_clk    (lane7_clk),
    .lane3_rst_n  (lane7_rst_n),
    .lane3_data   (lane7_data),
    .lane3_valid  (lane7_valid),
    .lane3_first  (lane7_first),
    .lane3_last   (lane7_last),
    .lane3_credit (lane7_credit),
    .wr_valid     (channel_wr_valid[1]),
    .wr_kind      (channel_wr_kind[1]),
    .wr_addr      (channel_wr_addr[1]),
    .wr_data      (channel_wr_data[1]),
    .wr_credit    (channel_wr_credit[1]),
    .slot_open    (channel_slot_open[1]),
    .slot_gen     (channel_slot_gen[1]),
    .slot_tag0    (channel_slot_tag0[1]),
    .slot_tag1    (channel_slot_tag1[1]),
    .cfg_seed     (channel_cfg_seed[1]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  sre_channel u_channel2 (
    .core_clk     (clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane8_clk),
    .lane0_rst_n  (lane8_rst_n),
    .lane0_data   (lane8_data),
    .lane0_valid  (lane8_valid),
    .lane0_first  (lane8_first),
    .lane0_last   (lane8_last),
    .lane0_credit (lane8_credit),
    .lane1_clk    (lane9_clk),
    .lane1_rst_n  (lane9_rst_n),
    .lane1_data   (lane9_data),
    .lane1_valid  (lane9_valid),
    .lane1_first  (lane9_first),
    .lane1_last   (lane9_last),
    .lane1_credit (lane9_credit),
    .lane2_clk    (lane10_clk),
    .lane2_rst_n  (lane10_rst_n),
    .lane2_data   (lane10_data),
    .lane2_valid  (lane10_valid),
    .lane2_first  (lane10_first),
    .lane2_last   (lane10_last),
    .lane2_credit (lane10_credit),
    .lane3_clk    (lane11_clk),
    .lane3_rst_n  (lane11_rst_n),
    .lane3_data   (lane11_data),
    .lane3_valid  (lane11_valid),
    .lane3_first  (lane11_first),
    .lane3_last   (lane11_last),
    .lane3_credit (lane11_credit),
    .wr_valid     (channel_wr_valid[2]),
    .wr_kind      (channel_wr_kind[2]),
    .wr_addr      (channel_wr_addr[2]),
    .wr_data      (channel_wr_data[2]),
    .wr_credit    (channel_wr_credit[2]),
    .slot_open    (channel_slot_open[2]),
    .slot_gen     (channel_slot_gen[2]),
    .slot_tag0    (channel_slot_tag0[2]),
    .slot_tag1    (channel_slot_tag1[2]),
    .cfg_seed     (channel_cfg_seed[2]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  sre_channel u_channel3 (
    .core_clk     (clk),
    .core_rst_n   (core_rst_n),
    .lane0_clk    (lane12_clk),
    .lane0_rst_n  (lane12_rst_n),
    .lane0_data   (lane12_data),
    .lane0_valid  (lane12_valid),
    .lane0_first  (lane12_first),
    .lane0_last   (lane12_last),
    .lane0_credit (lane12_credit),
    .lane1_clk    (lane13_clk),
    .lane1_rst_n  (lane13_rst_n),
    .lane1_data   (lane13_data),
    .lane1_valid  (lane13_valid),
    .lane1_first  (lane13_first),
    .lane1_last   (lane13_last),
    .lane1_credit (lane13_credit),
    .lane2_clk    (lane14_clk),
    .lane2_rst_n  (lane14_rst_n),
    .lane2_data   (lane14_data),
    .lane2_valid  (lane14_valid),
    .lane2_first  (lane14_first),
    .lane2_last   (lane14_last),
    .lane2_credit (lane14_credit),
    .lane3_clk    (lane15_clk),
    .lane3_rst_n  (lane15_rst_n),
    .lane3_data   (lane15_data),
    .lane3_valid  (lane15_valid),
    .lane3_first  (lane15_first),
    .lane3_last   (lane15_last),
    .lane3_credit (lane15_credit),
    .wr_valid     (channel_wr_valid[3]),
    .wr_kind      (channel_wr_kind[3]),
    .wr_addr      (channel_wr_addr[3]),
    .wr_data      (channel_wr_data[3]),
    .wr_credit    (channel_wr_credit[3]),
    .slot_open    (channel_slot_open[3]),
    .slot_gen     (channel_slot_gen[3]),
    .slot_tag0    (channel_slot_tag0[3]),
    .slot_tag1    (channel_slot_tag1[3]),
    .cfg_seed     (channel_cfg_seed[3]),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );

  assign scan_out[9:8] = 2'b00;

  // ==========================================================================
  // Initial write port credits
  // ==========================================================================
  // Four credits go to every partition on four cycles, starting four cycles
  // after the reset ends, so that a partition whose reset synchronizer
  // releases a cycle later still counts all of them.
  logic [3:0] credit_init_count;
  logic       credit_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_init_count <= '0;
    end else if (credit_init_count != 4'd8) begin
      credit_init_count <= credit_init_count + 4'd1;
    end
  end

  assign credit_init = credit_init_count[3:2] == 2'b01;

  // ==========================================================================
  // Source queues and partition pin registers
  // ==========================================================================
  sre_source_queue u_source_queue0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (channel_wr_valid[0]),
    .push_row  (channel_wr_addr[0][10:3]),
    .push_data (channel_wr_data[0]),
    .grant     (source_grant[0]),
    .head_row  (source_row[0]),
    .head_data (source_data[0])
  );

  sre_channel_port u_channel_port0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_return (source_grant[0] | credit_init),
    .state_open    (slot_filling),
    .state_gen     (slot_gen),
    .state_tag0    (slot_base[0]),
    .state_tag1    (slot_base[1]),
    .state_seed    (scramble_seed),
    .wr_credit     (channel_wr_credit[0]),
    .slot_open     (channel_slot_open[0]),
    .slot_gen      (channel_slot_gen[0]),
    .slot_tag0     (channel_slot_tag0[0]),
    .slot_tag1     (channel_slot_tag1[0]),
    .cfg_seed      (channel_cfg_seed[0])
  );

  sre_source_queue u_source_queue1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (channel_wr_valid[1]),
    .push_row  (channel_wr_addr[1][10:3]),
    .push_data (channel_wr_data[1]),
    .grant     (source_grant[1]),
    .head_row  (source_row[1]),
    .head_data (source_data[1])
  );

  sre_channel_port u_channel_port1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_return (source_grant[1] | credit_init),
    .state_open    (slot_filling),
    .state_gen     (slot_gen),
    .state_tag0    (slot_base[0]),
    .state_tag1    (slot_base[1]),
    .state_seed    (scramble_seed),
    .wr_credit     (channel_wr_credit[1]),
    .slot_open     (channel_slot_open[1]),
    .slot_gen      (channel_slot_gen[1]),
    .slot_tag0     (channel_slot_tag0[1]),
    .slot_tag1     (channel_slot_tag1[1]),
    .cfg_seed      (channel_cfg_seed[1])
  );

  sre_source_queue u_source_queue2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (channel_wr_valid[2]),
    .push_row  (channel_wr_addr[2][10:3]),
    .push_data (channel_wr_data[2]),
    .grant     (source_grant[2]),
    .head_row  (source_row[2]),
    .head_data (source_data[2])
  );

  sre_channel_port u_channel_port2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_return (source_grant[2] | credit_init),
    .state_open    (slot_filling),
    .state_gen     (slot_gen),
    .state_tag0    (slot_base[0]),
    .state_tag1    (slot_base[1]),
    .state_seed    (scramble_seed),
    .wr_credit     (channel_wr_credit[2]),
    .slot_open     (channel_slot_open[2]),
    .slot_gen      (channel_slot_gen[2]),
    .slot_tag0     (channel_slot_tag0[2]),
    .slot_tag1     (channel_slot_tag1[2]),
    .cfg_seed      (channel_cfg_seed[2])
  );

  sre_source_queue u_source_queue3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (channel_wr_valid[3]),
    .push_row  (channel_wr_addr[3][10:3]),
    .push_data (channel_wr_data[3]),
    .grant     (source_grant[3]),
    .head_row  (source_row[3]),
    .head_data (source_data[3])
  );

  sre_channel_port u_channel_port3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .credit_return (source_grant[3] | credit_init),
    .state_open    (slot_filling),
    .state_gen     (slot_gen),
    .state_tag0    (slot_base[0]),
    .state_tag1    (slot_base[1]),
    .state_seed    (scramble_seed),
    .wr_credit     (channel_wr_credit[3]),
    .slot_open     (channel_slot_open[3]),
    .slot_gen      (channel_slot_gen[3]),
    .slot_tag0     (channel_slot_tag0[3]),
    .slot_tag1     (channel_slot_tag1[3]),
    .cfg_seed      (channel_cfg_seed[3])
  );

  sre_source_queue u_rebuild_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (rebuild_port_valid),
    .push_row  (rebuild_port_addr[10:3]),
    .push_data (rebuild_port_data),
    .grant     (source_grant[4]),
    .head_row  (source_row[4]),
    .head_data (source_data[4])
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================
  for (genvar p = 0; p < 4; p++) begin : g_record_info
    assign channel_record_info[p] = {channel_wr_data[p][7:6], channel_wr_data[p][3:0]};
  end

  sre_allocator #(
    .BANKS (BANKS)
  ) u_allocator (
    .clk                 (clk),
    .rst_n               (rst_n),
    .port_valid          ({rebuild_port_valid, channel_wr_valid}),
    .port_kind           (channel_wr_kind),
    .port_addr           ({rebuild_port_addr, channel_wr_addr}),
    .port_info           (channel_record_info),
    .claim_mask          (claim_mask),
    .slot_filling        (slot_filling),
    .slot_rebuilding     (slot_rebuilding),
    .slot_gen            (slot_gen),
    .fragment_good       (fragment_good),
    .source_grant        (source_grant),
    .bank_grant          (bank_grant),
    .bank_write          (bank_write),
    .record_valid        (record_valid),
    .record_kind         (record_kind),
    .record_gen          (record_gen),
    .record_slot         (record_slot),
    .record_chunk        (record_chunk),
    .record_fragment     (record_fragment),
    .record_lane         (record_lane),
    .record_code         (record_code),
    .record_already_good (record_already_good)
  );

  // ==========================================================================
  // Stripe buffer banks
  // ==========================================================================
  for (genvar x = 0; x < BANKS; x++) begin : g_bank
    sre_bank_slice u_bank_slice (
      .clk         (clk),
      .rst_n       (rst_n),
      .grant       (bank_grant[x]),
      .write       (bank_write[x]),
      .read_enable (read_enable[x]),
      .read_row    (read_row[x]),
      .source_row  (source_row),
      .source_data (source_data),
      .read_data   (read_data[x])
    );
  end

  // ==========================================================================
  // Read scheduler, rebuild and drain
  // ==========================================================================
  sre_read_scheduler #(
    .BANKS (BANKS)
  ) u_read_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .drain_request    (drain_request),
    .drain_bank       (drain_bank),
    .drain_slot       (drain_slot),
    .drain_chunk      (drain_chunk),
    .drain_fragment   (drain_fragment),
    .drain_beat_high  (drain_beat_high),
    .drain_claim      (drain_claim),
    .rebuild_request  (rebuild_request),
    .rebuild_slot     (rebuild_slot),
    .rebuild_chunk    (rebuild_chunk),
    .rebuild_fragment (rebuild_fragment),
    .rebuild_beat     (rebuild_beat),
    .rebuild_claim    (rebuild_claim),
    .claim_mask       (claim_mask),
    .read_enable      (read_enable),
    .read_row         (read_row)
  );

  sre_rebuild #(
    .BANKS (BANKS)
  ) u_rebuild (
    .clk              (clk),
    .rst_n            (rst_n),
    .start_valid      (rebuild_start_valid),
    .start_slot       (rebuild_start_slot),
    .start_chunk      (rebuild_start_chunk),
    .start_accept     (rebuild_start_accept),
    .done             (rebuild_done),
    .request          (rebuild_request),
    .request_slot     (rebuild_slot),
    .request_chunk    (rebuild_chunk),
    .request_fragment (rebuild_fragment),
    .request_beat     (rebuild_beat),
    .claim            (rebuild_claim),
    .claim_mask       (claim_mask),
    .read_data        (read_data),
    .source_grant     (source_grant[4]),
    .port_valid       (rebuild_port_valid),
    .port_addr        (rebuild_port_addr),
    .port_data        (rebuild_port_data)
  );

  sre_drain #(
    .BANKS (BANKS)
  ) u_drain (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_async_n       (rst_async_n),
    .scan_en           (scan_en),
    .push_valid        (push_valid),
    .push_slot         (push_slot),
    .push_mask         (push_mask),
    .push_rebuilt      (push_rebuilt),
    .push_erased       (push_erased),
    .request           (drain_request),
    .request_bank      (drain_bank),
    .request_slot      (drain_slot),
    .request_chunk     (drain_chunk),
    .request_fragment  (drain_fragment),
    .request_beat_high (drain_beat_high),
    .claim             (drain_claim),
    .read_data         (read_data),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tready     (m_axis_tready),
    .drained_valid     (drained_valid),
    .drained_slot      (drained_slot)
  );

  // ==========================================================================
  // Scoreboard, command and status
  // ==========================================================================
  sre_scoreboard u_scoreboard (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .record_valid         (record_valid),
    .record_kind          (record_kind),
    .record_gen           (record_gen),
    .record_slot          (record_slot),
    .record_chunk         (record_chunk),
    .record_fragment      (record_fragment),
    .record_lane          (record_lane),
    .record_code          (record_code),
    .record_already_good  (record_already_good),
    .command_valid        (command_valid),
    .command_open         (command_open),
    .command_close        (command_close),
    .command_invalid      (command_invalid),
    .command_code         (command_code),
    .command_slot         (command_slot),
    .command_base         (command_base),
    .fill_timeout         (fill_timeout),
    .event_mask           (event_mask),
    .slot_filling         (slot_filling),
    .slot_rebuilding      (slot_rebuilding),
    .slot_gen             (slot_gen),
    .slot_base            (slot_base),
    .fragment_good        (fragment_good),
    .push_valid           (push_valid),
    .push_slot            (push_slot),
    .push_mask            (push_mask),
    .push_rebuilt         (push_rebuilt),
    .push_erased          (push_erased),
    .rebuild_start_valid  (rebuild_start_valid),
    .rebuild_start_slot   (rebuild_start_slot),
    .rebuild_start_chunk  (rebuild_start_chunk),
    .rebuild_start_accept (rebuild_start_accept),
    .rebuild_done         (rebuild_done),
    .drained_valid        (drained_valid),
    .drained_slot         (drained_slot),
    .record_event_valid   (record_event_valid),
    .record_event_word    (record_event_word),
    .command_event_valid  (command_event_valid),
    .command_event_word   (command_event_word),
    .result_pending       (result_pending),
    .result_word          (result_word),
    .result_taken         (result_taken),
    .result_accepted      (result_accepted)
  );

  sre_command u_command (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .cmd_ready       (cmd_ready),
    .command_valid   (command_valid),
    .command_open    (command_open),
    .command_close   (command_close),
    .command_invalid (command_invalid),
    .command_code    (command_code),
    .command_slot    (command_slot),
    .command_base    (command_base),
    .fill_timeout    (fill_timeout),
    .scramble_seed   (scramble_seed),
    .event_mask      (event_mask)
  );

  sre_status_queue u_status_queue (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst_async_n         (rst_async_n),
    .scan_en             (scan_en),
    .result_pending      (result_pending),
    .result_word         (result_word),
    .result_taken        (result_taken),
    .result_accepted     (result_accepted),
    .record_event_valid  (record_event_valid),
    .record_event_word   (record_event_word),
    .command_event_valid (command_event_valid),
    .command_event_word  (command_event_word),
    .sts_valid           (sts_valid),
    .sts_data            (sts_data),
    .sts_ready           (sts_ready)
  );

endmodule
