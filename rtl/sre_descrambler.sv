// ============================================================================
// sre_descrambler.sv: xorshift keystream and word descrambler
// ============================================================================
module sre_descrambler (
  input  logic        clk,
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

  always_ff @(posedge clk) begin
    if (load) begin
      state <= seed;
    end else if (advance) begin
      state <= state_next;
    end
  end

  assign word_clear = word_in ^ state;

  always_ff @(posedge clk) begin
    word_out <= word_clear;
  end

endmodule
