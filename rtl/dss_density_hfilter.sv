module dss_density_hfilter (
  input  logic clk_quarter,
  input  logic rst,
  input  logic word_valid,
  input  logic [63:0] word_data,
  input  logic [3:0] word_line,
  input  logic [2:0] word_index,
  input  logic word_bank,
  input  logic [39:0] map_kernel,
  output logic read_valid,
  output logic [2:0] read_index,
  output logic filtered_valid,
  output logic [63:0] filtered_data,
  output logic [3:0] filtered_line,
  output logic [2:0] filtered_index,
  output logic filtered_bank
);

  // window of the two previous words
  logic [63:0] previous;
  logic [63:0] older;

  always_ff @(posedge clk_quarter) begin
    if (word_valid) begin
      previous <= word_data;
      older <= previous;
    end
  end

  logic [11:0][15:0] window;

  assign window = {word_data, previous, older};

  // symmetric pairs; output word j of a line comes with input word j+2
  logic pair_valid;
  logic [3:0] pair_line;
  logic [2:0] pair_index;
  logic pair_bank;
  logic [3:0][15:0] pair_center;
  logic [3:0][3:0][16:0] pair_sums;
  logic [39:0] kernel;

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= word_valid && word_index >= 3'd2;
    end
  end

  always_ff @(posedge clk_quarter) begin
    pair_line <= word_line;
    pair_index <= word_index - 3'd2;
    pair_bank <= word_bank;
    for (int m = 0; m < 4; m++) begin
      pair_center[m] <= window[m+4];
      for (int d = 1; d <= 4; d++) begin
        pair_sums[m][d-1] <= 17'(window[m+4-d]) + 17'(window[m+4+d]);
      end
    end
  end

  // the kernel follows the first output word of a map into the sum stage
  always_ff @(posedge clk_quarter) begin
    if (word_valid && word_line == 4'd0 && word_index == 3'd2) begin
      kernel <= map_kernel;
    end
  end

  // weighted sums, two stages
  logic sum_valid;
  logic [3:0] sum_line;
  logic [2:0] sum_index;
  logic sum_bank;

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      sum_valid <= 1'b0;
      filtered_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
      filtered_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk_quarter) begin
    sum_line <= pair_line;
    sum_index <= pair_index;
    sum_bank <= pair_bank;
    filtered_line <= sum_line;
    filtered_index <= sum_index;
    filtered_bank <= sum_bank;
  end

  for (genvar m = 0; m < 4; m++) begin : lane
    dss_density_taps u_taps (
      .clk_quarter(clk_quarter),
      .kernel(kernel),
      .center(pair_center[m]),
      .pair_sums(pair_sums[m]),
      .result(filtered_data[16*m +: 16])
    );
  end

  // line buffer read for the word that enters the filtered register next
  assign read_valid = sum_valid && sum_line >= 4'd8;
  assign read_index = sum_index;

endmodule
