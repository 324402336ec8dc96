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

  // The test-mode bypasses are built from kept AND terms. As a plain
  // choice, synthesis adds the consensus term of its arms, which leaves the
  // raw reset an arc that case analysis on test_mode does not cut, and the
  // crossing check then sees the raw reset reach the core registers.
  (* keep *) logic async_test_term;
  (* keep *) logic async_func_term;

  assign async_test_term = test_mode & rst_in_n;
  assign async_func_term = !test_mode & release_stage[1];
  assign rst_async_n     = async_test_term | async_func_term;

  // The asynchronous assertion can fall anywhere in a cycle, so synchronous
  // resets take it two plain flops later, where it moves on a clock edge.
  logic [1:0] clean_stage;

  always_ff @(posedge clk) begin
    clean_stage <= {clean_stage[0], rst_async_n};
  end

  (* keep *) logic sync_test_term;
  (* keep *) logic sync_func_term;

  assign sync_test_term = test_mode & rst_in_n;
  assign sync_func_term = !test_mode & clean_stage[1];
  assign rst_sync_n     = sync_test_term | sync_func_term;

endmodule
