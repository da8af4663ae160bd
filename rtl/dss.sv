module dss
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic tile_valid,
  input  logic tile_sof,
  input  logic [255:0] tile_data,
  output logic tile_ready,
  input  logic dens_valid,
  input  logic dens_sof,
  input  logic dens_sol,
  input  logic [15:0] dens_data,
  output logic dens_ready,
  input  logic shot_strobe,
  output logic shot_ready,
  output logic [3:0] slot_valid,
  output logic [3:0] slot_start,
  output logic [255:0] slot_data,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  logic clk_half;
  logic clk_quarter;
  logic [1:0] phase;
  logic core_reset;
  logic ring_reset;
  logic rst_divider;
  logic rst_control;
  logic rst_density;
  logic rst_tile;
  logic rst_feed;
  logic rst_fetch;
  logic rst_strobe;
  logic rst_ring;
  logic [LANES-1:0] lane_rst_n;
  logic [CFG_BITS-1:0] cfg_word;
  logic cfg_loaded;
  logic [4:0] status_sticky;
  logic [2:0] maps_complete;
  logic [2:0] frames_released;
  logic fs_read_enable;
  logic fs_read_bank;
  logic [4:0] fs_read_address;
  logic [63:0] fs_read_data;
  logic dens_sync_error;
  logic factors_ready;
  logic lanes_hold;
  logic read_active;
  logic [6:0] read_beat;
  logic read_pass;
  logic read_skip;
  logic [255:0] read_data;
  logic tile_sof_error;
  logic underrun;
  logic skipped;
  logic strobe_lost;
  logic [LANES-1:0] cov_valid;
  logic [LANES-1:0] cov_first;
  logic [LANES-1:0] cov_pass;
  logic [LANES-1:0] cov_skip;
  logic [LANES*COV_BITS-1:0] cov_data;
  logic [LANES-1:0] cov_hold;
  logic [LANES-1:0] fac_valid;
  logic [LANES*4-1:0] fac_index;
  logic [LANES*16-1:0] fac_data;
  logic [LANES-1:0] lane_mirror;
  logic [LANES-1:0] lane_blank;
  logic [LANES-1:0] lane_strobe;
  logic ready_wait;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_underrun;

  // clocks
  dss_clock_divider u_clock_divider (
    .clk_core(clk_core),
    .rst(rst_divider),
    .scan_mode(scan_mode),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .phase(phase)
  );

  // resets
  dss_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out(core_reset)
  );

  dss_reset_sync u_ring_reset_sync (
    .clk(clk_ring),
    .rst_in_n(rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out(ring_reset)
  );

  dss_reset_pipe u_reset_pipe (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .core_reset(core_reset),
    .ring_reset(ring_reset),
    .rst_divider(rst_divider),
    .rst_control(rst_control),
    .rst_density(rst_density),
    .rst_tile(rst_tile),
    .rst_feed(rst_feed),
    .rst_fetch(rst_fetch),
    .rst_strobe(rst_strobe),
    .lane_rst_n(lane_rst_n),
    .rst_ring(rst_ring)
  );

  // ring and configuration
  assign status_sticky = {skipped, dens_sync_error, tile_sof_error, strobe_lost, underrun};

  dss_control u_control (
    .clk_ring(clk_ring),
    .rst_ring(rst_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk_core(clk_core),
    .rst_core(rst_control),
    .status_sticky(status_sticky),
    .cfg_word(cfg_word),
    .cfg_loaded(cfg_loaded)
  );

  // density filter, factor unit and factor store
  dss_density_path u_density_path (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .rst(rst_density),
    .phase(phase),
    .dens_valid(dens_valid),
    .dens_sof(dens_sof),
    .dens_sol(dens_sol),
    .dens_data(dens_data),
    .dens_ready(dens_ready),
    .cfg_word(cfg_word),
    .cfg_loaded(cfg_loaded),
    .frames_released(frames_released),
    .maps_complete(maps_complete),
    .fs_read_enable(fs_read_enable),
    .fs_read_bank(fs_read_bank),
    .fs_read_address(fs_read_address),
    .fs_read_data(fs_read_data),
    .dens_sync_error(dens_sync_error)
  );

  // coverage
  dss_tile_buffer u_tile_buffer (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst(rst_tile),
    .phase_odd(phase[0]),
    .cfg_loaded(cfg_loaded),
    .tile_valid(tile_valid),
    .tile_sof(tile_sof),
    .tile_data(tile_data),
    .tile_ready(tile_ready),
    .factors_ready(factors_ready),
    .lanes_hold(lanes_hold),
    .lane_underrun(lane_underrun),
    .lane_strobe(lane_strobe[0]),
    .ready_wait(ready_wait),
    .read_active(read_active),
    .read_beat(read_beat),
    .read_pass(read_pass),
    .read_skip(read_skip),
    .read_data(read_data),
    .frames_released(frames_released),
    .tile_sof_error(tile_sof_error),
    .underrun(underrun),
    .skipped(skipped)
  );

  dss_lane_feed u_lane_feed (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst(rst_feed),
    .read_data(read_data),
    .read_active(read_active),
    .read_beat(read_beat),
    .read_pass(read_pass),
    .read_skip(read_skip),
    .cfg_mirror(cfg_word[80]),
    .cfg_blank(cfg_word[81]),
    .cfg_lane_mirror(cfg_word[85:82]),
    .cfg_lane_blank(cfg_word[89:86]),
    .cov_valid(cov_valid),
    .cov_first(cov_first),
    .cov_pass(cov_pass),
    .cov_skip(cov_skip),
    .cov_data(cov_data),
    .cov_hold(cov_hold),
    .lanes_hold(lanes_hold),
    .lane_mirror(lane_mirror),
    .lane_blank(lane_blank)
  );

  dss_factor_fetch u_factor_fetch (
    .clk_half(clk_half),
    .rst(rst_fetch),
    .maps_complete(maps_complete),
    .read_active(read_active),
    .read_beat(read_beat),
    .read_skip(read_skip),
    .factors_ready(factors_ready),
    .fs_read_enable(fs_read_enable),
    .fs_read_bank(fs_read_bank),
    .fs_read_address(fs_read_address),
    .fs_read_data(fs_read_data),
    .fac_valid(fac_valid),
    .fac_index(fac_index),
    .fac_data(fac_data)
  );

  // shots
  dss_strobe_fanout u_strobe_fanout (
    .clk_core(clk_core),
    .rst(rst_strobe),
    .cfg_loaded(cfg_loaded),
    .shot_strobe(shot_strobe),
    .shot_ready(shot_ready),
    .ready_wait(ready_wait),
    .lane_strobe(lane_strobe),
    .lane_ready(lane_ready),
    .strobe_lost(strobe_lost)
  );

  // lanes
  dss_lane u_lane0 (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_n(lane_rst_n[0]),
    .cov_valid(cov_valid[0]),
    .cov_first(cov_first[0]),
    .cov_pass(cov_pass[0]),
    .cov_skip(cov_skip[0]),
    .cov_data(cov_data[0 * COV_BITS +: COV_BITS]),
    .cov_hold(cov_hold[0]),
    .fac_valid(fac_valid[0]),
    .fac_index(fac_index[0 * 4 +: 4]),
    .fac_data(fac_data[0 * 16 +: 16]),
    .cfg_mirror(lane_mirror[0]),
    .cfg_blank(lane_blank[0]),
    .shot_strobe(lane_strobe[0]),
    .shot_ready(lane_ready[0]),
    .stat_underrun(lane_underrun[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .slot_valid(slot_valid[0]),
    .slot_start(slot_start[0]),
    .slot_data(slot_data[63:0])
  );

  dss_lane u_lane1 (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_n(lane_rst_n[1]),
    .cov_valid(cov_valid[1]),
    .cov_first(cov_first[1]),
    .cov_pass(cov_pass[1]),
    .cov_skip(cov_skip[1]),
    .cov_data(cov_data[1 * COV_BITS +: COV_BITS]),
    .cov_hold(cov_hold[1]),
    .fac_valid(fac_valid[1]),
    .fac_index(fac_index[1 * 4 +: 4]),
    .fac_data(fac_data[1 * 16 +: 16]),
    .cfg_mirror(lane_mirror[1]),
    .cfg_blank(lane_blank[1]),
    .shot_strobe(lane_strobe[1]),
    .shot_ready(lane_ready[1]),
    .stat_underrun(lane_underrun[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .slot_valid(slot_valid[1]),
    .slot_start(slot_start[1]),
    .slot_data(slot_data[127:64])
  );

  dss_lane u_lane2 (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_n(lane_rst_n[2]),
    .cov_valid(cov_valid[2]),
    .cov_first(cov_first[2]),
    .cov_pass(cov_pass[2]),
    .cov_skip(cov_skip[2]),
    .cov_data(cov_data[2 * COV_BITS +: COV_BITS]),
    .cov_hold(cov_hold[2]),
    .fac_valid(fac_valid[2]),
    .fac_index(fac_index[2 * 4 +: 4]),
    .fac_data(fac_data[2 * 16 +: 16]),
    .cfg_mirror(lane_mirror[2]),
    .cfg_blank(lane_blank[2]),
    .shot_strobe(lane_strobe[2]),
    .shot_ready(lane_ready[2]),
    .stat_underrun(lane_underrun[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .slot_valid(slot_valid[2]),
    .slot_start(slot_start[2]),
    .slot_data(slot_data[191:128])
  );

  dss_lane u_lane3 (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_n(lane_rst_n[3]),
    .cov_valid(cov_valid[3]),
    .cov_first(cov_first[3]),
    .cov_pass(cov_pass[3]),
    .cov_skip(cov_skip[3]),
    .cov_data(cov_data[3 * COV_BITS +: COV_BITS]),
    .cov_hold(cov_hold[3]),
    .fac_valid(fac_valid[3]),
    .fac_index(fac_index[3 * 4 +: 4]),
    .fac_data(fac_data[3 * 16 +: 16]),
    .cfg_mirror(lane_mirror[3]),
    .cfg_blank(lane_blank[3]),
    .shot_strobe(lane_strobe[3]),
    .shot_ready(lane_ready[3]),
    .stat_underrun(lane_underrun[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .slot_valid(slot_valid[3]),
    .slot_start(slot_start[3]),
    .slot_data(slot_data[255:192])
  );

  // the top's chains are stitched after placement
  assign scan_out[35:32] = '0;

endmodule
