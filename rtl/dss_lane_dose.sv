module dss_lane_dose
  import dss_pkg::*;
#(
  localparam int PART_BITS = $clog2(BEATS_PER_ROW)
) (
  input  logic clk_half,
  input  logic rst_n,

  input  logic scale_valid,
  input  logic scale_first,
  input  logic [PART_BITS-1:0] scale_part,
  input  logic scale_pass,
  input  logic scale_blank,
  input  logic scale_mirror,
  input  logic scale_pair,
  input  logic [COV_BITS-1:0] scale_coverage,
  input  logic [COLUMNS-1:0][15:0] scale_factor,
  input  logic scale_skip,
  input  logic scale_skip_pair,

  output logic dose_valid,
  output logic dose_first,
  output logic [PART_BITS-1:0] dose_part,
  output logic dose_pass,
  output logic dose_mirror,
  output logic dose_pair,
  output logic [COLUMNS-1:0][4:0] dose_value,
  output logic dose_skip,
  output logic dose_skip_pair
);

  for (genvar beam = 0; beam < COLUMNS; beam++) begin : g_beam
    logic [8:0] level;

    assign level = 9'((20'(scale_coverage[4*beam+:4]) * 20'(scale_factor[beam]) + 20'd1024) >> 11);

    always_ff @(posedge clk_half) begin
      if (scale_blank) begin
        dose_value[beam] <= '0;
      end else if (level > 9'(DOSE_MAX)) begin
        dose_value[beam] <= 5'(DOSE_MAX);
      end else begin
        dose_value[beam] <= level[4:0];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      dose_valid <= 1'b0;
      dose_skip <= 1'b0;
    end else begin
      dose_valid <= scale_valid;
      dose_skip <= scale_skip;
    end
  end

  always_ff @(posedge clk_half) begin
    dose_first <= scale_first;
    dose_part <= scale_part;
    dose_pass <= scale_pass;
    dose_mirror <= scale_mirror;
    dose_pair <= scale_pair;
    dose_skip_pair <= scale_skip_pair;
  end

endmodule
