// ============================================================================
// sre_source_queue.sv: four-entry write source queue
// ============================================================================
module sre_source_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [7:0]   push_row,
  input  logic [127:0] push_data,

  input  logic         grant,

  output logic [7:0]   head_row,
  output logic [127:0] head_data
);

  logic [3:0][7:0]   row_entry;
  logic [3:0][127:0] data_entry;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic              pop;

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
  always_ff @(posedge clk) begin
    if (push) begin
      row_entry[write_pointer]  <= push_row;
      data_entry[write_pointer] <= push_data;
    end
  end

  assign head_row  = row_entry[read_pointer];
  assign head_data = data_entry[read_pointer];

endmodule
