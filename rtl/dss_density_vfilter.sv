module dss_density_vfilter (
  input  logic clk_quarter,
  input  logic rst,
  input  logic filtered_valid,
  input  logic [63:0] filtered_data,
  input  logic [3:0] filtered_line,
  input  logic [2:0] filtered_index,
  input  logic filtered_bank,
  input  logic [7:0][63:0] buffer_data,
  input  logic [79:0] map_settings,
  output logic density_valid,
  output logic [63:0] density_data,
  output logic [2:0] density_row,
  output logic [2:0] density_index,
  output logic density_bank,
  output logic [39:0] factor_settings
);

  // taps 0 to 7 are lines L-8 to L-1, held in buffers (L+t) mod 8; tap 8 is line L itself
  logic [2:0] rotation;
  logic [8:0][63:0] taps;

  assign rotation = filtered_line[2:0];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      taps[t] = buffer_data[rotation + 3'(t)];
    end
    taps[8] = filtered_data;
  end

  // symmetric pairs
  logic pair_valid;
  logic [2:0] pair_row;
  logic [2:0] pair_index;
  logic pair_bank;
  logic [3:0][15:0] pair_center;
  logic [3:0][3:0][16:0] pair_sums;

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= filtered_valid && filtered_line >= 4'd8;
    end
  end

  always_ff @(posedge clk_quarter) begin
    pair_row <= 3'(filtered_line - 4'd8);
    pair_index <= filtered_index;
    pair_bank <= filtered_bank;
    for (int c = 0; c < 4; c++) begin
      pair_center[c] <= taps[4][16*c +: 16];
      for (int d = 1; d <= 4; d++) begin
        pair_sums[c][d-1] <= 17'(taps[4-d][16*c +: 16]) + 17'(taps[4+d][16*c +: 16]);
      end
    end
  end

  // settings of the map follow its first vertical word; they hold until the next map reaches line 8,
  // long after the factor unit has finished with this one
  logic [79:0] settings;

  always_ff @(posedge clk_quarter) begin
    if (filtered_valid && filtered_line == 4'd8 && filtered_index == 3'd0) begin
      settings <= map_settings;
    end
  end

  assign factor_settings = settings[79:40];

  // weighted sums, two stages
  logic sum_valid;
  logic [2:0] sum_row;
  logic [2:0] sum_index;
  logic sum_bank;

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      sum_valid <= 1'b0;
      density_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
      density_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk_quarter) begin
    sum_row <= pair_row;
    sum_index <= pair_index;
    sum_bank <= pair_bank;
    density_row <= sum_row;
    density_index <= sum_index;
    density_bank <= sum_bank;
  end

  for (genvar c = 0; c < 4; c++) begin : column
    dss_density_taps u_taps (
      .clk_quarter(clk_quarter),
      .kernel(settings[39:0]),
      .center(pair_center[c]),
      .pair_sums(pair_sums[c]),
      .result(density_data[16*c +: 16])
    );
  end

endmodule
