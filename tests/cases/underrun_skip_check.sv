// a late pass costs one underrun and one skipped pass: a late pass that had not started is skipped
// itself, and one that had started is followed by a skipped pass, never by another start; bound
// into every lane for the project's own check, outside the sign-off bench, which may not look
// inside the design
module dss_underrun_skip_check (
  input logic clk_core,
  input logic rst_n,
  input logic cov_valid,
  input logic cov_first,
  input logic cov_skip,
  input logic stat_underrun,
  input logic slot_valid,
  input logic slot_start,
  input logic [63:0] slot_data
);

  // pass number to started (1) or skipped (0), shot number to streamed data
  bit started [int];
  bit data_seen [int];
  int words [int];
  int underrun_shots [$];
  int skipped_passes [$];
  int waiting [$];
  int passes = 0;
  int shots = 0;
  int underruns = 0;
  int underrun_due = 0;
  bit first_before = 1'b0;
  bit skip_before = 1'b0;
  bit in_reset = 1'b1;
  int total_underruns = 0;
  int total_skips = 0;
  int cut = 0;
  int faults = 0;
  string name;

  initial
    name = $sformatf("%m");

  function automatic void report(string message);
    faults++;
    $error("underrun check %s: %s", name, message);
  endfunction

  function automatic void take_pass(bit start);
    started[passes] = start;
    if (!start) begin
      skipped_passes.push_back(passes);
      if (skipped_passes.size() > underruns)
        report($sformatf("pass %0d skipped, a skip more than the underruns so far", passes));
    end
    passes++;
  endfunction

  // the pass of an underrun shot, or the pass after it, must be skipped
  function automatic void judge();
    int shot;
    while (waiting.size() > 0) begin
      shot = waiting[0];
      if (!started.exists(shot))
        return;
      if (started[shot]) begin
        if (!started.exists(shot + 1))
          return;
        if (started[shot + 1])
          report($sformatf("shot %0d underran from a pass that had started, and pass %0d was started rather than skipped",
                           shot, shot + 1));
      end
      void'(waiting.pop_front());
    end
  endfunction

  // every underrun paid with one skip, and exactly the shots of underruns and skips blanked
  function automatic void close();
    int blanked [$];
    bit expected;
    if (skipped_passes.size() != underruns)
      report($sformatf("%0d underruns and %0d skipped passes", underruns, skipped_passes.size()));
    for (int shot = 0; shot < shots; shot++) begin
      // a shot that a core reset cut short streamed only some of its words and is not judged
      if (!words.exists(shot) || words[shot] < dss_pkg::SHOT_WORDS) begin
        cut++;
        continue;
      end
      expected = 1'b0;
      foreach (underrun_shots[k])
        if (underrun_shots[k] == shot)
          expected = 1'b1;
      foreach (skipped_passes[k])
        if (skipped_passes[k] == shot)
          expected = 1'b1;
      if (!data_seen.exists(shot))
        blanked.push_back(shot);
      if (expected && data_seen.exists(shot))
        report($sformatf("shot %0d streamed data, though it underran or its pass was skipped", shot));
      if (!expected && !data_seen.exists(shot))
        report($sformatf("shot %0d streamed blanked with neither an underrun nor a skip", shot));
    end
    if (underruns > 0)
      $display("underrun check %s: %0d shots, underruns at shots %p, passes %p skipped, shots %p blanked",
               name, shots, underrun_shots, skipped_passes, blanked);
    total_underruns += underruns;
    total_skips += skipped_passes.size();
    started.delete();
    data_seen.delete();
    words.delete();
    underrun_shots.delete();
    skipped_passes.delete();
    waiting.delete();
    passes = 0;
    shots = 0;
    underruns = 0;
    underrun_due = 0;
  endfunction

  // sampled between edges, where the clk_half outputs of the feed have settled
  always @(negedge clk_core) begin
    if (rst_n !== 1'b1) begin
      if (!in_reset)
        close();
      in_reset = 1'b1;
      first_before = 1'b0;
      skip_before = 1'b0;
    end else begin
      in_reset = 1'b0;
      if (stat_underrun === 1'b1) begin
        underruns++;
        underrun_due++;
      end
      if (slot_valid === 1'b1 && slot_start === 1'b1) begin
        if (underrun_due > 0) begin
          underrun_shots.push_back(shots);
          waiting.push_back(shots);
          underrun_due--;
        end
        shots++;
      end
      if (slot_valid === 1'b1 && shots > 0) begin
        words[shots - 1] = words.exists(shots - 1) ? words[shots - 1] + 1 : 1;
        if (slot_data !== 64'd0)
          data_seen[shots - 1] = 1'b1;
      end
      if (cov_valid === 1'b1 && cov_first === 1'b1 && !first_before)
        take_pass(1'b1);
      if (cov_skip === 1'b1 && !skip_before)
        take_pass(1'b0);
      first_before = cov_valid === 1'b1 && cov_first === 1'b1;
      skip_before = cov_skip === 1'b1;
      judge();
    end
  end

  final begin
    if (!in_reset)
      close();
    $display("underrun check %s: %0d shots cut short by a reset", name, cut);
    $display("underrun check %s: %0d underruns, %0d skipped passes, %0d faults", name, total_underruns,
             total_skips, faults);
  end

endmodule

bind dss_lane dss_underrun_skip_check u_underrun_skip_check (
  .clk_core(clk_core),
  .rst_n(rst_n),
  .cov_valid(cov_valid),
  .cov_first(cov_first),
  .cov_skip(cov_skip),
  .stat_underrun(stat_underrun),
  .slot_valid(slot_valid),
  .slot_start(slot_start),
  .slot_data(slot_data)
);
