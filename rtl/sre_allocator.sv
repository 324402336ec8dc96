// ============================================================================
// sre_allocator.sv: per-bank round robin over the five write sources
// ============================================================================
module sre_allocator #(
  parameter int BANKS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // source port registers, rebuild source last
  input  logic [4:0]            port_valid,
  input  logic [3:0][1:0]       port_kind,
  input  logic [4:0][11:0]      port_addr,
  input  logic [3:0][5:0]       port_info,

  // read claims
  input  logic [BANKS-1:0]      claim_mask,

  // scoreboard state
  input  logic [1:0]            slot_filling,
  input  logic [1:0]            slot_rebuilding,
  input  logic [1:0]            slot_gen,
  input  logic [1:0][31:0]      fragment_good,

  // grants
  output logic [4:0]            source_grant,
  output logic [BANKS-1:0][4:0] bank_grant,
  output logic [BANKS-1:0]      bank_write,

  // record bank
  output logic                  record_valid,
  output logic [1:0]            record_kind,
  output logic                  record_gen,
  output logic                  record_slot,
  output logic [2:0]            record_chunk,
  output logic [1:0]            record_fragment,
  output logic [3:0]            record_lane,
  output logic [3:0]            record_code,
  output logic                  record_already_good
);

  localparam int SOURCES   = 5;
  localparam int DEPTH     = 4;
  localparam int TARGETS   = BANKS + 1;
  localparam int WIDTH     = 20 + TARGETS;
  localparam int BANK_BITS = $clog2(BANKS);

  localparam logic [1:0] KIND_BEAT       = 2'd0;
  localparam logic [1:0] KIND_COMPLETION = 2'd1;

  logic [SOURCES-1:0][DEPTH-1:0]            entry_valid;
  logic [SOURCES-1:0][DEPTH-1:0][WIDTH-1:0] entry_word;

  logic [SOURCES-1:0]                       head_valid;
  logic [SOURCES-1:0][1:0]                  head_kind;
  logic [SOURCES-1:0][11:0]                 head_addr;
  logic [SOURCES-1:0][5:0]                  head_info;

  logic [SOURCES-1:0][TARGETS-1:0]          head_target;
  logic [SOURCES-1:0]                       head_counts;
  logic [SOURCES-1:0]                       head_already_good;

  logic [BANKS:0][SOURCES-1:0]              request;
  logic [BANKS:0][SOURCES-1:0]              grant;

  // ==========================================================================
  // Address copy of each source queue
  // ==========================================================================
  // The copy is a shift queue, so the head is always entry 0 and the
  // request logic starts straight from flops. The pop comes late in the
  // cycle and only selects between two next states prepared in parallel.
  // Each entry also holds its one-hot target, a bank or the record bank,
  // decoded from the port address as the entry is loaded, so the adder of
  // the bank number stays out of the round robin's cycle.
  for (genvar q = 0; q < SOURCES; q++) begin : g_copy
    logic [5:0]           incoming_sum;
    logic [BANK_BITS-1:0] incoming_bank;
    logic                 incoming_beat;
    logic [TARGETS-1:0]   incoming_target;
    logic [WIDTH-1:0]     incoming;

    // bank = (chunk + fragment + beat) mod BANKS
    assign incoming_sum  = {3'd0, port_addr[q][9:7]} + {4'd0, port_addr[q][6:5]} + {1'd0, port_addr[q][4:0]};
    assign incoming_bank = BANK_BITS'(incoming_sum % 6'(BANKS));

    for (genvar b = 0; b < BANKS; b++) begin : g_target
      assign incoming_target[b] = incoming_beat & (incoming_bank == BANK_BITS'(b));
    end

    assign incoming_target[BANKS] = ~incoming_beat;

    if (q < SOURCES - 1) begin : g_partition
      assign incoming_beat = port_kind[q] == KIND_BEAT;
      assign incoming      = {incoming_target, port_info[q], port_kind[q], port_addr[q]};
    end else begin : g_rebuild
      assign incoming_beat = 1'b1;
      assign incoming      = {incoming_target, 6'd0, KIND_BEAT, port_addr[q]};
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic             upper_valid;
      logic [WIDTH-1:0] upper_word;
      logic             lower_valid;
      logic             keep_valid;
      logic [WIDTH-1:0] keep_word;
      logic             shift_valid;
      logic [WIDTH-1:0] shift_word;
      logic             valid_reg;
      logic [WIDTH-1:0] word_reg;

      if (i == DEPTH - 1) begin : g_last
        assign upper_valid = 1'b0;
        assign upper_word  = incoming;
      end else begin : g_inner
        assign upper_valid = entry_valid[q][i+1];
        assign upper_word  = entry_word[q][i+1];
      end

      if (i == 0) begin : g_first
        assign lower_valid = 1'b1;
      end else begin : g_later
        assign lower_valid = entry_valid[q][i-1];
      end

      // next state without a pop
      assign keep_valid = valid_reg | (port_valid[q] & lower_valid);
      assign keep_word  = valid_reg ? word_reg : incoming;

      // next state with a pop
      assign shift_valid = upper_valid | (port_valid[q] & valid_reg);
      assign shift_word  = upper_valid ? upper_word : incoming;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_reg <= 1'b0;
        end else begin
          valid_reg <= source_grant[q] ? shift_valid : keep_valid;
        end
      end

      always_ff @(posedge clk) begin
        word_reg <= source_grant[q] ? shift_word : keep_word;
      end

      assign entry_valid[q][i] = valid_reg;
      assign entry_word[q][i]  = word_reg;
    end

    assign head_valid[q]  = entry_valid[q][0];
    assign head_addr[q]   = entry_word[q][0][11:0];
    assign head_target[q] = entry_word[q][0][WIDTH-1:20];

    if (q < SOURCES - 1) begin : g_partition_head
      assign head_kind[q] = entry_word[q][0][13:12];
      assign head_info[q] = entry_word[q][0][19:14];
    end else begin : g_rebuild_head
      assign head_kind[q] = KIND_BEAT;
      assign head_info[q] = 6'd0;
    end
  end

  // ==========================================================================
  // Write decision
  // ==========================================================================
  for (genvar q = 0; q < SOURCES; q++) begin : g_decode
    logic       slot;
    logic       gen;
    logic [4:0] fragment_index;
    logic       record_match;

    assign slot           = head_addr[q][10];
    assign gen            = head_addr[q][11];
    assign fragment_index = head_addr[q][9:5];

    // A good completion in the record register reaches the fragment bits one
    // cycle later, so a repeat right behind it is matched here.
    assign record_match = record_valid
                        & (record_kind == KIND_COMPLETION)
                        & record_code[0]
                        & (record_gen == gen)
                        & (record_slot == slot)
                        & ({record_chunk, record_fragment} == fragment_index);

    assign head_already_good[q] = fragment_good[slot][fragment_index] | record_match;

    if (q < SOURCES - 1) begin : g_partition
      assign head_counts[q] = slot_filling[slot] & (gen == slot_gen[slot]) & ~head_already_good[q];
    end else begin : g_rebuild
      assign head_counts[q] = slot_rebuilding[slot];
    end
  end

  // requests
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_request
    for (genvar q = 0; q < SOURCES; q++) begin : g_source
      assign request[b][q] = head_valid[q] & head_target[q][b] & ~claim_mask[b];
    end
  end

  for (genvar q = 0; q < SOURCES; q++) begin : g_record_request
    assign request[BANKS][q] = head_valid[q] & head_target[q][BANKS];
  end

  // ==========================================================================
  // Round robin per bank, the record bank last
  // ==========================================================================
  for (genvar b = 0; b <= BANKS; b++) begin : g_arbiter
    logic [SOURCES-1:0] upper_mask;
    logic [SOURCES-1:0] upper_request;
    logic [SOURCES-1:0] pool;

    assign upper_request = request[b] & upper_mask;
    assign pool          = (|upper_request) ? upper_request : request[b];
    assign grant[b]      = pool & ~(pool - SOURCES'(1));

    // sources above the last one granted
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_mask <= '1;
      end else if (|grant[b]) begin
        upper_mask <= ~(grant[b] | (grant[b] - SOURCES'(1)));
      end
    end
  end

  always_comb begin
    source_grant = '0;
    for (int b = 0; b <= BANKS; b++) begin
      source_grant = source_grant | grant[b];
    end
  end

  // ==========================================================================
  // Registered grants
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_grant <= '0;
      bank_write <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_grant[b] <= grant[b];
        bank_write[b] <= |(grant[b] & head_counts);
      end
    end
  end

  // record register
  logic [1:0] select_kind;
  logic [11:0] select_addr;
  logic [5:0] select_info;
  logic [1:0] select_source;
  logic       select_already_good;

  always_comb begin
    select_kind         = '0;
    select_addr         = '0;
    select_info         = '0;
    select_source       = '0;
    select_already_good = 1'b0;
    for (int q = 0; q < SOURCES - 1; q++) begin
      if (grant[BANKS][q]) begin
        select_kind         = select_kind | head_kind[q];
        select_addr         = select_addr | head_addr[q];
        select_info         = select_info | head_info[q];
        select_source       = select_source | 2'(q);
        select_already_good = select_already_good | head_already_good[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= |grant[BANKS];
    end
  end

  always_ff @(posedge clk) begin
    record_kind         <= select_kind;
    record_gen          <= select_addr[11];
    record_slot         <= select_addr[10];
    record_chunk        <= select_addr[9:7];
    record_fragment     <= select_addr[6:5];
    record_lane         <= {select_source, select_info[5:4]};
    record_code         <= select_info[3:0];
    record_already_good <= select_already_good;
  end

endmodule
