// ============================================================================
// bad.v: a partition path that is longer than the core period
// ============================================================================
// Ten slow buffers lie between the two partition registers.
module flat_bad_block (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire launch;
  wire [9:0] slow;

  DFFHQNx1_ASAP7_75t_R launch_register (.QN(launch), .D(d), .CLK(core_clk));
  HB4xp67_ASAP7_75t_R slow_buffer_0 (.A(launch), .Y(slow[0]));
  HB4xp67_ASAP7_75t_R slow_buffer_1 (.A(slow[0]), .Y(slow[1]));
  HB4xp67_ASAP7_75t_R slow_buffer_2 (.A(slow[1]), .Y(slow[2]));
  HB4xp67_ASAP7_75t_R slow_buffer_3 (.A(slow[2]), .Y(slow[3]));
  HB4xp67_ASAP7_75t_R slow_buffer_4 (.A(slow[3]), .Y(slow[4]));
  HB4xp67_ASAP7_75t_R slow_buffer_5 (.A(slow[4]), .Y(slow[5]));
  HB4xp67_ASAP7_75t_R slow_buffer_6 (.A(slow[5]), .Y(slow[6]));
  HB4xp67_ASAP7_75t_R slow_buffer_7 (.A(slow[6]), .Y(slow[7]));
  HB4xp67_ASAP7_75t_R slow_buffer_8 (.A(slow[7]), .Y(slow[8]));
  HB4xp67_ASAP7_75t_R slow_buffer_9 (.A(slow[8]), .Y(slow[9]));
  DFFHQNx1_ASAP7_75t_R capture_register (.QN(q), .D(slow[9]), .CLK(core_clk));
endmodule

module flat_bad (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire block_d;

  DFFHQNx1_ASAP7_75t_R top_register (.QN(block_d), .D(d), .CLK(core_clk));
  flat_bad_block u_channel0 (.core_clk(core_clk), .d(block_d), .q(q));
endmodule
