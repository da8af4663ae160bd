module dss_clock_divider (
  input  logic clk_core,
  input  logic rst,
  input  logic scan_mode,
  output logic clk_half,
  output logic clk_quarter,
  output logic [1:0] phase
);

  logic half_enable;
  logic quarter_enable;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // the enables are registered from the phase before the edge, so half_enable is high while
  // phase is even and quarter_enable while it is 0, and reset holds both gates open
  always_ff @(posedge clk_core) begin
    half_enable <= rst || phase[0];
    quarter_enable <= rst || (phase == 2'd3);
  end

  dss_clock_gate u_half_gate (
    .clk(clk_core),
    .enable(half_enable),
    .test_enable(scan_mode),
    .gated_clk(clk_half)
  );

  dss_clock_gate u_quarter_gate (
    .clk(clk_core),
    .enable(quarter_enable),
    .test_enable(scan_mode),
    .gated_clk(clk_quarter)
  );

endmodule
