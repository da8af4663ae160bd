`timescale 1ns / 1ps

module dss_divider_tb;

  localparam realtime CORE_PERIOD = 0.740;
  localparam realtime SCAN_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 5.0;

  // rst_core_n passes two synchronizer flops and two pipeline registers, so the
  // core leaves reset on the fourth core edge after the pin rises
  localparam int RELEASE_EDGES = 4;
  localparam int RESET_CYCLES = 12;
  localparam int CHECKED_CYCLES = 256;

  realtime core_period = CORE_PERIOD;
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

  always #(core_period / 2) clk_core = !clk_core;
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

  // the divided clocks at the outputs of their clock gates
`ifdef DSS_NETLIST
  wire half_clock = dut.\u_clock_divider.u_half_gate.u_icg .GCLK;
  wire quarter_clock = dut.\u_clock_divider.u_quarter_gate.u_icg .GCLK;
`else
  wire half_clock = dut.u_clock_divider.u_half_gate.u_icg.GCLK;
  wire quarter_clock = dut.u_clock_divider.u_quarter_gate.u_icg.GCLK;
`endif

  int unsigned half_rises = 0;
  int unsigned quarter_rises = 0;
  always @(posedge half_clock) half_rises++;
  always @(posedge quarter_clock) quarter_rises++;

  int errors = 0;
  int checked_edges = 0;
  int unsigned half_seen = 0;
  int unsigned quarter_seen = 0;

  // one core cycle: the rises of each divided clock since the last cycle, sampled
  // a quarter period after the core edge
  task automatic core_cycle(output int half, output int quarter);
    @(posedge clk_core);
    #(core_period / 4);
    half = half_rises - half_seen;
    quarter = quarter_rises - quarter_seen;
    half_seen = half_rises;
    quarter_seen = quarter_rises;
  endtask

  task automatic expect_cycle(input string phase, input int edge_number, input bit half_expected,
                              input bit quarter_expected);
    int half;
    int quarter;
    core_cycle(half, quarter);
    checked_edges++;
    if (half != int'(half_expected) || quarter != int'(quarter_expected)) begin
      errors++;
      if (errors <= 20) begin
        $display("%t %s, core edge %0d: clk_half rose %0d times and clk_quarter %0d times, expected %0d and %0d",
                 $time, phase, edge_number, half, quarter, half_expected, quarter_expected);
      end
    end
  endtask

  task automatic idle_cycles(input int count);
    int half;
    int quarter;
    repeat (count) core_cycle(half, quarter);
  endtask

  // both divided clocks pass every edge while the core is in reset; the gates
  // need three edges of reset before they are open
  task automatic reset_and_check(input string phase);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    idle_cycles(3);
    for (int edge_number = 4; edge_number <= RESET_CYCLES; edge_number++) begin
      expect_cycle({phase, ", in reset"}, edge_number, 1'b1, 1'b1);
    end

    // release between edges; edge RELEASE_EDGES is the last one in reset, and
    // both clocks rise together on the next and then every second and fourth edge
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    for (int edge_number = 1; edge_number <= RELEASE_EDGES + CHECKED_CYCLES; edge_number++) begin
      int after = edge_number - RELEASE_EDGES - 1;
      if (after < 0) begin
        expect_cycle({phase, ", before the release reaches the divider"}, edge_number, 1'b1, 1'b1);
      end else begin
        expect_cycle({phase, ", after the release"}, edge_number, after % 2 == 0, after % 4 == 0);
      end
    end
  endtask

  // shift with scan_en high and random chain data, with a capture cycle now
  // and then; the gates' test enable keeps both divided clocks on every edge
  task automatic scan_session(input int cycles);
    @(negedge clk_core);
    scan_mode = 1'b1;
    core_period = SCAN_PERIOD;
    idle_cycles(1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      scan_en = (cycle % 9) != 8;
      scan_in = {$urandom, $urandom};
      tile_data = {8{$urandom}};
      expect_cycle("scan", cycle, 1'b1, 1'b1);
    end
    @(negedge clk_core);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    tile_data = '0;
    core_period = CORE_PERIOD;
  endtask

  initial begin
    reset_and_check("first reset");
    scan_session(37);
    reset_and_check("reset after the first scan session");
    scan_session(50);
    reset_and_check("reset after the second scan session");

    if (errors == 0 && checked_edges > 0 && half_rises > 0 && quarter_rises > 0) begin
      $display("DIVIDER PASS: %0d core edges checked, clk_half rose %0d times and clk_quarter %0d times",
               checked_edges, half_rises, quarter_rises);
      $finish;
    end else begin
      $display("DIVIDER FAIL: %0d of %0d core edges wrong", errors, checked_edges);
      $fatal(1, "divided clocks out of step");
    end
  end

  initial begin
    #(100us);
    $display("DIVIDER FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
