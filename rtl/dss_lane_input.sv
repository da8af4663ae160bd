module dss_lane_input
  import dss_pkg::*;
#(
  localparam int BAND_BITS = $clog2(PITCH * BEATS_PER_ROW)
) (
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

  input  logic [1:0][7:0] fill_limit,

  output logic factor_valid,
  output logic [3:0] factor_index,
  output logic [15:0] factor_data,
  output logic band_load,

  output logic beat_valid,
  output logic beat_first,
  output logic [BAND_BITS-1:0] band_beat,
  output logic beat_pass,
  output logic beat_blank,
  output logic beat_mirror,
  output logic beat_pair,
  output logic [COV_BITS-1:0] beat_coverage,
  output logic beat_skip,
  output logic beat_skip_pair
);

  logic in_valid;
  logic in_first;
  logic in_pass;
  logic in_skip;
  logic in_mirror;
  logic in_blank;
  logic [COV_BITS-1:0] in_coverage;

  logic take;
  logic hold_pair;
  logic next_pair;
  logic [1:0][7:0] taken;
  logic [1:0][7:0] limit;
  logic frame_mirror;
  logic frame_blank;
  logic [BAND_BITS-1:0] in_band_beat;

  // pin registers
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_skip <= 1'b0;
      factor_valid <= 1'b0;
    end else begin
      in_valid <= cov_valid;
      in_skip <= cov_skip;
      factor_valid <= fac_valid;
    end
  end

  always_ff @(posedge clk_half) begin
    in_first <= cov_first;
    in_pass <= cov_pass;
    in_mirror <= cfg_mirror;
    in_blank <= cfg_blank;
    in_coverage <= cov_data;
    factor_index <= fac_index;
    factor_data <= fac_data;
  end

  assign take = (in_valid && in_first) || in_skip;
  assign in_band_beat = in_first ? '0 : band_beat + 1'b1;

  // the current factors load from the next set as the first beat of a band leaves the pin registers
  assign band_load = in_valid && (in_first || (&band_beat));

  // pass bookkeeping
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_skip <= 1'b0;
      band_beat <= '0;
      next_pair <= 1'b0;
      frame_mirror <= 1'b0;
      frame_blank <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_skip <= in_skip;
      if (in_valid) begin
        band_beat <= in_band_beat;
      end
      if (take) begin
        next_pair <= !next_pair;
      end
      if (take && !in_pass) begin
        frame_mirror <= in_mirror;
        frame_blank <= in_blank;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    beat_first <= in_first;
    beat_coverage <= in_coverage;
    beat_skip_pair <= next_pair;
    if (in_valid && in_first) begin
      beat_pass <= in_pass;
      beat_pair <= next_pair;
      beat_mirror <= in_pass ? frame_mirror : in_mirror;
      beat_blank <= in_pass ? frame_blank : in_blank;
    end
  end

  // a pair takes a new pass only while it has taken fewer than the reader's limit, which is
  // one more than the shots started from it, so pass n waits for shot n-2 to start
  assign hold_pair = next_pair ^ take;

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      taken <= '0;
      limit <= {8'd1, 8'd1};
      cov_hold <= 1'b1;
    end else begin
      limit <= fill_limit; // core domain, copied before use
      cov_hold <= taken[hold_pair] == limit[hold_pair];
      if (take) begin
        taken[next_pair] <= taken[next_pair] + 8'd1;
      end
    end
  end

endmodule
