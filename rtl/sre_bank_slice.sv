// ============================================================================
// sre_bank_slice.sv: bank input register, macro and read register
// ============================================================================
module sre_bank_slice (
  input  logic                  clk,
  input  logic                  rst_n,

  // registered grant and read claim
  input  logic [4:0]            grant,
  input  logic                  write,
  input  logic                  read_enable,
  input  logic [7:0]            read_row,

  // source queue heads
  input  logic [4:0][7:0]       source_row,
  input  logic [4:0][127:0]     source_data,

  output logic [127:0]          read_data
);

  logic [7:0]   select_row;
  logic [127:0] select_data;

  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  // crossbar
  always_comb begin
    select_row  = '0;
    select_data = '0;
    for (int q = 0; q < 5; q++) begin
      select_row  = select_row | (source_row[q] & {8{grant[q]}});
      select_data = select_data | (source_data[q] & {128{grant[q]}});
    end
  end

  // bank input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= read_enable | write;
      ram_write  <= write;
    end
  end

  always_ff @(posedge clk) begin
    ram_addr       <= read_enable ? read_row : select_row;
    ram_write_data <= select_data;
  end

  sre_bank_ram u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .addr         (ram_addr),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // read register
  always_ff @(posedge clk) begin
    read_data <= ram_read_data;
  end

endmodule
