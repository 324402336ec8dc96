// ============================================================================
// sre_crc32.sv: CRC-32 over 64 bits a cycle
// ============================================================================
module sre_crc32 (
  input  logic        clk,
  input  logic        init,
  input  logic        update,
  input  logic [63:0] data,
  output logic [31:0] checksum
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  logic [31:0] state;
  logic [31:0] state_next;

  // Reflected form, byte 0 in data[7:0] and bit 0 of each byte first
  always_comb begin
    state_next = state;
    for (int i = 0; i < 64; i++) begin
      state_next = (state_next >> 1) ^ ({32{state_next[0] ^ data[i]}} & POLYNOMIAL);
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      state <= 32'hFFFFFFFF;
    end else if (update) begin
      state <= state_next;
    end
  end

  assign checksum = ~state;

endmodule
