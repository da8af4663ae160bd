`timescale 1ns / 1ps

module dss_scan_tb;

`ifdef DSS_SCAN_LANE
  localparam int CHAINS = 8;
  localparam int RING_CHAIN = -1;
`else
  localparam int CHAINS = 36;
  localparam int RING_CHAIN = 35;
`endif
  localparam int LANE_CHAINS = 8;
  localparam int LANE_COUNT = 4;
  localparam int MAX_LENGTH = 2500;

  // every chain gets its own sequence, long enough that even the longest
  // allowed chain still shows MARGIN bits of it at its output
  localparam int MARGIN = 128;
  localparam int SHIFTS = MAX_LENGTH + MARGIN;

  localparam realtime SCAN_PERIOD = 10.0;

  // the ring clock runs at the same rate, offset from clk_core
  localparam realtime RING_OFFSET = 3.3;

  // scan_out is sampled this long after scan_in changes, well before the next rising edge
  localparam realtime SAMPLE_DELAY = 1.0;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  bit core_running = 1'b1;
  bit ring_running = 1'b1;
  logic [CHAINS-1:0] core_drive = '0;
  logic [CHAINS-1:0] ring_drive = '0;
  wire [CHAINS-1:0] scan_in = core_drive | ring_drive;
  wire [CHAINS-1:0] scan_out;

  // a stopped clock rests low
  always #(SCAN_PERIOD / 2) clk_core = core_running && !clk_core;

  initial begin
    #(RING_OFFSET);
    forever #(SCAN_PERIOD / 2) clk_ring = ring_running && !clk_ring;
  end

`ifdef DSS_SCAN_LANE
  // in scan the top's clock gate is open, so clk_half follows clk_core
  wire clk_half = clk_core;

  dss_lane dut (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst_n(1'b1),
    .cov_valid(1'b0),
    .cov_first(1'b0),
    .cov_pass(1'b0),
    .cov_skip(1'b0),
    .cov_data(128'b0),
    .cov_hold(),
    .fac_valid(1'b0),
    .fac_index(4'b0),
    .fac_data(16'b0),
    .cfg_mirror(1'b0),
    .cfg_blank(1'b0),
    .shot_strobe(1'b0),
    .shot_ready(),
    .stat_underrun(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slot_valid(),
    .slot_start(),
    .slot_data()
  );
`else
  dss dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .tile_valid(1'b0),
    .tile_sof(1'b0),
    .tile_data(256'b0),
    .tile_ready(),
    .dens_valid(1'b0),
    .dens_sof(1'b0),
    .dens_sol(1'b0),
    .dens_data(16'b0),
    .dens_ready(),
    .shot_strobe(1'b0),
    .shot_ready(),
    .slot_valid(),
    .slot_start(),
    .slot_data(),
    .clk_ring(clk_ring),
    .rst_ring_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_data(8'b0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // three rounds: both clocks, then each clock alone, which shows that every
  // chain holds flops of its own clock only
  typedef enum int {BOTH_CLOCKS, CORE_ALONE, RING_ALONE, ROUNDS} round_type;

  bit pattern [ROUNDS][CHAINS][SHIFTS];
  bit captured [ROUNDS][CHAINS][SHIFTS];
  int stitched_length [CHAINS];

  function automatic bit [31:0] next_state(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic void make_patterns(input int unsigned seed);
    for (int round = 0; round < ROUNDS; round++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit [31:0] state;
        state = 32'h9e37_79b9 ^ (seed * 32'h0001_0001) ^ (chain * 32'h2545_f491) ^ (round * 32'h7f4a_7c15);
        if (state == 0) state = 1;
        for (int step = 0; step < 16; step++) state = next_state(state);
        for (int cycle = 0; cycle < SHIFTS; cycle++) begin
          state = next_state(state);
          pattern[round][chain][cycle] = state[31];
        end
      end
    end
  endfunction

  // flop counts of the stitch's chain report, one "chain count" line a chain
  function automatic int read_stitched_lengths(input string file_name);
    int file;
    int chain;
    int count;
    int found = 0;
    for (int index = 0; index < CHAINS; index++) stitched_length[index] = -1;
    file = $fopen(file_name, "r");
    if (file == 0) return 0;
    while ($fscanf(file, "%d %d", chain, count) == 2) begin
      if (chain >= 0 && chain < CHAINS && stitched_length[chain] < 0) begin
        stitched_length[chain] = count;
        found++;
      end
    end
    $fclose(file);
    return found;
  endfunction

  // drive on the falling edge of the chain's own clock, and capture once the
  // combinational path to scan_out has settled
  task automatic shift_core_chains(input round_type round);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain != RING_CHAIN) core_drive[chain] = pattern[round][chain][cycle];
      #(SAMPLE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain != RING_CHAIN) captured[round][chain][cycle] = scan_out[chain];
    end
  endtask

  task automatic shift_ring_chain(input round_type round);
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk_ring);
      ring_drive[RING_CHAIN] = pattern[round][RING_CHAIN][cycle];
      #(SAMPLE_DELAY);
      captured[round][RING_CHAIN][cycle] = scan_out[RING_CHAIN];
    end
  endtask

  // a chain of length L shows at scan_out, in the sample of cycle t, the bit
  // shifted in at cycle t-L, inverted if L is odd because every scan flop passes
  // QN on; every delay up to the limit is tried, and exactly one must match
  function automatic void measure(input round_type round, input int chain, output int length,
                                  output bit inverted, output int match_count);
    length = -1;
    inverted = 1'b0;
    match_count = 0;
    for (int delay = 0; delay <= MAX_LENGTH; delay++) begin
      bit polarity;
      bit same;
      polarity = captured[round][chain][delay] ^ pattern[round][chain][0];
      same = 1'b1;
      for (int cycle = delay + 1; cycle < SHIFTS && same; cycle++)
        same = captured[round][chain][cycle] == (pattern[round][chain][cycle - delay] ^ polarity);
      if (same) begin
        match_count++;
        if (length < 0) begin
          length = delay;
          inverted = polarity;
        end
      end
    end
  endfunction

  function automatic string chain_name(input int chain);
    if (chain == RING_CHAIN) return "top, clk_ring";
    if (CHAINS == LANE_CHAINS) return $sformatf("lane chain %0d", chain);
    if (chain < LANE_CHAINS * LANE_COUNT)
      return $sformatf("lane %0d chain %0d", chain / LANE_CHAINS, chain % LANE_CHAINS);
    return "top, clk_core";
  endfunction

  int unsigned seed = 1;
  string lengths_file;

  initial begin
    int failures = 0;
    int longest = 0;

    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("chains=%s", lengths_file)) $fatal(1, "SCAN FAIL: no +chains=FILE given");
    if (read_stitched_lengths(lengths_file) != CHAINS)
      $fatal(1, "SCAN FAIL: %s does not give the length of all %0d chains", lengths_file, CHAINS);
    make_patterns(seed);

    if (RING_CHAIN < 0) begin
      shift_core_chains(BOTH_CLOCKS);
    end else begin
      fork
        shift_core_chains(BOTH_CLOCKS);
        shift_ring_chain(BOTH_CLOCKS);
      join

      ring_running = 1'b0;
      shift_core_chains(CORE_ALONE);
      ring_running = 1'b1;

      core_running = 1'b0;
      shift_ring_chain(RING_ALONE);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      bit inverted;
      int match_count;
      string problem;
      measure(BOTH_CLOCKS, chain, length, inverted, match_count);
      problem = "";
      if (stitched_length[chain] > MAX_LENGTH) problem = "the stitch reports more flops than the limit";
      else if (match_count == 0) problem = $sformatf("the sequence does not come out within %0d clocks", MAX_LENGTH);
      else if (match_count > 1) problem = $sformatf("the output matches %0d delays", match_count);
      else if (length != stitched_length[chain]) problem = "length differs from the stitch";
      else if (inverted != length[0]) problem = "polarity differs from the flop count";

      if (problem == "" && RING_CHAIN >= 0) begin
        int alone_length;
        bit alone_inverted;
        int alone_count;
        string stopped;
        stopped = chain == RING_CHAIN ? "clk_core" : "clk_ring";
        measure(chain == RING_CHAIN ? RING_ALONE : CORE_ALONE, chain, alone_length, alone_inverted, alone_count);
        if (alone_count == 0) problem = {"nothing comes out with ", stopped, " stopped"};
        else if (alone_count != 1 || alone_length != length || alone_inverted != inverted)
          problem = $sformatf("length %0d with %s stopped", alone_length, stopped);
      end

      if (length > longest) longest = length;
      $display("chain %2d  %-16s  length %4s  stitched %4d  %-12s  %s%s", chain, chain_name(chain),
               match_count == 0 ? "-" : $sformatf("%0d", length), stitched_length[chain],
               match_count == 0 ? "" : inverted ? "inverted" : "not inverted", problem == "" ? "PASS" : "FAIL: ", problem);
      if (problem != "") failures++;
    end

    $display("%0d chains, %0d shifts each at %0.0f ns, longest chain %0d flops", CHAINS, SHIFTS,
             SCAN_PERIOD, longest);
    if (failures > 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

  initial begin
    #(SCAN_PERIOD * (3 * SHIFTS + 100));
    $fatal(1, "SCAN FAIL: watchdog, the shift did not end");
  end

endmodule
