module dss_factor_divider #(
  parameter int STAGES = 8
) (
  input  logic clk_quarter,
  input  logic [16:0] denominator,
  input  logic [15:0] numerator,
  output logic [15:0] factor
);

  // restoring division of numerator * 4096; step 0 tests for a quotient above 16 bits (a zero
  // denominator included), steps 1 to 16 give quotient bits 15 to 0, and the stages share the steps
  // evenly (with eight stages, two subtractions each, step 0 beside step 1)
  localparam int STEPS = 17;

  function automatic int first_step(input int stage);
    return (stage * STEPS + STAGES - 1) / STAGES;
  endfunction

  logic [15:0] dividend_low;

  assign dividend_low = {numerator[3:0], 12'd0};

  for (genvar stage = 0; stage < STAGES; stage++) begin : pipe
    localparam int FIRST = first_step(stage);
    localparam int LAST = first_step(stage + 1);
    localparam int LOW = STEPS - LAST;

    logic [16:0] remainder_in;
    logic [16:0] divisor_in;
    logic [15:LOW] quotient_in;
    logic saturated_in;
    logic [16:0] remainder;
    logic [15:LOW] quotient;
    logic saturated;
    logic [17:0] partial;
    logic [17:0] difference;

    if (stage == 0) begin : entry
      assign remainder_in = 17'd0;
      assign divisor_in = denominator;
      assign quotient_in = '0;
      assign saturated_in = 1'b0;
    end else begin : link
      assign remainder_in = pipe[stage-1].middle.remainder_q;
      assign divisor_in = pipe[stage-1].middle.divisor_q;
      assign quotient_in = {pipe[stage-1].middle.quotient_q, (LAST - FIRST)'(0)};
      assign saturated_in = pipe[stage-1].middle.saturated_q;
    end

    always_comb begin
      remainder = remainder_in;
      quotient = quotient_in;
      saturated = saturated_in;
      partial = 18'd0;
      difference = 18'd0;
      for (int step = FIRST; step < LAST; step++) begin
        if (step == 0) begin
          remainder = 17'(numerator[15:4]);
          saturated = remainder >= divisor_in;
        end else begin
          partial = {remainder, dividend_low[16-step]};
          difference = partial - {1'b0, divisor_in};
          quotient[16-step] = !difference[17];
          remainder = difference[17] ? partial[16:0] : difference[16:0];
        end
      end
    end

    if (stage < STAGES - 1) begin : middle
      logic [16:0] remainder_q;
      logic [16:0] divisor_q;
      logic [15:LOW] quotient_q;
      logic saturated_q;

      always_ff @(posedge clk_quarter) begin
        remainder_q <= remainder;
        divisor_q <= divisor_in;
        quotient_q <= quotient;
        saturated_q <= saturated;
      end
    end else begin : last
      always_ff @(posedge clk_quarter) begin
        factor <= saturated ? 16'hffff : quotient;
      end
    end
  end

endmodule
