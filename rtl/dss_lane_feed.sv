module dss_lane_feed
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic clk_half,
  input  logic rst,
  input  logic [255:0] read_data,
  input  logic read_active,
  input  logic [6:0] read_beat,
  input  logic read_pass,
  input  logic read_skip,
  input  logic cfg_mirror,
  input  logic cfg_blank,
  input  logic [LANES-1:0] cfg_lane_mirror,
  input  logic [LANES-1:0] cfg_lane_blank,
  output logic [LANES-1:0] cov_valid,
  output logic [LANES-1:0] cov_first,
  output logic [LANES-1:0] cov_pass,
  output logic [LANES-1:0] cov_skip,
  output logic [LANES*COV_BITS-1:0] cov_data,
  input  logic [LANES-1:0] cov_hold,
  output logic lanes_hold,
  output logic [LANES-1:0] lane_mirror,
  output logic [LANES-1:0] lane_blank
);

  logic [255:0] front_pair;
  logic [255:0] back_pair;
  logic beat_valid;
  logic beat_first;
  logic beat_pass;
  logic beat_skip;
  logic frame_start;
  logic [LANES-1:0] hold_sampled;

  // staging
  // lanes 0 and 1 are read in the core cycle after a clk_half edge and captured on the next
  // clk_half edge. Lanes 2 and 3 follow one core cycle later in a core register that loads on
  // every edge, so it still holds them at the clk_half edge after that.
  always_ff @(posedge clk_half) begin
    front_pair <= read_data;
  end

  always_ff @(posedge clk_core) begin
    back_pair <= read_data;
  end

  // markers, one clk_half cycle behind the read request like the data
  always_ff @(posedge clk_half) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_pass <= 1'b0;
      beat_skip <= 1'b0;
    end else begin
      beat_valid <= read_active;
      beat_first <= read_active && (read_beat == 7'd0);
      beat_pass <= read_pass;
      beat_skip <= read_skip;
    end
  end

  // lane ports
  always_ff @(posedge clk_half) begin
    if (rst) begin
      cov_valid <= '0;
      cov_first <= '0;
      cov_pass <= '0;
      cov_skip <= '0;
    end else begin
      cov_valid <= {LANES{beat_valid}};
      cov_first <= {LANES{beat_first}};
      cov_pass <= {LANES{beat_pass}};
      cov_skip <= {LANES{beat_skip}};
    end
  end

  always_ff @(posedge clk_half) begin
    cov_data <= {back_pair, front_pair};
  end

  // lane configuration changes only with a pass-A start or skip; each lane is mirrored or
  // blanked by the all-lane bit or by its own
  assign frame_start = (beat_first || beat_skip) && !beat_pass;

  always_ff @(posedge clk_half) begin
    if (rst) begin
      lane_mirror <= '0;
      lane_blank <= '0;
    end else if (frame_start) begin
      lane_mirror <= {LANES{cfg_mirror}} | cfg_lane_mirror;
      lane_blank <= {LANES{cfg_blank}} | cfg_lane_blank;
    end
  end

  // hold from the lanes
  always_ff @(posedge clk_half) begin
    if (rst) begin
      hold_sampled <= '0;
    end else begin
      hold_sampled <= cov_hold;
    end
  end

  assign lanes_hold = |hold_sampled;

endmodule
