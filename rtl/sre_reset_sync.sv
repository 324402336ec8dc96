// ============================================================================
// sre_reset_sync.sv: reset synchronizer with clean synchronous output
// ============================================================================
module sre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  // asynchronous assert, synchronous release
  logic [1:0] release_stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_stage <= '0;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_async_n = test_mode ? rst_in_n : release_stage[1];

  // The asynchronous assertion can fall anywhere in a cycle, so synchronous
  // resets take it two plain flops later, where it moves on a clock edge.
  logic [1:0] clean_stage;

  always_ff @(posedge clk) begin
    clean_stage <= {clean_stage[0], rst_async_n};
  end

  assign rst_sync_n = test_mode ? rst_in_n : clean_stage[1];

endmodule
