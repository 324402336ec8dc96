// ============================================================================
// sre_command.sv: command port, decoder and configuration registers
// ============================================================================
module sre_command (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_async_n,
  input  logic        scan_en,

  // command stream
  input  logic        cmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cmd_ready,

  // decoded command, one cycle
  output logic        command_valid,
  output logic        command_open,
  output logic        command_close,
  output logic        command_invalid,
  output logic [1:0]  command_code,
  output logic        command_slot,
  output logic [31:0] command_base,

  // configuration registers
  output logic [31:0] fill_timeout,
  output logic [31:0] scramble_seed,
  output logic [8:0]  event_mask
);

  localparam logic [3:0] OPCODE_OPEN   = 4'd1;
  localparam logic [3:0] OPCODE_CLOSE  = 4'd2;
  localparam logic [3:0] OPCODE_CONFIG = 4'd3;

  localparam logic [7:0] REGISTER_FILL_TIMEOUT  = 8'h00;
  localparam logic [7:0] REGISTER_SCRAMBLE_SEED = 8'h01;
  localparam logic [7:0] REGISTER_EVENT_MASK    = 8'h02;

  logic        command_seen;
  logic        command_enable;
  logic [3:0]  opcode;
  logic [7:0]  register_number;
  logic        slot;
  logic [31:0] value;
  logic        accept_ready;
  logic        config_write;
  logic        known_register;
  logic        mask_hdr_slot;
  logic        mask_hdr_tag;
  logic        mask_late;
  logic        mask_discard;
  logic        mask_cmd_reject;
  logic        mask_discard_good;

  // cmd_ready is cleared at once by the reset and rises one cycle after the
  // synchronous reset ends. It is kept twice, so that the port flop drives
  // the pin alone.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      accept_ready <= 1'b0;
      cmd_ready    <= 1'b0;
    end else begin
      accept_ready <= rst_n;
      cmd_ready    <= rst_n;
    end
  end

  // command capture
  // The pins go straight into flops that load in every cycle, so the input
  // paths hold no logic. The transfer is judged one cycle later from the
  // cmd_ready of the capture cycle and the reset, so the decoded fields
  // are meaningful only while command_valid is set.
  always_ff @(posedge clk) begin
    command_seen    <= cmd_valid;
    opcode          <= cmd_data[63:60];
    register_number <= cmd_data[47:40];
    slot            <= cmd_data[32];
    value           <= cmd_data[31:0];
  end

  always_ff @(posedge clk) begin
    command_enable <= rst_n & accept_ready;
  end

  assign command_valid = command_seen & command_enable;

  // decode
  assign command_open    = opcode == OPCODE_OPEN;
  assign command_close   = opcode == OPCODE_CLOSE;
  assign config_write    = opcode == OPCODE_CONFIG;
  assign known_register  = (register_number == REGISTER_FILL_TIMEOUT) | (register_number == REGISTER_SCRAMBLE_SEED)
                         | (register_number == REGISTER_EVENT_MASK);
  assign command_invalid = ~(command_open | command_close | config_write) | (config_write & ~known_register);
  assign command_code    = opcode[1:0];
  assign command_slot    = slot & (command_open | command_close);
  assign command_base    = value;

  // configuration registers
  logic fill_timeout_load;
  logic scramble_seed_load;
  logic fill_timeout_clk;
  logic scramble_seed_clk;

  assign fill_timeout_load  = !rst_n || (command_valid && config_write && register_number == REGISTER_FILL_TIMEOUT);
  assign scramble_seed_load = !rst_n || (command_valid && config_write && register_number == REGISTER_SCRAMBLE_SEED);

  sre_clock_gate u_fill_timeout_gate (
    .clk         (clk),
    .enable      (fill_timeout_load),
    .test_enable (scan_en),
    .gated_clk   (fill_timeout_clk)
  );

  sre_clock_gate u_scramble_seed_gate (
    .clk         (clk),
    .enable      (scramble_seed_load),
    .test_enable (scan_en),
    .gated_clk   (scramble_seed_clk)
  );

  always_ff @(posedge fill_timeout_clk) begin
    fill_timeout <= rst_n ? value : '0;
  end

  always_ff @(posedge scramble_seed_clk) begin
    scramble_seed <= rst_n ? value : '0;
  end

  // event mask, one flop per maskable code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_hdr_slot   <= 1'b0;
      mask_hdr_tag    <= 1'b0;
      mask_late       <= 1'b0;
      mask_discard    <= 1'b0;
      mask_cmd_reject <= 1'b0;
      mask_discard_good <= 1'b0;
    end else if (command_valid && config_write && register_number == REGISTER_EVENT_MASK) begin
      mask_hdr_slot   <= value[1];
      mask_hdr_tag    <= value[2];
      mask_late       <= value[4];
      mask_discard    <= value[5];
      mask_cmd_reject <= value[6];
      mask_discard_good <= value[8];
    end
  end

  // Bits 0 and 3 stay low: FRAMING can never be masked, since the stopped
  // lane would then go unreported until its lane reset. Bit 8 masks the
  // DISCARD events of reason 2 (fragment already good).
  assign event_mask = {mask_discard_good, 1'b0, mask_cmd_reject, mask_discard, mask_late, 1'b0, mask_hdr_tag, mask_hdr_slot, 1'b0};

endmodule
