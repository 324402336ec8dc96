// ============================================================================
// bad.v: a level whose cells are two fifths SLVT
// ============================================================================
module slvt_bad (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;

  wire n1, n2, n3;

  NAND2xp5_ASAP7_75t_SL gate_0 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL gate_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R gate_2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R register_0 (.QN(y), .D(n3), .CLK(clk));
  AND2x2_ASAP7_75t_L gate_3 (.A(a), .B(b), .Y());
  TAPCELL_ASAP7_75t_R tap_0 ();
  fakeregfile_64x64 memory_0 ();
endmodule
