// ============================================================================
// channel_tb.sv: reset and scan shift checks of the partition netlist
// ============================================================================
`timescale 1ps/1ps

module channel_tb;

  localparam int CORE_HALF_PS  = 470;
  localparam int LANE_HALF_PS  = 2500;
  localparam int RESET_CYCLES  = 40;
  localparam int CHECK_FROM    = 20;
  localparam int AFTER_CYCLES  = 400;
  localparam int REPORT_LIMIT  = 10;
  localparam int SCAN_CHAINS   = 2;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lane0_clk = 1'b0, lane1_clk = 1'b0, lane2_clk = 1'b0, lane3_clk = 1'b0;
  logic         lane0_rst_n = 1'b0, lane1_rst_n = 1'b0, lane2_rst_n = 1'b0, lane3_rst_n = 1'b0;
  logic [63:0]  lane0_data = '0, lane1_data = '0, lane2_data = '0, lane3_data = '0;
  logic         lane0_valid = 1'b0, lane1_valid = 1'b0, lane2_valid = 1'b0, lane3_valid = 1'b0;
  logic         lane0_first = 1'b0, lane1_first = 1'b0, lane2_first = 1'b0, lane3_first = 1'b0;
  logic         lane0_last = 1'b0, lane1_last = 1'b0, lane2_last = 1'b0, lane3_last = 1'b0;
  wire          lane0_credit, lane1_credit, lane2_credit, lane3_credit;
  wire          wr_valid;
  wire  [1:0]   wr_kind;
  wire  [11:0]  wr_addr;
  wire  [127:0] wr_data;
  logic         wr_credit = 1'b0;
  logic [1:0]   slot_open = '0;
  logic [1:0]   slot_gen = '0;
  logic [31:0]  slot_tag0 = '0;
  logic [31:0]  slot_tag1 = '0;
  logic [31:0]  cfg_seed = '0;
  wire          scan_clk;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  wire  [1:0]   scan_in;
  wire  [1:0]   scan_out;

  sre_channel dut (.*);

  // --------------------------------------------------------------------------
  // Clocks, lanes in unrelated phases
  // --------------------------------------------------------------------------
  // Shift mode holds the functional clocks low
  bit functional = 1'b1;

  always #CORE_HALF_PS if (functional) core_clk = !core_clk;

  // In shift mode the top's clock mux drives the scan clock into core_clk
  always @(scan_clk) if (!functional) core_clk = scan_clk;

  initial begin
    #1300 forever #LANE_HALF_PS if (functional) lane0_clk = !lane0_clk;
  end
  initial begin
    #2100 forever #LANE_HALF_PS if (functional) lane1_clk = !lane1_clk;
  end
  initial begin
    #3700 forever #LANE_HALF_PS if (functional) lane2_clk = !lane2_clk;
  end
  initial begin
    #4300 forever #LANE_HALF_PS if (functional) lane3_clk = !lane3_clk;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  localparam int CONTROLS = 5;

  function automatic logic [CONTROLS-1:0] controls();
    return {wr_valid, lane3_credit, lane2_credit, lane1_credit, lane0_credit};
  endfunction

  string control_names [CONTROLS] = '{"lane0_credit", "lane1_credit", "lane2_credit", "lane3_credit", "wr_valid"};

  int unknown_samples = 0;
  int samples = 0;
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      logic [CONTROLS-1:0] value;
      value = controls();
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(value[i])) begin
          unknown_samples++;
          if (unknown_samples <= REPORT_LIMIT) begin
            $display("FAIL: %s is %b at %0t ps", control_names[i], value[i], $time);
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scan shift through every chain
  // --------------------------------------------------------------------------
  bit  scan_check = 1'b0;
  wire flush_done;

  scan_flush #(
    .CHAINS (SCAN_CHAINS)
  ) u_flush (
    .enable   (scan_check),
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (flush_done)
  );

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    if ($test$plusargs("scan")) begin
      // Shift mode with every register on the scan clock, resets released
      functional = 1'b0;
      test_mode  = 1'b1;
      scan_en    = 1'b1;
      core_rst_n = 1'b1;
      lane0_rst_n = 1'b1;
      lane1_rst_n = 1'b1;
      lane2_rst_n = 1'b1;
      lane3_rst_n = 1'b1;
      scan_check = 1'b1;
      wait (flush_done);
      $finish;
    end

    // Reset, release and the control outputs after it
    repeat (CHECK_FROM) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge core_clk);
    core_rst_n = 1'b1;
    @(posedge lane0_clk) lane0_rst_n = 1'b1;
    @(posedge lane2_clk) lane2_rst_n = 1'b1;
    @(posedge lane1_clk) lane1_rst_n = 1'b1;
    @(posedge lane3_clk) lane3_rst_n = 1'b1;
    repeat (AFTER_CYCLES) @(posedge core_clk);

    $display("FIGURE reset_control_outputs %0d", CONTROLS);
    $display("FIGURE reset_samples %0d", samples);
    $display("FIGURE reset_unknown_samples %0d", unknown_samples);
    if (unknown_samples == 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $error("RESET CHECK FAIL: %0d unknown samples of the control outputs", unknown_samples);
      $display("RESET CHECK FAIL %0d unknown samples of the control outputs", unknown_samples);
    end
    $finish;
  end

endmodule
