// ============================================================================
// bad.v: a write pointer bus with one slow bit and no read pointer bus
// ============================================================================
// Bit 3 passes nine slow buffers on its way to the first synchronizer stage.
module gray_bad (lane0_clk, core_clk, write_next);
  input lane0_clk;
  input core_clk;
  input [6:0] write_next;

  wire [6:0] gray;
  wire [6:0] sync;
  wire [8:0] slow;

  DFFHQNx1_ASAP7_75t_R \u_lane0.u_write.async_write_gray[0]$_DFF_P_  (.QN(gray[0]), .D(write_next[0]), .CLK(lane0_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_write.async_write_gray[1]$_DFF_P_  (.QN(gray[1]), .D(write_next[1]), .CLK(lane0_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_write.async_write_gray[2]$_DFF_P_  (.QN(gray[2]), .D(write_next[2]), .CLK(lane0_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_write.async_write_gray[3]$_DFF_P_  (.QN(gray[3]), .D(write_next[3]), .CLK(lane0_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_write.async_write_gray[4]$_DFF_P_  (.QN(gray[4]), .D(write_next[4]), .CLK(lane0_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_write.async_write_gray[5]$_DFF_P_  (.QN(gray[5]), .D(write_next[5]), .CLK(lane0_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_write.async_write_gray[6]$_DFF_P_  (.QN(gray[6]), .D(write_next[6]), .CLK(lane0_clk));

  HB4xp67_ASAP7_75t_R slow_buffer_0 (.A(gray[3]), .Y(slow[0]));
  HB4xp67_ASAP7_75t_R slow_buffer_1 (.A(slow[0]), .Y(slow[1]));
  HB4xp67_ASAP7_75t_R slow_buffer_2 (.A(slow[1]), .Y(slow[2]));
  HB4xp67_ASAP7_75t_R slow_buffer_3 (.A(slow[2]), .Y(slow[3]));
  HB4xp67_ASAP7_75t_R slow_buffer_4 (.A(slow[3]), .Y(slow[4]));
  HB4xp67_ASAP7_75t_R slow_buffer_5 (.A(slow[4]), .Y(slow[5]));
  HB4xp67_ASAP7_75t_R slow_buffer_6 (.A(slow[5]), .Y(slow[6]));
  HB4xp67_ASAP7_75t_R slow_buffer_7 (.A(slow[6]), .Y(slow[7]));
  HB4xp67_ASAP7_75t_R slow_buffer_8 (.A(slow[7]), .Y(slow[8]));

  DFFHQNx1_ASAP7_75t_R \u_lane0.u_read.u_write_sync.stage[0][0]$_DFF_P_  (.QN(sync[0]), .D(gray[0]), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_read.u_write_sync.stage[0][1]$_DFF_P_  (.QN(sync[1]), .D(gray[1]), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_read.u_write_sync.stage[0][2]$_DFF_P_  (.QN(sync[2]), .D(gray[2]), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_read.u_write_sync.stage[0][3]$_DFF_P_  (.QN(sync[3]), .D(slow[8]), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_read.u_write_sync.stage[0][4]$_DFF_P_  (.QN(sync[4]), .D(gray[4]), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_read.u_write_sync.stage[0][5]$_DFF_P_  (.QN(sync[5]), .D(gray[5]), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_read.u_write_sync.stage[0][6]$_DFF_P_  (.QN(sync[6]), .D(gray[6]), .CLK(core_clk));
endmodule
