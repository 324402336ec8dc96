// ============================================================================
// bad.v: a partition netlist with an unreset credit and a broken chain
// ============================================================================
// lane0_credit comes from a flop without reset. Chain 0 holds three scan
// flops and a spare flop; in chain 1 the second flop's scan input is left
// open, and a second spare flop is on no chain.
module sre_channel (core_clk, core_rst_n, lane0_clk, lane0_rst_n, lane0_data, lane0_valid, lane0_first,
    lane0_last, lane0_credit, lane1_clk, lane1_rst_n, lane1_data, lane1_valid, lane1_first, lane1_last,
    lane1_credit, lane2_clk, lane2_rst_n, lane2_data, lane2_valid, lane2_first, lane2_last, lane2_credit,
    lane3_clk, lane3_rst_n, lane3_data, lane3_valid, lane3_first, lane3_last, lane3_credit, wr_valid,
    wr_kind, wr_addr, wr_data, wr_credit, slot_open, slot_gen, slot_tag0, slot_tag1, cfg_seed,
    scan_clk, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input lane0_clk;
  input lane0_rst_n;
  input [63:0] lane0_data;
  input lane0_valid;
  input lane0_first;
  input lane0_last;
  output lane0_credit;
  input lane1_clk;
  input lane1_rst_n;
  input [63:0] lane1_data;
  input lane1_valid;
  input lane1_first;
  input lane1_last;
  output lane1_credit;
  input lane2_clk;
  input lane2_rst_n;
  input [63:0] lane2_data;
  input lane2_valid;
  input lane2_first;
  input lane2_last;
  output lane2_credit;
  input lane3_clk;
  input lane3_rst_n;
  input [63:0] lane3_data;
  input lane3_valid;
  input lane3_first;
  input lane3_last;
  output lane3_credit;
  output wr_valid;
  output [1:0] wr_kind;
  output [11:0] wr_addr;
  output [127:0] wr_data;
  input wr_credit;
  input [1:0] slot_open;
  input [1:0] slot_gen;
  input [31:0] slot_tag0;
  input [31:0] slot_tag1;
  input [31:0] cfg_seed;
  input scan_clk;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire credit_next;
  wire [3:0] chain_0;
  wire [2:0] chain_1;

  // Credit toggle without reset
  INVx1_ASAP7_75t_R credit_invert (.A(lane0_credit), .Y(credit_next));
  DFFHQNx1_ASAP7_75t_R credit_register (.QN(lane0_credit), .D(credit_next), .CLK(lane0_clk));

  // Chain 0
  SDFHx1_ASAP7_75t_R chain_0_flop_0 (.QN(chain_0[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .CLK(scan_clk));
  SDFHx1_ASAP7_75t_R chain_0_flop_1 (.QN(chain_0[1]), .D(1'b0), .SE(scan_en), .SI(chain_0[0]), .CLK(scan_clk));
  SDFHx1_ASAP7_75t_R chain_0_flop_2 (.QN(chain_0[2]), .D(1'b0), .SE(scan_en), .SI(chain_0[1]), .CLK(scan_clk));
  SDFHx1_ASAP7_75t_R spare_0_SDFHx1 (.QN(chain_0[3]), .D(1'b0), .SE(scan_en), .SI(chain_0[2]), .CLK(scan_clk));
  BUFx2_ASAP7_75t_R chain_0_out (.A(chain_0[3]), .Y(scan_out[0]));

  // Chain 1, open after its first flop
  SDFHx1_ASAP7_75t_R chain_1_flop_0 (.QN(chain_1[0]), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .CLK(scan_clk));
  SDFHx1_ASAP7_75t_R chain_1_flop_1 (.QN(chain_1[1]), .D(1'b0), .SE(scan_en), .CLK(scan_clk));
  SDFHx1_ASAP7_75t_R chain_1_flop_2 (.QN(chain_1[2]), .D(1'b0), .SE(scan_en), .SI(chain_1[1]), .CLK(scan_clk));
  BUFx2_ASAP7_75t_R chain_1_out (.A(chain_1[2]), .Y(scan_out[1]));

  // Spare flop without a chain
  SDFHx1_ASAP7_75t_R spare_1_SDFHx1 (.D(1'b0), .SE(scan_en), .CLK(scan_clk));

  assign lane1_credit = 1'b0;
  assign lane2_credit = 1'b0;
  assign lane3_credit = 1'b0;
  assign wr_valid = 1'b0;
  assign wr_kind = 2'b00;
  assign wr_addr = 12'd0;
  assign wr_data = 128'd0;
endmodule
