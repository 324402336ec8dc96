// ============================================================================
// sre_crc32.sv: CRC-32 over 64 bits a cycle
// ============================================================================
module sre_crc32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        init,
  input  logic [63:0] data,
  input  logic        update,
  output logic [31:0] checksum
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Reflected form, byte 0 in data[7:0] and bit 0 of each byte first
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [63:0] word);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 64; i++) begin
      next = (next >> 1) ^ ({32{next[0] ^ word[i]}} & POLYNOMIAL);
    end
    return next;
  endfunction

  // The step is linear, so each output bit is the parity of fixed state and
  // data bits. The masks are taken from the step at elaboration.
  function automatic logic [31:0][31:0] state_masks();
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = advance(32'd1 << j, 64'd0);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][63:0] data_masks();
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    for (int j = 0; j < 64; j++) begin
      column = advance(32'd0, 64'd1 << j);
      for (int i = 0; i < 32; i++) begin
        masks[i][j] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] STATE_MASKS = state_masks();
  localparam logic [31:0][63:0] DATA_MASKS  = data_masks();

  // --------------------------------------------------------------------------
  // Data term, one cycle ahead of the state
  // --------------------------------------------------------------------------

  logic [31:0] data_term;
  logic [31:0] data_term_q;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      data_term[i] = ^(data & DATA_MASKS[i]);
    end
  end

  always_ff @(posedge clk) begin
    data_term_q <= data_term;
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [31:0] state;
  logic [31:0] state_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_next[i] = ^(state & STATE_MASKS[i]) ^ data_term_q[i];
    end
  end

  logic state_load;
  logic state_clk;

  assign state_load = init || update;

  sre_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= init ? 32'hFFFFFFFF : state_next;
  end

  assign checksum = ~state;

endmodule
