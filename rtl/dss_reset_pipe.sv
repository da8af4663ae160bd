module dss_reset_pipe
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic clk_ring,
  input  logic core_reset,
  input  logic ring_reset,
  output logic rst_divider,
  output logic rst_control,
  output logic rst_density,
  output logic rst_tile,
  output logic rst_feed,
  output logic rst_fetch,
  output logic rst_strobe,
  output logic [LANES-1:0] lane_rst_n,
  output logic rst_ring
);

  logic core_stage;
  logic rst_lanes;
  logic ring_stage;

  // the second stage has one copy per unit to bound each copy's fan-out, and every copy
  // releases on the same edge
  always_ff @(posedge clk_core) begin
    core_stage <= core_reset;
    rst_divider <= core_stage;
    rst_control <= core_stage;
    rst_density <= core_stage;
    rst_tile <= core_stage;
    rst_feed <= core_stage;
    rst_fetch <= core_stage;
    rst_strobe <= core_stage;
    rst_lanes <= core_stage;
  end

  always_ff @(posedge clk_core) begin
    lane_rst_n <= {LANES{!rst_lanes}};
  end

  always_ff @(posedge clk_ring) begin
    ring_stage <= ring_reset;
    rst_ring <= ring_stage;
  end

endmodule
