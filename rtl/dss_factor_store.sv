module dss_factor_store (
  input  logic clk_quarter,
  input  logic clk_half,
  input  logic write_enable,
  input  logic write_bank,
  input  logic [4:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic read_bank,
  input  logic [4:0] read_address,
  output logic [63:0] read_data
);

  logic [1:0][63:0] bank_data;
  logic read_select;

  for (genvar bank = 0; bank < 2; bank++) begin : factor_bank
    dss_ram_64x64 u_ram (
      .write_clk(clk_quarter),
      .write_enable(write_enable && write_bank == 1'(bank)),
      .write_address({1'b0, write_address}),
      .write_data(write_data),
      .read_clk(clk_half),
      .read_enable(read_enable && read_bank == 1'(bank)),
      .read_address({1'b0, read_address}),
      .read_data(bank_data[bank])
    );
  end

  // the bank select follows the read, since each macro holds its data until its next read
  always_ff @(posedge clk_half) begin
    if (read_enable) begin
      read_select <= read_bank;
    end
  end

  assign read_data = bank_data[read_select];

endmodule
