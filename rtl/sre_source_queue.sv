// ============================================================================
// sre_source_queue.sv: four-entry write source queue
// ============================================================================
module sre_source_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [7:0]   push_row,
  input  logic [127:0] push_data,

  input  logic         grant,

  output logic [7:0]   head_row,
  output logic [127:0] head_data
);

  logic [3:0][7:0]   entry_row;
  logic [3:0][127:0] entry_data;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [1:0]        read_next;
  logic              pop;
  logic              head_load;
  logic              head_clk;

  // The head advances one cycle after the grant, at the edge where the bank
  // input register takes the head word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop <= 1'b0;
    end else begin
      pop <= grant;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // entries
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [7:0]   row_entry;
    logic [127:0] data_entry;
    logic         entry_load;
    logic         entry_clk;

    assign entry_load = push && (write_pointer == 2'(e));

    sre_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_entry  <= push_row;
      data_entry <= push_data;
    end

    assign entry_row[e]  = row_entry;
    assign entry_data[e] = data_entry;
  end

  // ==========================================================================
  // Head register
  // ==========================================================================
  // The head word is held in a register of its own that loads the entry the
  // read pointer moves to, or the pushed word when it is written there at
  // the same edge. The wide routes to the banks then start at a flop and
  // not behind the read pointer's select. It loads in every reset cycle as
  // well, so it equals the entry at the read pointer from the first reset on.
  assign read_next = !rst_n ? 2'd0 : read_pointer + {1'b0, pop};
  assign head_load = !rst_n || pop || (push && (write_pointer == read_next));

  sre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (push && (write_pointer == read_next)) begin
      head_row  <= push_row;
      head_data <= push_data;
    end else begin
      head_row  <= entry_row[read_next];
      head_data <= entry_data[read_next];
    end
  end

endmodule
