// ============================================================================
// bad.v: three lanes that miss the window, the tree and the skew
// ============================================================================
// Lane 0 has a clock tree of four slow buffers and one capture register a
// buffer further on, lane 1 delays data[0] by three slow buffers, and lane 2
// clocks its registers straight from the pin.
module lane_window_bad (lane0_clk, lane0_data, lane0_valid, lane1_clk, lane1_data, lane1_valid,
                        lane2_clk, lane2_data, lane2_valid);
  input lane0_clk;
  input [1:0] lane0_data;
  input lane0_valid;
  input lane1_clk;
  input [1:0] lane1_data;
  input lane1_valid;
  input lane2_clk;
  input [1:0] lane2_data;
  input lane2_valid;

  wire lane0_tree_0, lane0_tree_1, lane0_tree_2, lane0_tree_3, lane0_tree_4;
  wire lane1_tree_0;
  wire lane1_late_0, lane1_late_1, lane1_late_2;
  wire [8:0] q;

  // Lane 0
  HB4xp67_ASAP7_75t_R lane0_tree_buffer_0 (.A(lane0_clk), .Y(lane0_tree_0));
  HB4xp67_ASAP7_75t_R lane0_tree_buffer_1 (.A(lane0_tree_0), .Y(lane0_tree_1));
  HB4xp67_ASAP7_75t_R lane0_tree_buffer_2 (.A(lane0_tree_1), .Y(lane0_tree_2));
  HB4xp67_ASAP7_75t_R lane0_tree_buffer_3 (.A(lane0_tree_2), .Y(lane0_tree_3));
  HB4xp67_ASAP7_75t_R lane0_tree_buffer_4 (.A(lane0_tree_3), .Y(lane0_tree_4));
  DFFHQNx1_ASAP7_75t_R lane0_capture_0 (.QN(q[0]), .D(lane0_data[0]), .CLK(lane0_tree_3));
  DFFHQNx1_ASAP7_75t_R lane0_capture_1 (.QN(q[1]), .D(lane0_data[1]), .CLK(lane0_tree_4));
  DFFHQNx1_ASAP7_75t_R lane0_capture_2 (.QN(q[2]), .D(lane0_valid), .CLK(lane0_tree_3));

  // Lane 1
  BUFx2_ASAP7_75t_R lane1_tree_buffer_0 (.A(lane1_clk), .Y(lane1_tree_0));
  HB4xp67_ASAP7_75t_R lane1_late_buffer_0 (.A(lane1_data[0]), .Y(lane1_late_0));
  HB4xp67_ASAP7_75t_R lane1_late_buffer_1 (.A(lane1_late_0), .Y(lane1_late_1));
  HB4xp67_ASAP7_75t_R lane1_late_buffer_2 (.A(lane1_late_1), .Y(lane1_late_2));
  DFFHQNx1_ASAP7_75t_R lane1_capture_0 (.QN(q[3]), .D(lane1_late_2), .CLK(lane1_tree_0));
  DFFHQNx1_ASAP7_75t_R lane1_capture_1 (.QN(q[4]), .D(lane1_data[1]), .CLK(lane1_tree_0));
  DFFHQNx1_ASAP7_75t_R lane1_capture_2 (.QN(q[5]), .D(lane1_valid), .CLK(lane1_tree_0));

  // Lane 2
  DFFHQNx1_ASAP7_75t_R lane2_capture_0 (.QN(q[6]), .D(lane2_data[0]), .CLK(lane2_clk));
  DFFHQNx1_ASAP7_75t_R lane2_capture_1 (.QN(q[7]), .D(lane2_data[1]), .CLK(lane2_clk));
  DFFHQNx1_ASAP7_75t_R lane2_capture_2 (.QN(q[8]), .D(lane2_valid), .CLK(lane2_clk));
endmodule
