// ============================================================================
// top_tb.sv: reset and scan shift checks of the top netlist
// ============================================================================
`timescale 1ps/1ps

`define LANE_PORTS(n) \
  logic        lane``n``_clk = 1'b0; \
  logic        lane``n``_rst_n = 1'b0; \
  logic [63:0] lane``n``_data = '0; \
  logic        lane``n``_valid = 1'b0; \
  logic        lane``n``_first = 1'b0; \
  logic        lane``n``_last = 1'b0; \
  wire         lane``n``_credit;

// Lane n starts its clock at an offset of its own and leaves reset on its
// own edge
`define LANE_CLOCK(n) \
  initial begin \
    #(1100 + 317 * n) forever #LANE_HALF_PS if (functional) lane``n``_clk = !lane``n``_clk; \
  end \
  initial begin \
    wait (core_rst_n); \
    @(posedge lane``n``_clk) lane``n``_rst_n = 1'b1; \
  end

module top_tb;

  localparam int CORE_HALF_PS  = 470;
  localparam int LANE_HALF_PS  = 2500;
  localparam int RESET_CYCLES  = 40;
  localparam int CHECK_FROM    = 20;
  localparam int AFTER_CYCLES  = 400;
  localparam int REPORT_LIMIT  = 10;
  localparam int SCAN_CHAINS   = 10;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  `LANE_PORTS(0)
  `LANE_PORTS(1)
  `LANE_PORTS(2)
  `LANE_PORTS(3)
  `LANE_PORTS(4)
  `LANE_PORTS(5)
  `LANE_PORTS(6)
  `LANE_PORTS(7)
  `LANE_PORTS(8)
  `LANE_PORTS(9)
  `LANE_PORTS(10)
  `LANE_PORTS(11)
  `LANE_PORTS(12)
  `LANE_PORTS(13)
  `LANE_PORTS(14)
  `LANE_PORTS(15)
  logic         cmd_valid = 1'b0;
  logic [63:0]  cmd_data = '0;
  wire          cmd_ready;
  wire          sts_valid;
  wire  [31:0]  sts_data;
  logic         sts_ready = 1'b1;
  wire          m_axis_tvalid;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tlast;
  wire  [7:0]   m_axis_tuser;
  logic         m_axis_tready = 1'b1;
  wire          scan_clk;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  wire  [9:0]   scan_in;
  wire  [9:0]   scan_out;

  sre_top dut (.*);

  // --------------------------------------------------------------------------
  // Clocks and lane resets
  // --------------------------------------------------------------------------
  // Shift mode holds the functional clocks low
  bit functional = 1'b1;

  always #CORE_HALF_PS if (functional) core_clk = !core_clk;

  `LANE_CLOCK(0)
  `LANE_CLOCK(1)
  `LANE_CLOCK(2)
  `LANE_CLOCK(3)
  `LANE_CLOCK(4)
  `LANE_CLOCK(5)
  `LANE_CLOCK(6)
  `LANE_CLOCK(7)
  `LANE_CLOCK(8)
  `LANE_CLOCK(9)
  `LANE_CLOCK(10)
  `LANE_CLOCK(11)
  `LANE_CLOCK(12)
  `LANE_CLOCK(13)
  `LANE_CLOCK(14)
  `LANE_CLOCK(15)

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  localparam int CONTROLS = 20;

  wire [15:0] credits = {lane15_credit, lane14_credit, lane13_credit, lane12_credit,
                         lane11_credit, lane10_credit, lane9_credit, lane8_credit,
                         lane7_credit, lane6_credit, lane5_credit, lane4_credit,
                         lane3_credit, lane2_credit, lane1_credit, lane0_credit};

  wire [CONTROLS-1:0] controls = {m_axis_tlast, m_axis_tvalid, sts_valid, cmd_ready, credits};

  function automatic string control_name(int index);
    case (index)
      16:      return "cmd_ready";
      17:      return "sts_valid";
      18:      return "m_axis_tvalid";
      19:      return "m_axis_tlast";
      default: return $sformatf("lane%0d_credit", index);
    endcase
  endfunction

  int unknown_samples = 0;
  int samples = 0;
  bit checking = 1'b0;

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          unknown_samples++;
          if (unknown_samples <= REPORT_LIMIT) begin
            $display("FAIL: %s is %b at %0t ps", control_name(i), controls[i], $time);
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
      lane4_rst_n = 1'b1;
      lane5_rst_n = 1'b1;
      lane6_rst_n = 1'b1;
      lane7_rst_n = 1'b1;
      lane8_rst_n = 1'b1;
      lane9_rst_n = 1'b1;
      lane10_rst_n = 1'b1;
      lane11_rst_n = 1'b1;
      lane12_rst_n = 1'b1;
      lane13_rst_n = 1'b1;
      lane14_rst_n = 1'b1;
      lane15_rst_n = 1'b1;
      scan_check = 1'b1;
      wait (flush_done);
      $finish;
    end

    // Reset, release and the control outputs after it
    repeat (CHECK_FROM) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(posedge core_clk);
    core_rst_n = 1'b1;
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
