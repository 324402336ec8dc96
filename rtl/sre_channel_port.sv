// ============================================================================
// sre_channel_port.sv: top-side registers at a partition's pins
// ============================================================================
module sre_channel_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        credit_return,
  input  logic [1:0]  state_open,
  input  logic [1:0]  state_gen,
  input  logic [31:0] state_tag0,
  input  logic [31:0] state_tag1,
  input  logic [31:0] state_seed,

  output logic        wr_credit,
  output logic [1:0]  slot_open,
  output logic [1:0]  slot_gen,
  output logic [31:0] slot_tag0,
  output logic [31:0] slot_tag1,
  output logic [31:0] cfg_seed
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_credit <= 1'b0;
      slot_open <= '0;
      slot_gen  <= '0;
    end else begin
      wr_credit <= credit_return;
      slot_open <= state_open;
      slot_gen  <= state_gen;
    end
  end

  always_ff @(posedge clk) begin
    slot_tag0 <= state_tag0;
    slot_tag1 <= state_tag1;
    cfg_seed  <= state_seed;
  end

endmodule
