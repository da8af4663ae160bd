module dss_density_path
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic clk_half,
  input  logic clk_quarter,
  input  logic rst,
  input  logic [1:0] phase,
  input  logic dens_valid,
  input  logic dens_sof,
  input  logic dens_sol,
  input  logic [15:0] dens_data,
  output logic dens_ready,
  // mirror and blank (the top two bits) belong to the lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CFG_BITS-1:0] cfg_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic cfg_loaded,
  input  logic [2:0] frames_released,
  output logic [2:0] maps_complete,
  input  logic fs_read_enable,
  input  logic fs_read_bank,
  input  logic [4:0] fs_read_address,
  output logic [63:0] fs_read_data,
  output logic dens_sync_error
);

  // port and handoff
  logic word_valid;
  logic [63:0] word_data;
  logic [3:0] word_line;
  logic [2:0] word_index;
  logic word_bank;
  logic [79:0] map_settings;

  dss_density_port u_port (
    .clk_core(clk_core),
    .clk_quarter(clk_quarter),
    .rst(rst),
    .phase(phase),
    .dens_valid(dens_valid),
    .dens_sof(dens_sof),
    .dens_sol(dens_sol),
    .dens_data(dens_data),
    .dens_ready(dens_ready),
    .settings(cfg_word[79:0]),
    .cfg_loaded(cfg_loaded),
    .frames_released(frames_released),
    .dens_sync_error(dens_sync_error),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_line(word_line),
    .word_index(word_index),
    .word_bank(word_bank),
    .map_settings(map_settings)
  );

  // horizontal filter
  logic read_valid;
  logic [2:0] read_index;
  logic filtered_valid;
  logic [63:0] filtered_data;
  logic [3:0] filtered_line;
  logic [2:0] filtered_index;
  logic filtered_bank;

  dss_density_hfilter u_hfilter (
    .clk_quarter(clk_quarter),
    .rst(rst),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_line(word_line),
    .word_index(word_index),
    .word_bank(word_bank),
    .map_kernel(map_settings[39:0]),
    .read_valid(read_valid),
    .read_index(read_index),
    .filtered_valid(filtered_valid),
    .filtered_data(filtered_data),
    .filtered_line(filtered_line),
    .filtered_index(filtered_index),
    .filtered_bank(filtered_bank)
  );

  // line buffers; word j of lines L-8 to L-1 is read on the edge that loads word j of line L into the
  // filtered register, and line L replaces line L-8 on the next edge; line 12 is never read, so it is
  // not stored
  logic [7:0][63:0] buffer_data;

  dss_line_buffers u_line_buffers (
    .clk_quarter(clk_quarter),
    .write_enable(filtered_valid && filtered_line != 4'(MAP_Y - 1)),
    .write_buffer(filtered_line[2:0]),
    .write_address(filtered_index),
    .write_data(filtered_data),
    .read_enable(read_valid),
    .read_address(read_index),
    .read_data(buffer_data)
  );

  // vertical filter
  logic density_valid;
  logic [63:0] density_data;
  logic [2:0] density_row;
  logic [2:0] density_index;
  logic density_bank;
  logic [39:0] factor_settings;

  dss_density_vfilter u_vfilter (
    .clk_quarter(clk_quarter),
    .rst(rst),
    .filtered_valid(filtered_valid),
    .filtered_data(filtered_data),
    .filtered_line(filtered_line),
    .filtered_index(filtered_index),
    .filtered_bank(filtered_bank),
    .buffer_data(buffer_data),
    .map_settings(map_settings),
    .density_valid(density_valid),
    .density_data(density_data),
    .density_row(density_row),
    .density_index(density_index),
    .density_bank(density_bank),
    .factor_settings(factor_settings)
  );

  // factors
  logic store_write_enable;
  logic store_write_bank;
  logic [4:0] store_write_address;
  logic [63:0] store_write_data;

  dss_factor_unit u_factor_unit (
    .clk_quarter(clk_quarter),
    .rst(rst),
    .density_valid(density_valid),
    .density_data(density_data),
    .density_row(density_row),
    .density_index(density_index),
    .density_bank(density_bank),
    .factor_settings(factor_settings),
    .write_enable(store_write_enable),
    .write_bank(store_write_bank),
    .write_address(store_write_address),
    .write_data(store_write_data),
    .maps_complete(maps_complete)
  );

  dss_factor_store u_factor_store (
    .clk_quarter(clk_quarter),
    .clk_half(clk_half),
    .write_enable(store_write_enable),
    .write_bank(store_write_bank),
    .write_address(store_write_address),
    .write_data(store_write_data),
    .read_enable(fs_read_enable),
    .read_bank(fs_read_bank),
    .read_address(fs_read_address),
    .read_data(fs_read_data)
  );

endmodule
