module dss_line_buffers (
  input  logic clk_quarter,
  input  logic write_enable,
  input  logic [2:0] write_buffer,
  input  logic [2:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_enable,
  input  logic [2:0] read_address,
  output logic [7:0][63:0] read_data
);

  for (genvar buffer = 0; buffer < 8; buffer++) begin : line_buffer
    dss_ram_128x64 u_ram (
      .write_clk(clk_quarter),
      .write_enable(write_enable && write_buffer == 3'(buffer)),
      .write_address({4'd0, write_address}),
      .write_data(write_data),
      .read_clk(clk_quarter),
      .read_enable(read_enable),
      .read_address({4'd0, read_address}),
      .read_data(read_data[buffer])
    );
  end

endmodule
