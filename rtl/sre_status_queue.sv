// ============================================================================
// sre_status_queue.sv: eight-entry status queue and status port
// ============================================================================
module sre_status_queue (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_async_n,

  // stripe results, never dropped
  input  logic [1:0]      result_pending,
  input  logic [1:0][16:0] result_word,
  output logic [1:0]      result_taken,
  output logic [1:0]      result_accepted,

  // events, dropped when the queue is full
  input  logic            record_event_valid,
  input  logic [15:0]     record_event_word,
  input  logic            command_event_valid,
  input  logic [15:0]     command_event_word,

  // status stream
  output logic            sts_valid,
  output logic [31:0]     sts_data,
  input  logic            sts_ready
);

  localparam int SIZE = 8;

  localparam logic TYPE_RESULT = 1'b0;
  localparam logic TYPE_EVENT  = 1'b1;

  // entry 0 is the output register
  logic [SIZE-1:0]        entry_type;
  logic [SIZE-1:0][16:0]  entry_bits;
  logic [3:0]             count;
  logic                   lost;

  logic                   pop;
  logic [3:0]             base;
  logic                   result_push;
  logic                   result_slot;
  logic [3:0]             record_position;
  logic                   record_push;
  logic [3:0]             command_position;
  logic                   command_push;
  logic [3:0]             count_next;
  logic [16:0]            record_bits;
  logic [16:0]            command_bits;

  // ==========================================================================
  // Push positions
  // ==========================================================================
  // A result goes first in its cycle and waits while the queue is full.
  assign pop         = sts_valid & sts_ready;
  assign base        = count - {3'd0, pop};
  assign result_slot = ~result_pending[0];
  assign result_push = (|result_pending) & (base < 4'(SIZE));

  assign result_taken[0] = result_push & ~result_slot;
  assign result_taken[1] = result_push & result_slot;

  assign record_position  = base + {3'd0, result_push};
  assign record_push      = record_event_valid & (record_position < 4'(SIZE));
  assign command_position = record_position + {3'd0, record_push};
  assign command_push     = command_event_valid & (command_position < 4'(SIZE));
  assign count_next       = command_position + {3'd0, command_push};

  assign record_bits  = {lost, record_event_word};
  assign command_bits = {lost & ~record_push, command_event_word};

  // ==========================================================================
  // Entries
  // ==========================================================================
  for (genvar i = 0; i < SIZE; i++) begin : g_entry
    logic        shifted_type;
    logic [16:0] shifted_bits;

    if (i == SIZE - 1) begin : g_last
      assign shifted_type = entry_type[i];
      assign shifted_bits = entry_bits[i];
    end else begin : g_inner
      assign shifted_type = pop ? entry_type[i+1] : entry_type[i];
      assign shifted_bits = pop ? entry_bits[i+1] : entry_bits[i];
    end

    always_ff @(posedge clk) begin
      if (4'(i) < base) begin
        entry_type[i] <= shifted_type;
        entry_bits[i] <= shifted_bits;
      end else if (result_push && 4'(i) == base) begin
        entry_type[i] <= TYPE_RESULT;
        entry_bits[i] <= result_word[result_slot];
      end else if (record_push && 4'(i) == record_position) begin
        entry_type[i] <= TYPE_EVENT;
        entry_bits[i] <= record_bits;
      end else if (command_push && 4'(i) == command_position) begin
        entry_type[i] <= TYPE_EVENT;
        entry_bits[i] <= command_bits;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      lost  <= 1'b0;
    end else begin
      count <= count_next;
      lost  <= (lost & ~record_push & ~command_push)
             | (record_event_valid & ~record_push)
             | (command_event_valid & ~command_push);
    end
  end

  // ==========================================================================
  // Status port
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      sts_valid <= 1'b0;
    end else if (!rst_n) begin
      sts_valid <= 1'b0;
    end else begin
      sts_valid <= count_next != 4'd0;
    end
  end

  assign sts_data = {3'd0, entry_type[0], 11'd0, entry_bits[0]};

  assign result_accepted[0] = pop & (entry_type[0] == TYPE_RESULT) & ~entry_bits[0][0];
  assign result_accepted[1] = pop & (entry_type[0] == TYPE_RESULT) & entry_bits[0][0];

endmodule
