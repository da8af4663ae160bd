module dss_lane_interpolator
  import dss_pkg::*;
#(
  localparam int BAND_BITS = $clog2(PITCH * BEATS_PER_ROW),
  localparam int PART_BITS = $clog2(BEATS_PER_ROW),
  localparam int COARSE_COLUMNS = LANE_WIDTH / PITCH + 1,
  localparam int STEP = COLUMNS / PITCH,
  localparam int WINDOW = STEP + 1,
  localparam int LATER_COLUMNS = COARSE_COLUMNS - STEP
) (
  input  logic clk_half,
  input  logic rst_n,

  input  logic factor_valid,
  input  logic [3:0] factor_index,
  input  logic [15:0] factor_data,
  input  logic band_load,

  input  logic beat_valid,
  input  logic beat_first,
  input  logic [BAND_BITS-1:0] band_beat,
  input  logic beat_pass,
  input  logic beat_blank,
  input  logic beat_mirror,
  input  logic beat_pair,
  input  logic [COV_BITS-1:0] beat_coverage,
  input  logic beat_skip,
  input  logic beat_skip_pair,

  output logic scale_valid,
  output logic scale_first,
  output logic [PART_BITS-1:0] scale_part,
  output logic scale_pass,
  output logic scale_blank,
  output logic scale_mirror,
  output logic scale_pair,
  output logic [COV_BITS-1:0] scale_coverage,
  output logic [COLUMNS-1:0][15:0] scale_factor,
  output logic scale_skip,
  output logic scale_skip_pair
);

  logic [LANE_FACTORS-1:0][15:0] next_factor;
  logic [LANE_FACTORS-1:0][15:0] current_factor;

  logic [PART_BITS-1:0] beat_part;
  logic [3:0] row_fraction;
  logic [COARSE_COLUMNS-1:0][19:0] vertical_step;
  logic [LATER_COLUMNS-1:0][19:0] vertical_kept;
  logic [WINDOW-1:0][19:0] window;

  logic window_valid;
  logic window_first;
  logic [PART_BITS-1:0] window_part;
  logic window_pass;
  logic window_blank;
  logic window_mirror;
  logic window_pair;
  logic [COV_BITS-1:0] window_coverage;
  logic window_skip;
  logic window_skip_pair;

  // factor sets
  always_ff @(posedge clk_half) begin
    for (int entry = 0; entry < LANE_FACTORS; entry++) begin
      if (factor_valid && factor_index == 4'(entry)) begin
        next_factor[entry] <= factor_data;
      end
    end
    if (band_load) begin
      current_factor <= next_factor;
    end
  end

  // vertical step, once per row for every coarse column of the lane
  assign beat_part = band_beat[PART_BITS-1:0];
  assign row_fraction = band_beat[PART_BITS+:4];

  always_comb begin
    for (int column = 0; column < COARSE_COLUMNS; column++) begin
      vertical_step[column] = 20'(current_factor[column]) * 20'(5'd16 - 5'(row_fraction))
                           + 20'(current_factor[COARSE_COLUMNS + column]) * 20'(row_fraction);
    end
  end

  // later beats of the row keep the columns that they need
  always_ff @(posedge clk_half) begin
    if (beat_valid && beat_part == '0) begin
      vertical_kept <= vertical_step[COARSE_COLUMNS-1:STEP];
    end
  end

  // columns on either side of the beat, chosen here so that the horizontal step sees no select
  always_ff @(posedge clk_half) begin
    for (int position = 0; position < WINDOW; position++) begin
      window[position] <= vertical_step[position];
      for (int part = 1; part < BEATS_PER_ROW; part++) begin
        if (beat_part == PART_BITS'(part)) begin
          window[position] <= vertical_kept[STEP * (part - 1) + position];
        end
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_skip <= 1'b0;
    end else begin
      window_valid <= beat_valid;
      window_skip <= beat_skip;
    end
  end

  always_ff @(posedge clk_half) begin
    window_first <= beat_first;
    window_part <= beat_part;
    window_pass <= beat_pass;
    window_blank <= beat_blank;
    window_mirror <= beat_mirror;
    window_pair <= beat_pair;
    window_coverage <= beat_coverage;
    window_skip_pair <= beat_skip_pair;
  end

  // horizontal step per beam
  for (genvar beam = 0; beam < COLUMNS; beam++) begin : g_beam
    localparam int FRACTION = beam % PITCH;
    localparam int LEFT = beam / PITCH;

    always_ff @(posedge clk_half) begin
      scale_factor[beam] <= 16'((24'(window[LEFT]) * 24'(PITCH - FRACTION)
                               + 24'(window[LEFT + 1]) * 24'(FRACTION)
                               + 24'd128) >> 8);
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_skip <= 1'b0;
    end else begin
      scale_valid <= window_valid;
      scale_skip <= window_skip;
    end
  end

  always_ff @(posedge clk_half) begin
    scale_first <= window_first;
    scale_part <= window_part;
    scale_pass <= window_pass;
    scale_blank <= window_blank;
    scale_mirror <= window_mirror;
    scale_pair <= window_pair;
    scale_coverage <= window_coverage;
    scale_skip_pair <= window_skip_pair;
  end

endmodule
