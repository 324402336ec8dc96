// ============================================================================
// bad.v: a core clock that misses insertion, skew and tree
// ============================================================================
// Four slow buffers feed the partition, whose two registers sit one and
// four buffers further on. A top register is clocked straight from the pin.
module core_bad_block (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire early_tree, late_tree_0, late_tree_1, late_tree_2, late_tree_3, middle;

  BUFx2_ASAP7_75t_R early_buffer (.A(core_clk), .Y(early_tree));
  BUFx2_ASAP7_75t_R late_buffer_0 (.A(core_clk), .Y(late_tree_0));
  HB4xp67_ASAP7_75t_R late_buffer_1 (.A(late_tree_0), .Y(late_tree_1));
  HB4xp67_ASAP7_75t_R late_buffer_2 (.A(late_tree_1), .Y(late_tree_2));
  HB4xp67_ASAP7_75t_R late_buffer_3 (.A(late_tree_2), .Y(late_tree_3));
  DFFHQNx1_ASAP7_75t_R early_register (.QN(middle), .D(d), .CLK(early_tree));
  DFFHQNx1_ASAP7_75t_R late_register (.QN(q), .D(middle), .CLK(late_tree_3));
endmodule

module core_bad (core_clk, d, q);
  input core_clk;
  input d;
  output q;

  wire trunk_0, trunk_1, trunk_2, trunk_3, block_q;

  HB4xp67_ASAP7_75t_R trunk_buffer_0 (.A(core_clk), .Y(trunk_0));
  HB4xp67_ASAP7_75t_R trunk_buffer_1 (.A(trunk_0), .Y(trunk_1));
  HB4xp67_ASAP7_75t_R trunk_buffer_2 (.A(trunk_1), .Y(trunk_2));
  HB4xp67_ASAP7_75t_R trunk_buffer_3 (.A(trunk_2), .Y(trunk_3));
  core_bad_block u_channel0 (.core_clk(trunk_3), .d(d), .q(block_q));
  DFFHQNx1_ASAP7_75t_R top_register (.QN(q), .D(block_q), .CLK(core_clk));
endmodule
