module dss_lane
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic clk_half,
  input  logic rst_n,

  input  logic cov_valid,
  input  logic cov_first,
  input  logic cov_pass,
  input  logic cov_skip,
  input  logic [COV_BITS-1:0] cov_data,
  output logic cov_hold,

  input  logic fac_valid,
  input  logic [3:0] fac_index,
  input  logic [15:0] fac_data,

  input  logic cfg_mirror,
  input  logic cfg_blank,

  input  logic shot_strobe,
  output logic shot_ready,
  output logic stat_underrun,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  output logic slot_valid,
  output logic slot_start,
  output logic [LANE_WIDTH-1:0] slot_data
);

  localparam int BAND_BITS = $clog2(PITCH * BEATS_PER_ROW);
  localparam int PART_BITS = $clog2(BEATS_PER_ROW);
  localparam int ADDRESS_BITS = $clog2(SHOT_WORDS / 2);

  logic [1:0][7:0] fill_limit;

  logic factor_valid;
  logic [3:0] factor_index;
  logic [15:0] factor_data;
  logic band_load;

  logic beat_valid;
  logic beat_first;
  logic [BAND_BITS-1:0] band_beat;
  logic beat_pass;
  logic beat_blank;
  logic beat_mirror;
  logic beat_pair;
  logic [COV_BITS-1:0] beat_coverage;
  logic beat_skip;
  logic beat_skip_pair;

  logic scale_valid;
  logic scale_first;
  logic [PART_BITS-1:0] scale_part;
  logic scale_pass;
  logic scale_blank;
  logic scale_mirror;
  logic scale_pair;
  logic [COV_BITS-1:0] scale_coverage;
  logic [COLUMNS-1:0][15:0] scale_factor;
  logic scale_skip;
  logic scale_skip_pair;

  logic dose_valid;
  logic dose_first;
  logic [PART_BITS-1:0] dose_part;
  logic dose_pass;
  logic dose_mirror;
  logic dose_pair;
  logic [COLUMNS-1:0][4:0] dose_value;
  logic dose_skip;
  logic dose_skip_pair;

  logic [COLUMNS-1:0][SLOTS-1:0] pass_value;

  logic word_valid;
  logic [ADDRESS_BITS-1:0] word_address;
  logic word_pair;
  logic [LANE_WIDTH-1:0] word_even;
  logic [LANE_WIDTH-1:0] word_odd;
  logic word_skip;
  logic word_skip_pair;

  logic [3:0] read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [3:0][LANE_WIDTH-1:0] read_data;
  logic shot_start;
  logic shot_pair;
  logic [1:0] pair_ready;
  logic [1:0] pair_blank;

  // scan chains are stitched after placement
  assign scan_out = '0;

  dss_lane_input u_input (
    .clk_half,
    .rst_n,
    .cov_valid,
    .cov_first,
    .cov_pass,
    .cov_skip,
    .cov_data,
    .cov_hold,
    .fac_valid,
    .fac_index,
    .fac_data,
    .cfg_mirror,
    .cfg_blank,
    .fill_limit,
    .factor_valid,
    .factor_index,
    .factor_data,
    .band_load,
    .beat_valid,
    .beat_first,
    .band_beat,
    .beat_pass,
    .beat_blank,
    .beat_mirror,
    .beat_pair,
    .beat_coverage,
    .beat_skip,
    .beat_skip_pair
  );

  dss_lane_interpolator u_interpolator (
    .clk_half,
    .rst_n,
    .factor_valid,
    .factor_index,
    .factor_data,
    .band_load,
    .beat_valid,
    .beat_first,
    .band_beat,
    .beat_pass,
    .beat_blank,
    .beat_mirror,
    .beat_pair,
    .beat_coverage,
    .beat_skip,
    .beat_skip_pair,
    .scale_valid,
    .scale_first,
    .scale_part,
    .scale_pass,
    .scale_blank,
    .scale_mirror,
    .scale_pair,
    .scale_coverage,
    .scale_factor,
    .scale_skip,
    .scale_skip_pair
  );

  dss_lane_dose u_dose (
    .clk_half,
    .rst_n,
    .scale_valid,
    .scale_first,
    .scale_part,
    .scale_pass,
    .scale_blank,
    .scale_mirror,
    .scale_pair,
    .scale_coverage,
    .scale_factor,
    .scale_skip,
    .scale_skip_pair,
    .dose_valid,
    .dose_first,
    .dose_part,
    .dose_pass,
    .dose_mirror,
    .dose_pair,
    .dose_value,
    .dose_skip,
    .dose_skip_pair
  );

  dss_lane_pass_encoder u_pass_encoder (
    .dose_pass,
    .dose_value,
    .pass_value
  );

  dss_lane_permuter u_permuter (
    .clk_half,
    .rst_n,
    .dose_valid,
    .dose_first,
    .dose_part,
    .dose_mirror,
    .dose_pair,
    .pass_value,
    .dose_skip,
    .dose_skip_pair,
    .word_valid,
    .word_address,
    .word_pair,
    .word_even,
    .word_odd,
    .word_skip,
    .word_skip_pair
  );

  dss_slot_store u_slot_store (
    .clk_half,
    .clk_core,
    .rst_n,
    .word_valid,
    .word_address,
    .word_pair,
    .word_even,
    .word_odd,
    .word_skip,
    .word_skip_pair,
    .read_enable,
    .read_address,
    .read_data,
    .shot_start,
    .shot_pair,
    .pair_ready,
    .pair_blank,
    .fill_limit
  );

  dss_shot_sequencer u_shot_sequencer (
    .clk_core,
    .rst_n,
    .shot_strobe,
    .shot_ready,
    .stat_underrun,
    .pair_ready,
    .pair_blank,
    .shot_start,
    .shot_pair,
    .read_enable,
    .read_address,
    .read_data,
    .slot_valid,
    .slot_start,
    .slot_data
  );

endmodule
