// ============================================================================
// sre_descrambler.sv: xorshift keystream and word descrambler
// ============================================================================
module sre_descrambler (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [63:0] seed,
  input  logic        advance,
  input  logic [63:0] word_in,
  output logic [63:0] word_clear,
  output logic [63:0] word_out
);

  logic [63:0] state;
  logic [63:0] shift_a;
  logic [63:0] shift_b;
  logic [63:0] state_next;

  // xorshift step
  assign shift_a    = state ^ (state << 13);
  assign shift_b    = shift_a ^ (shift_a >> 7);
  assign state_next = shift_b ^ (shift_b << 17);

  logic state_load;
  logic state_clk;

  assign state_load = load || advance;

  sre_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= load ? seed : state_next;
  end

  assign word_clear = word_in ^ state;

  always_ff @(posedge clk) begin
    word_out <= word_clear;
  end

endmodule
