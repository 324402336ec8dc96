// ============================================================================
// sre_read_scheduler.sv: bank read claims for drain and rebuild
// ============================================================================
module sre_read_scheduler #(
  parameter int BANKS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // drain requests two banks, buffer beats 2j and 2j+1
  input  logic                       drain_request,
  input  logic [$clog2(BANKS)-1:0]   drain_bank,
  input  logic                       drain_slot,
  input  logic [2:0]                 drain_chunk,
  input  logic [1:0]                 drain_fragment,
  input  logic [1:0]                 drain_beat_high,
  output logic                       drain_claim,

  // rebuild requests the seven surviving chunks of one beat
  input  logic                       rebuild_request,
  input  logic                       rebuild_slot,
  input  logic [2:0]                 rebuild_chunk,
  input  logic [1:0]                 rebuild_fragment,
  input  logic [4:0]                 rebuild_beat,
  output logic                       rebuild_claim,

  // claim register
  output logic [BANKS-1:0]           claim_mask,

  // read request per bank
  output logic [BANKS-1:0]           read_enable,
  output logic [BANKS-1:0][7:0]      read_row
);

  localparam int BANK_BITS = $clog2(BANKS);

  logic [1:0]           phase;
  logic [BANK_BITS-1:0] rebuild_offset;
  logic [BANKS-1:0]     rebuild_mask;
  logic [BANKS-1:0]     drain_mask;

  logic                 claim_rebuild;
  logic                 claim_slot;
  logic [2:0]           claim_chunk;
  logic [1:0]           claim_fragment;
  logic [1:0]           claim_beat_high;
  logic [BANK_BITS-1:0] claim_offset;

  // chunk whose beat lies in bank x when the beat's fragment and beat add up
  // to offset modulo BANKS
  function automatic logic [4:0] bank_chunk(input int x, input logic [BANK_BITS-1:0] offset);
    logic [4:0] value;
    value = 5'(x + BANKS) - 5'(offset);
    if (value >= 5'(BANKS)) begin
      value = value - 5'(BANKS);
    end
    return value;
  endfunction

  // ==========================================================================
  // Arbitration
  // ==========================================================================
  // The rebuild owns one cycle in four, and the drain waits in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  assign rebuild_claim = rebuild_request & (phase == 2'd0);
  assign drain_claim   = drain_request & ~rebuild_claim;

  // bank masks
  assign rebuild_offset = BANK_BITS'(({5'd0, rebuild_fragment} + {2'd0, rebuild_beat}) % 7'(BANKS));

  for (genvar x = 0; x < BANKS; x++) begin : g_mask
    logic [4:0] chunk;

    assign chunk           = bank_chunk(x, rebuild_offset);
    assign rebuild_mask[x] = (chunk < 5'd8) & (chunk[2:0] != rebuild_chunk);
    assign drain_mask[x]   = (drain_bank == BANK_BITS'(x))
                           | (drain_bank == BANK_BITS'((x + BANKS - 1) % BANKS));
  end

  // ==========================================================================
  // Claim register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_mask    <= '0;
      claim_rebuild <= 1'b0;
    end else begin
      claim_mask    <= rebuild_claim ? rebuild_mask : (drain_claim ? drain_mask : '0);
      claim_rebuild <= rebuild_claim;
    end
  end

  always_ff @(posedge clk) begin
    claim_slot      <= rebuild_claim ? rebuild_slot : drain_slot;
    claim_chunk     <= rebuild_claim ? rebuild_chunk : drain_chunk;
    claim_fragment  <= rebuild_claim ? rebuild_fragment : drain_fragment;
    claim_beat_high <= rebuild_claim ? rebuild_beat[4:3] : drain_beat_high;
    claim_offset    <= rebuild_offset;
  end

  // ==========================================================================
  // Read request per bank
  // ==========================================================================
  for (genvar x = 0; x < BANKS; x++) begin : g_read
    logic [2:0] chunk;

    assign chunk = 3'(bank_chunk(x, claim_offset));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable[x] <= 1'b0;
      end else begin
        read_enable[x] <= claim_mask[x];
      end
    end

    always_ff @(posedge clk) begin
      read_row[x] <= {claim_slot, claim_rebuild ? chunk : claim_chunk, claim_fragment, claim_beat_high};
    end
  end

endmodule
