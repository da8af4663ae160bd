module dss_density_taps (
  input  logic clk_quarter,
  input  logic [39:0] kernel,
  input  logic [15:0] center,
  input  logic [3:0][16:0] pair_sums,
  output logic [15:0] result
);

  // pair_sums[d-1] holds the two samples at distance d from the center, weighted by coefficient d
  function automatic logic [24:0] weigh(input logic [7:0] coefficient, input logic [16:0] value);
    return coefficient * value;
  endfunction

  // products in two partial sums, so that each stage holds one adder tree
  logic [26:0] inner;
  logic [25:0] outer;

  always_ff @(posedge clk_quarter) begin
    inner <= 27'(weigh(kernel[7:0], {1'b0, center})) + 27'(weigh(kernel[15:8], pair_sums[0]))
           + 27'(weigh(kernel[23:16], pair_sums[1]));
    outer <= 26'(weigh(kernel[31:24], pair_sums[2])) + 26'(weigh(kernel[39:32], pair_sums[3]));
  end

  // round, scale and saturate
  logic [27:0] total;
  logic [19:0] rounded;

  assign total = 28'(inner) + 28'(outer) + 28'd128;
  assign rounded = 20'(total >> 8);

  always_ff @(posedge clk_quarter) begin
    result <= rounded[19:16] != 4'd0 ? 16'hffff : rounded[15:0];
  end

endmodule
