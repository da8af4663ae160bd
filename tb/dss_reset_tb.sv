`timescale 1ns / 1ps

module dss_reset_tb;

  localparam realtime CORE_PERIOD = 0.740;
  localparam realtime RING_PERIOD = 5.0;

  // a reset lasts at least four cycles of its clock, here nine of clk_ring; the
  // outputs are judged once both reset pipelines have acted
  localparam int RESET_CYCLES = 64;
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECKED_CYCLES = 600;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic tile_valid = 1'b0;
  logic tile_sof = 1'b0;
  logic [255:0] tile_data = '0;
  logic tile_ready;
  logic dens_valid = 1'b0;
  logic dens_sof = 1'b0;
  logic dens_sol = 1'b0;
  logic [15:0] dens_data = '0;
  logic dens_ready;
  logic shot_strobe = 1'b0;
  logic shot_ready;
  logic [3:0] slot_valid;
  logic [3:0] slot_start;
  logic [255:0] slot_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  dss dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .tile_valid(tile_valid),
    .tile_sof(tile_sof),
    .tile_data(tile_data),
    .tile_ready(tile_ready),
    .dens_valid(dens_valid),
    .dens_sof(dens_sof),
    .dens_sol(dens_sol),
    .dens_data(dens_data),
    .dens_ready(dens_ready),
    .shot_strobe(shot_strobe),
    .shot_ready(shot_ready),
    .slot_valid(slot_valid),
    .slot_start(slot_start),
    .slot_data(slot_data),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int errors = 0;
  int checked = 0;
  int unknown_samples[string];
  string unknown_at_end[string];

  task automatic judge(input string name, input logic [63:0] value, input int width, input string phase);
    string unknown = "";
    checked++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown = {unknown, $sformatf(" %0d", bit_index)};
      end
    end
    unknown_at_end[name] = unknown;
    if (unknown != "") begin
      errors++;
      unknown_samples[name]++;
      if (errors <= 10) begin
        $error("%0.3f ns, %s: %s is unknown in bits%s", $realtime, phase, name, unknown);
      end
    end
  endtask

  // control outputs, sampled on each falling core edge, half a cycle after the registers change
  task automatic judge_outputs(input string phase);
    judge("tile_ready", 64'(tile_ready), 1, phase);
    judge("dens_ready", 64'(dens_ready), 1, phase);
    judge("shot_ready", 64'(shot_ready), 1, phase);
    judge("slot_valid", 64'(slot_valid), 4, phase);
    judge("slot_start", 64'(slot_start), 4, phase);
    judge("ring_out_valid", 64'(ring_out_valid), 1, phase);
    judge("scan_out[35:0]", 64'(scan_out), 36, phase);
  endtask

  initial begin
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    for (int cycle = SETTLE_CYCLES; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk_core);
      judge_outputs("in reset");
    end
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    for (int cycle = 0; cycle < CHECKED_CYCLES; cycle++) begin
      @(negedge clk_core);
      judge_outputs("after reset");
    end

    if (errors == 0 && checked > 0) begin
      $display("RESET PASS: every control output known on %0d samples over %0d core cycles",
               checked, RESET_CYCLES - SETTLE_CYCLES + CHECKED_CYCLES);
      $finish;
    end else begin
      foreach (unknown_samples[name]) begin
        $display("%s unknown in %0d samples%s", name, unknown_samples[name],
                 unknown_at_end[name] == "" ? "" : {", still in bits", unknown_at_end[name], " at the end"});
      end
      $display("RESET FAIL: %0d unknown control outputs in %0d samples", errors, checked);
      $fatal(1, "control outputs unknown after reset");
    end
  end

  initial begin
    #(50us);
    $display("RESET FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
