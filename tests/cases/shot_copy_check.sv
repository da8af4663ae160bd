// the read sequencer's copy of the lanes' shot timing must start every shot on the edge on which
// the lanes do, and a pass's last word must reach the lanes' pair counts at the fixed distance
// from its last beat that the sequencer assumes; bound into the top for the project's own check
module dss_shot_copy_check (
  input logic clk_core,
  input logic rst,
  input logic copy_start,
  input logic [3:0] lane_start,
  input logic last_beat,
  input logic phase_odd,
  input logic shot_written
);

  // core edges from a pass's last beat to its last word's write into the pair memories; the
  // registered pair count then shows it two edges later, the 20 that the sequencer allows
  localparam int WRITE_DISTANCE = 18;

  longint edge_count = 0;
  longint last_beat_edges[$];
  int shots = 0;
  int passes = 0;
  int faults = 0;

  task automatic fault(string message);
    faults++;
    $error("shot copy check: %s", message);
  endtask

  always_ff @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    if (!rst) begin
      if (lane_start != {4{copy_start}})
        fault($sformatf("core edge %0d: the copy starts a shot %b, the lanes %b", edge_count, copy_start, lane_start));
      if (copy_start)
        shots <= shots + 1;
      if (last_beat && !phase_odd)
        last_beat_edges.push_back(edge_count);
      if (shot_written) begin
        if (last_beat_edges.size() == 0)
          fault($sformatf("core edge %0d: a pass's last word with no last beat before it", edge_count));
        else if (edge_count - last_beat_edges[0] != WRITE_DISTANCE)
          fault($sformatf("core edge %0d: last word %0d edges after its last beat, not %0d", edge_count,
                          edge_count - last_beat_edges[0], WRITE_DISTANCE));
        if (last_beat_edges.size() > 0)
          void'(last_beat_edges.pop_front());
        passes <= passes + 1;
      end
    end else begin
      last_beat_edges.delete();
    end
  end

  final begin
    $display("shot copy check: %0d shots, %0d passes landed, %0d faults", shots, passes, faults);
  end

endmodule

bind dss dss_shot_copy_check u_shot_copy_check (
  .clk_core(clk_core),
  .rst(u_tile_buffer.u_sequencer.rst),
  .copy_start(u_tile_buffer.u_sequencer.shot_start),
  .lane_start({u_lane3.u_shot_sequencer.start, u_lane2.u_shot_sequencer.start, u_lane1.u_shot_sequencer.start,
               u_lane0.u_shot_sequencer.start}),
  .last_beat(u_tile_buffer.u_sequencer.last_beat),
  .phase_odd(u_tile_buffer.u_sequencer.phase_odd),
  .shot_written(u_lane0.u_slot_store.shot_written && u_lane0.u_slot_store.clk_half)
);
