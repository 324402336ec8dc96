// ============================================================================
// write_crossbar_lockstep_tb.sv: allocator and source queues against release 2.1
// ============================================================================
`timescale 1ns/1ps

module write_crossbar_lockstep_tb;

  localparam int SOURCES     = 5;
  localparam int CYCLES      = 40_000;
  localparam int ERROR_LIMIT = 20;

  logic clk = 1'b0;
  logic rst_n;

  int   cycle;
  int   errors;
  bit   checking;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("MISMATCH at cycle %0d: %s", cycle, text);
    end
  endfunction

  // activity seen, so that a quiet run cannot pass
  int   grants;
  int   conflicts;
  int   writes;
  int   records;
  int   head_checks;
  int   resets;

  task automatic finish_bench();
    $display("cycles %0d, resets %0d, grants %0d, conflict cycles %0d, bank writes %0d, records %0d, head checks %0d",
             cycle, resets, grants, conflicts, writes, records, head_checks);
    if (grants < CYCLES / 4 || conflicts < CYCLES / 20 || records < CYCLES / 50 || resets < 20) begin
      $display("too little activity for a comparison");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches", errors);
      $error("the write crossbar differs from release 2.1");
    end
    $finish;
  endtask

  // watchdog
  initial begin
    #(4.0 * CYCLES);
    $display("watchdog: the run did not end within %0d cycles", 4 * CYCLES);
    errors++;
    finish_bench();
  end

  // ==========================================================================
  // Shared stimulus modes
  // ==========================================================================
  // A mode holds for a stretch of cycles: its claim rate sets the
  // back-pressure, its address spread the share of bank conflicts.
  int unsigned push_percent;
  int unsigned claim_percent;
  int unsigned address_spread;
  int unsigned completion_percent;

  // Every source pushes in the first cycle after a reset ends
  logic        reset_seen;

  always @(posedge clk) begin
    reset_seen <= !rst_n;
  end

  // ==========================================================================
  // Allocators of two bank counts
  // ==========================================================================
  logic [SOURCES-1:0] queue_grant_new;
  logic [SOURCES-1:0] queue_grant_ref;
  logic [SOURCES-1:0] queue_push;

  for (genvar c = 0; c < 2; c++) begin : g_config
    localparam int BANKS = (c == 0) ? 8 : 12;

    logic [4:0]            port_valid;
    logic [3:0][1:0]       port_kind;
    logic [4:0][11:0]      port_addr;
    logic [3:0][5:0]       port_info;
    logic [BANKS-1:0]      claim_mask;
    logic [1:0]            slot_filling;
    logic [1:0]            slot_rebuilding;
    logic [1:0]            slot_gen;
    logic [1:0][31:0]      fragment_good;

    logic [4:0]            source_grant_new;
    logic [BANKS-1:0][4:0] bank_grant_new;
    logic [BANKS-1:0]      bank_write_new;
    logic                  record_valid_new;
    logic [1:0]            record_kind_new;
    logic                  record_gen_new;
    logic                  record_slot_new;
    logic [2:0]            record_chunk_new;
    logic [1:0]            record_fragment_new;
    logic [3:0]            record_lane_new;
    logic [3:0]            record_code_new;
    logic                  record_already_good_new;

    logic [4:0]            source_grant_ref;
    logic [BANKS-1:0][4:0] bank_grant_ref;
    logic [BANKS-1:0]      bank_write_ref;
    logic                  record_valid_ref;
    logic [1:0]            record_kind_ref;
    logic                  record_gen_ref;
    logic                  record_slot_ref;
    logic [2:0]            record_chunk_ref;
    logic [1:0]            record_fragment_ref;
    logic [3:0]            record_lane_ref;
    logic [3:0]            record_code_ref;
    logic                  record_already_good_ref;

    sre_allocator #(
      .BANKS (BANKS)
    ) u_new (
      .clk                 (clk),
      .rst_n               (rst_n),
      .port_valid          (port_valid),
      .port_kind           (port_kind),
      .port_addr           (port_addr),
      .port_info           (port_info),
      .claim_mask          (claim_mask),
      .slot_filling        (slot_filling),
      .slot_rebuilding     (slot_rebuilding),
      .slot_gen            (slot_gen),
      .fragment_good       (fragment_good),
      .source_grant        (source_grant_new),
      .bank_grant          (bank_grant_new),
      .bank_write          (bank_write_new),
      .record_valid        (record_valid_new),
      .record_kind         (record_kind_new),
      .record_gen          (record_gen_new),
      .record_slot         (record_slot_new),
      .record_chunk        (record_chunk_new),
      .record_fragment     (record_fragment_new),
      .record_lane         (record_lane_new),
      .record_code         (record_code_new),
      .record_already_good (record_already_good_new)
    );

    sre_allocator_r21 #(
      .BANKS (BANKS)
    ) u_ref (
      .clk                 (clk),
      .rst_n               (rst_n),
      .port_valid          (port_valid),
      .port_kind           (port_kind),
      .port_addr           (port_addr),
      .port_info           (port_info),
      .claim_mask          (claim_mask),
      .slot_filling        (slot_filling),
      .slot_rebuilding     (slot_rebuilding),
      .slot_gen            (slot_gen),
      .fragment_good       (fragment_good),
      .source_grant        (source_grant_ref),
      .bank_grant          (bank_grant_ref),
      .bank_write          (bank_write_ref),
      .record_valid        (record_valid_ref),
      .record_kind         (record_kind_ref),
      .record_gen          (record_gen_ref),
      .record_slot         (record_slot_ref),
      .record_chunk        (record_chunk_ref),
      .record_fragment     (record_fragment_ref),
      .record_lane         (record_lane_ref),
      .record_code         (record_code_ref),
      .record_already_good (record_already_good_ref)
    );

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------
    // Each source holds four credits, as a partition does, and gets one
    // back in the cycle after its grant, which is earlier than the port
    // registers of the top allow.
    int          credits [SOURCES];
    logic [4:0]  grant_return;

    always @(posedge clk) begin
      grant_return <= rst_n ? source_grant_ref : '0;
      for (int q = 0; q < SOURCES; q++) begin
        if (!rst_n) begin
          credits[q] <= 4;
        end else begin
          credits[q] <= credits[q] - int'(port_valid[q]) + int'(grant_return[q]);
        end
      end
    end

    // ------------------------------------------------------------------------
    // Drive
    // ------------------------------------------------------------------------
    // Inputs change half a cycle after the edge. The scoreboard state and
    // the claims are drawn again every cycle, so they also change in the
    // cycle that a request is loaded and in the cycle that it is granted.
    function automatic logic [11:0] draw_address();
      logic [11:0] address;
      address = 12'($urandom);
      if (address_spread < 4) begin
        // chunk, fragment and beat from a few sums: many sources on one bank
        address[9:7] = 3'($urandom_range(address_spread));
        address[6:5] = 2'($urandom_range(address_spread > 3 ? 3 : address_spread));
        address[4:0] = 5'($urandom_range(address_spread));
      end
      return address;
    endfunction

    always @(negedge clk) begin
      for (int q = 0; q < SOURCES; q++) begin
        port_valid[q] = (credits[q] > 0) && ($urandom_range(99) < push_percent);
        port_addr[q]  = draw_address();
      end
      if (reset_seen && rst_n) begin
        port_valid = '1;
      end
      for (int p = 0; p < 4; p++) begin
        port_kind[p] = ($urandom_range(99) < completion_percent) ? 2'($urandom_range(1, 3)) : 2'd0;
        port_info[p] = 6'($urandom);
      end
      claim_mask = '0;
      for (int b = 0; b < BANKS; b++) begin
        claim_mask[b] = $urandom_range(99) < claim_percent;
      end
      slot_filling    = 2'($urandom);
      slot_rebuilding = 2'($urandom);
      slot_gen        = 2'($urandom);
      fragment_good   = {$urandom, $urandom};
      if ($urandom_range(3) == 0) begin
        fragment_good = '1;
      end
    end

    // ------------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
      #0.25;
      if (checking) begin
        if (source_grant_new !== source_grant_ref) begin
          fail($sformatf("%0d banks: source_grant %b, release 2.1 %b", BANKS, source_grant_new, source_grant_ref));
        end
        if (bank_grant_new !== bank_grant_ref) begin
          fail($sformatf("%0d banks: bank_grant %h, release 2.1 %h", BANKS, bank_grant_new, bank_grant_ref));
        end
        if (bank_write_new !== bank_write_ref) begin
          fail($sformatf("%0d banks: bank_write %b, release 2.1 %b", BANKS, bank_write_new, bank_write_ref));
        end
        if (record_valid_new !== record_valid_ref) begin
          fail($sformatf("%0d banks: record_valid %b, release 2.1 %b", BANKS, record_valid_new, record_valid_ref));
        end
        if ({record_kind_new, record_gen_new, record_slot_new, record_chunk_new, record_fragment_new,
             record_lane_new, record_code_new, record_already_good_new}
            !== {record_kind_ref, record_gen_ref, record_slot_ref, record_chunk_ref, record_fragment_ref,
                 record_lane_ref, record_code_ref, record_already_good_ref}) begin
          fail($sformatf("%0d banks: record fields differ", BANKS));
        end
      end
    end

    if (c == 0) begin : g_activity
      always @(posedge clk) begin
        #0.25;
        if (checking && rst_n) begin
          grants  += $countones(source_grant_ref);
          writes  += $countones(bank_write_ref);
          records += int'(record_valid_ref);
          // cycles in which a bank turns a request away
          if ($countones(u_ref.request[BANKS-1:0]) > $countones(u_ref.grant[BANKS-1:0])) begin
            conflicts++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Source queues behind the eight-bank allocators
  // ==========================================================================
  assign queue_push      = g_config[0].port_valid;
  assign queue_grant_new = g_config[0].source_grant_new;
  assign queue_grant_ref = g_config[0].source_grant_ref;

  for (genvar q = 0; q < SOURCES; q++) begin : g_queue
    logic [7:0]   push_row;
    logic [127:0] push_data;
    logic [7:0]   head_row_new;
    logic [127:0] head_data_new;
    logic [7:0]   head_row_ref;
    logic [127:0] head_data_ref;

    // entries written since the first reset, by the queue's own pointers
    logic         pointers_known;
    logic [3:0]   written;
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic         pop;

    sre_source_queue u_new (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .push      (queue_push[q]),
      .push_row  (push_row),
      .push_data (push_data),
      .grant     (queue_grant_new[q]),
      .head_row  (head_row_new),
      .head_data (head_data_new)
    );

    sre_source_queue_r21 u_ref (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .push      (queue_push[q]),
      .push_row  (push_row),
      .push_data (push_data),
      .grant     (queue_grant_ref[q]),
      .head_row  (head_row_ref),
      .head_data (head_data_ref)
    );

    always @(negedge clk) begin
      push_row  = 8'($urandom);
      push_data = {$urandom, $urandom, $urandom, $urandom};
    end

    // An entry holds no defined word until its first push, and the two
    // queues start from different contents in a two-state simulator.
    initial begin
      pointers_known = 1'b0;
      written        = '0;
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        pointers_known <= 1'b1;
      end
      if (queue_push[q] && pointers_known) begin
        written[write_pointer] <= 1'b1;
      end
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        pop           <= 1'b0;
      end else begin
        write_pointer <= write_pointer + 2'(queue_push[q]);
        read_pointer  <= read_pointer + 2'(pop);
        pop           <= queue_grant_ref[q];
      end
    end

    always @(posedge clk) begin
      #0.25;
      if (checking && written[read_pointer]) begin
        head_checks++;
        if ({head_row_new, head_data_new} !== {head_row_ref, head_data_ref}) begin
          fail($sformatf("source %0d: head row %h data %h, release 2.1 row %h data %h",
                         q, head_row_new, head_data_new, head_row_ref, head_data_ref));
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic set_mode();
    push_percent       = $urandom_range(100);
    claim_percent      = ($urandom_range(3) == 0) ? $urandom_range(95, 100) : $urandom_range(60);
    address_spread     = $urandom_range(6);
    completion_percent = $urandom_range(30);
  endtask

  // A reset of one to four cycles in mid-traffic
  task automatic pulse_reset();
    #0.25;
    rst_n = 1'b0;
    resets++;
    repeat ($urandom_range(1, 4)) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
  endtask

  initial begin
    int unsigned stretch;

    rst_n              = 1'b0;
    checking           = 1'b0;
    errors             = 0;
    push_percent       = 50;
    claim_percent      = 10;
    address_spread     = 6;
    completion_percent = 10;

    repeat (3) @(posedge clk);
    #0.25;
    checking = 1'b1;
    rst_n    = 1'b1;

    while (cycle < CYCLES) begin
      set_mode();
      stretch = $urandom_range(50, 600);
      repeat (stretch) begin
        @(posedge clk);
        if ($urandom_range(399) == 0) begin
          pulse_reset();
        end
      end
    end

    finish_bench();
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

endmodule
