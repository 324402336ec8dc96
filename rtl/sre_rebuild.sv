// ============================================================================
// sre_rebuild.sv: rebuild sequencer and XOR of the surviving chunks
// ============================================================================
module sre_rebuild #(
  parameter int BANKS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // slot to rebuild
  input  logic                        start_valid,
  input  logic                        start_slot,
  input  logic [2:0]                  start_chunk,
  output logic                        start_accept,
  output logic                        done,

  // read request
  output logic                        request,
  output logic                        request_slot,
  output logic [2:0]                  request_chunk,
  output logic [1:0]                  request_fragment,
  output logic [4:0]                  request_beat,
  input  logic                        claim,

  // claim register of the read scheduler
  input  logic [BANKS-1:0]            claim_mask,

  input  logic [BANKS-1:0][127:0]     read_data,

  // source port register of the rebuild source queue
  input  logic                        source_grant,
  output logic                        port_valid,
  output logic [11:0]                 port_addr,
  output logic [127:0]                port_data
);

  localparam int STAGES = 5;

  logic       active;
  logic       issued_all;
  logic [6:0] beat_index;
  logic [2:0] credit;
  logic       grant_return;

  logic [STAGES-1:0]                  stage_valid;
  logic [STAGES-1:0][10:0]            stage_addr;
  logic [STAGES-1:1][BANKS-1:0]       stage_mask;

  logic [127:0] xor_data;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  assign start_accept = start_valid & ~active;
  assign request      = active & ~issued_all & (credit != 3'd0);
  assign done         = active & issued_all & (credit == 3'd4);

  assign request_fragment = beat_index[6:5];
  assign request_beat     = beat_index[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      issued_all <= 1'b0;
      beat_index <= '0;
    end else if (start_accept) begin
      active     <= 1'b1;
      issued_all <= 1'b0;
      beat_index <= '0;
    end else if (done) begin
      active <= 1'b0;
    end else if (claim) begin
      beat_index <= beat_index + 7'd1;
      if (beat_index == 7'd127) begin
        issued_all <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      request_slot  <= start_slot;
      request_chunk <= start_chunk;
    end
  end

  // One credit for each free entry of the rebuild source queue, taken at the
  // claim and returned at the grant.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_return <= 1'b0;
      credit       <= 3'd4;
    end else begin
      grant_return <= source_grant;
      credit       <= credit - {2'd0, claim} + {2'd0, grant_return};
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], claim};
    end
  end

  always_ff @(posedge clk) begin
    stage_addr[0] <= {request_slot, request_chunk, beat_index};
    stage_mask[1] <= claim_mask;
    for (int s = 1; s < STAGES; s++) begin
      stage_addr[s] <= stage_addr[s-1];
    end
    for (int s = 2; s < STAGES; s++) begin
      stage_mask[s] <= stage_mask[s-1];
    end
  end

  // ==========================================================================
  // XOR and port register
  // ==========================================================================
  always_comb begin
    xor_data = '0;
    for (int x = 0; x < BANKS; x++) begin
      xor_data = xor_data ^ (read_data[x] & {128{stage_mask[STAGES-1][x]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    port_addr <= {1'b0, stage_addr[STAGES-1]};
    port_data <= xor_data;
  end

endmodule
