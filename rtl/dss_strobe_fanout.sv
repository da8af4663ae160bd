module dss_strobe_fanout
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic rst,
  input  logic cfg_loaded,
  input  logic shot_strobe,
  output logic shot_ready,
  input  logic ready_wait,
  output logic [LANES-1:0] lane_strobe,
  input  logic [LANES-1:0] lane_ready,
  output logic strobe_lost
);

  logic strobe_sampled;
  logic ready_sampled;
  logic strobe_taken;
  logic [2:0] settle;
  logic [LANES-1:0] lane_ready_sampled;
  logic lanes_ready;
  logic strobe_in_flight;

  // port register
  always_ff @(posedge clk_core) begin
    strobe_sampled <= shot_strobe;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= shot_ready;
    end
  end

  assign strobe_taken = strobe_sampled && ready_sampled;

  // fan-out
  always_ff @(posedge clk_core) begin
    if (rst) begin
      lane_strobe <= '0;
      settle <= '0;
    end else begin
      lane_strobe <= {LANES{strobe_taken}};
      settle <= {settle[1:0], lane_strobe[0]};
    end
  end

  // lane readiness
  always_ff @(posedge clk_core) begin
    if (rst) begin
      lane_ready_sampled <= '0;
    end else begin
      lane_ready_sampled <= lane_ready;
    end
  end

  assign lanes_ready = &lane_ready_sampled;

  // a taken strobe keeps shot_ready low until the sampled lane readiness reflects it, which
  // is five edges after the edge that took it
  assign strobe_in_flight = strobe_taken || lane_strobe[0] || (|settle);

  // the clear from the pin lets a strobe held for two cycles be taken once, and the read
  // sequencer holds readiness low after a late pass start
  always_ff @(posedge clk_core) begin
    if (rst) begin
      shot_ready <= 1'b0;
    end else begin
      shot_ready <= cfg_loaded && lanes_ready && !strobe_in_flight && !ready_wait && !(shot_strobe && shot_ready);
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      strobe_lost <= 1'b0;
    end else if (strobe_sampled && !ready_sampled) begin
      strobe_lost <= 1'b1;
    end
  end

endmodule
