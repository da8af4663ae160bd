// a factor read must never reach a bank that a map is still writing; bound into the density path
// for the project's own check, outside the sign-off bench, which may not look inside the design
module dss_factor_bank_check
  import dss_pkg::*;
(
  input logic clk_quarter,
  input logic clk_half,
  input logic rst,
  input logic write_enable,
  input logic write_bank,
  input logic [4:0] write_address,
  input logic read_enable,
  input logic read_bank
);

  localparam int LAST_ADDRESS = GRID_Y * FACTOR_WORDS_PER_ROW - 1;

  logic [1:0] filling;
  int maps = 0;
  int writes = 0;
  int reads = 0;
  int overlaps = 0;

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      filling <= '0;
    end else if (write_enable) begin
      filling[write_bank] <= write_address != 5'(LAST_ADDRESS);
      writes <= writes + 1;
      if (write_address == 5'(LAST_ADDRESS))
        maps <= maps + 1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst && read_enable) begin
      reads <= reads + 1;
      if (filling[read_bank]) begin
        overlaps <= overlaps + 1;
        $error("factor bank check: read of bank %0d while a map writes it", read_bank);
      end
    end
  end

  final
    $display("factor bank check: %0d maps, %0d writes, %0d reads, %0d overlaps", maps, writes, reads, overlaps);

endmodule

bind dss_density_path dss_factor_bank_check u_factor_bank_check (
  .clk_quarter(clk_quarter),
  .clk_half(clk_half),
  .rst(rst),
  .write_enable(store_write_enable),
  .write_bank(store_write_bank),
  .write_address(store_write_address),
  .read_enable(fs_read_enable),
  .read_bank(fs_read_bank)
);
