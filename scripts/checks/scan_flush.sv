// ============================================================================
// scan_flush.sv: shifts a pattern through every scan chain and compares
// ============================================================================
`timescale 1ps/1ps

module scan_flush #(
  parameter int CHAINS    = 2,
  parameter int PERIOD_PS = 10000,
  parameter int MATCH     = 64
) (
  input  logic              enable,
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  int cycles_limit = 20000;

  // Per chain: cycles from a bit at scan_in to its arrival at scan_out, the
  // inversion along the chain, and the state of the comparison
  int  length   [CHAINS];
  bit  inverted [CHAINS];
  int  matched  [CHAINS];
  int  failed_at[CHAINS];
  bit  history  [CHAINS][];
  logic [31:0] lfsr [CHAINS];

  int faults = 0;
  int total  = 0;

  function automatic bit all_settled();
    for (int c = 0; c < CHAINS; c++) begin
      if (failed_at[c] < 0 && matched[c] < MATCH) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int cycle;
    logic observed;
    void'($value$plusargs("scan_cycles=%d", cycles_limit));
    scan_clk = 1'b0;
    scan_in  = '0;
    done     = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c]    = -1;
      matched[c]   = 0;
      failed_at[c] = -1;
      lfsr[c]      = 32'hACE1_0000 + 32'(c) * 32'h9E37;
      history[c]   = new[cycles_limit];
    end
    wait (enable);

    // Each cycle: sample the outputs with the clock low, drive the next
    // inputs, then give one rising edge
    for (cycle = 0; cycle < cycles_limit && !all_settled(); cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        observed = scan_out[c];
        if (failed_at[c] >= 0) begin
          // nothing more to learn
        end else if (length[c] < 0) begin
          if (!$isunknown(observed)) begin
            if (cycle == 0) begin
              failed_at[c] = 0;
            end else begin
              length[c]   = cycle;
              inverted[c] = observed ^ history[c][0];
              matched[c]  = 1;
            end
          end
        end else if (observed !== (history[c][cycle - length[c]] ^ inverted[c])) begin
          failed_at[c] = cycle;
        end else begin
          matched[c]++;
        end
      end

      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c]       = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        history[c][cycle] = lfsr[c][0];
        scan_in[c]    = lfsr[c][0];
      end
      #(PERIOD_PS / 2) scan_clk = 1'b1;
      #(PERIOD_PS / 2) scan_clk = 1'b0;
    end

    // Verdict
    begin
      for (int c = 0; c < CHAINS; c++) begin
        if (failed_at[c] == 0) begin
          $display("FAIL: chain %0d: scan_out[%0d] is known before any scan input can reach it, so no chain drives it", c, c);
          faults++;
        end else if (failed_at[c] > 0) begin
          $display("FAIL: chain %0d: scan_out[%0d] leaves the pattern at cycle %0d after %0d matching bits, so the chain is broken",
                   c, c, failed_at[c], matched[c]);
          faults++;
        end else if (length[c] < 0) begin
          $display("FAIL: chain %0d: scan_out[%0d] stays unknown for %0d cycles, so the chain is broken or missing",
                   c, c, cycle);
          faults++;
        end else if (matched[c] < MATCH) begin
          $display("FAIL: chain %0d: only %0d bits compared within %0d cycles", c, matched[c], cycle);
          faults++;
        end else begin
          $display("FIGURE scan_chain%0d_length %0d", c, length[c]);
          $display("FIGURE scan_chain%0d_inverted %0d", c, inverted[c]);
          total += length[c];
        end
      end
      $display("FIGURE scan_chains %0d", CHAINS);
      $display("FIGURE scan_chain_flops %0d", total);
      $display("FIGURE scan_cycles %0d", cycle);
      if (faults == 0) begin
        $display("SCAN CHECK PASS");
      end else begin
        $error("SCAN CHECK FAIL: %0d of %0d chains broken or missing", faults, CHAINS);
        $display("SCAN CHECK FAIL %0d of %0d chains broken or missing", faults, CHAINS);
      end
    end
    done = 1'b1;
  end

endmodule
