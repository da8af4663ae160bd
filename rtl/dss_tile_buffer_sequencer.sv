module dss_tile_buffer_sequencer
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic clk_half,
  input  logic rst,
  input  logic phase_odd,
  input  logic [2:0] frames_written,
  input  logic factors_ready,
  input  logic lanes_hold,
  input  logic [LANES-1:0] lane_underrun,
  input  logic lane_strobe,
  output logic ready_wait,
  output logic read_active,
  output logic read_bank,
  output logic [6:0] read_beat,
  output logic read_pass,
  output logic read_skip,
  output logic [2:0] frames_finished,
  output logic [2:0] frames_released,
  output logic underrun,
  output logic skipped
);

  logic [LANES-1:0] underrun_sampled;
  logic underrun_pulse;
  logic [3:0] skip_credit;
  logic credit_used;
  logic [2:0] next_frame;
  logic next_pass;
  logic [2:0] settle;
  logic last_beat;
  logic frame_ready;
  logic start_due;
  logic pass_start;
  logic pass_skip;
  logic pass_b_sent;
  logic pass_b_skipped;
  logic strobe_copy;
  logic strobe_queued;
  logic strobe_pending;
  logic shot_start;
  logic [7:0] shot_left;
  logic [2:0] shots_started;
  logic [2:0] passes_ended;
  logic [1:0] shot_tail;
  logic [2:0] previous_pass;
  logic [4:0] landing;
  logic late_shot_started;
  logic [4:0] landing_rest;
  logic shot_may_start;
  logic landing_hold;
  logic late_start;
  logic start_held;
  logic held;
  logic [4:0] ready_count;
  logic landing_wait;

  localparam int LANDING_CYCLES = 20;
  localparam int SKIP_LANDING_CYCLES = 20;
  localparam int UNDERRUN_CYCLES = 3;
  localparam int READY_WAIT_CYCLES = 18;
  localparam int STROBE_TO_START_CYCLES = 4;

  // underrun pulses from the lanes
  always_ff @(posedge clk_core) begin
    if (rst) begin
      underrun_sampled <= '0;
    end else begin
      underrun_sampled <= lane_underrun;
    end
  end

  assign underrun_pulse = |underrun_sampled;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      underrun <= 1'b0;
    end else if (underrun_pulse) begin
      underrun <= 1'b1;
    end
  end

  // skip credit
  // read_skip is a clk_half register, so it is counted only on the first core edge after it
  // is set, while phase is still odd
  assign credit_used = read_skip && phase_odd;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      skip_credit <= '0;
    end else if (underrun_pulse && !credit_used && (skip_credit != 4'hf)) begin
      skip_credit <= skip_credit + 4'd1;
    end else if (credit_used && !underrun_pulse) begin
      skip_credit <= skip_credit - 4'd1;
    end
  end

  // the lanes' shot timing, copied from the strobe that lane 0 registers
  // A shot starts once it is strobed and the one before it has run its 256 cycles, whether or
  // not its pass has landed, exactly as in each lane's shot sequencer.
  assign strobe_pending = strobe_copy || strobe_queued;
  assign shot_start = strobe_pending && (shot_left == 8'd0);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      strobe_copy <= 1'b0;
      strobe_queued <= 1'b0;
      shot_left <= '0;
      shot_tail <= '0;
      shots_started <= '0;
    end else begin
      strobe_copy <= lane_strobe;
      strobe_queued <= (strobe_copy && strobe_queued) || (strobe_pending && !shot_start);
      if (shot_start) begin
        shot_left <= 8'd255;
        shots_started <= shots_started + 3'd1;
      end else if (shot_left != 8'd0) begin
        shot_left <= shot_left - 8'd1;
      end
      if (shot_left == 8'd1) begin
        shot_tail <= 2'd3;
      end else if (shot_tail != 2'd0) begin
        shot_tail <= shot_tail - 2'd1;
      end
    end
  end

  // landing of the last pass
  // A pass's last beat reaches the lanes' pair counts LANDING_CYCLES core cycles after it is
  // sent, and a skip SKIP_LANDING_CYCLES after it is decided. Until then the next pass is held
  // back if that pass's own shot can start first, since the shot would underrun and a pass
  // started behind it would be late by as much and underrun too. The hold lasts until the
  // underrun reaches the skip credit, so that the skip falls on the held pass.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      landing <= '0;
    end else if (pass_skip && !phase_odd) begin
      landing <= 5'(SKIP_LANDING_CYCLES + UNDERRUN_CYCLES - 1);
    end else if (last_beat && !phase_odd) begin
      landing <= 5'(LANDING_CYCLES + UNDERRUN_CYCLES - 1);
    end else if (landing != 5'd0) begin
      landing <= landing - 5'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      passes_ended <= '0;
    end else begin
      passes_ended <= passes_ended + {2'b00, last_beat} + {2'b00, pass_skip};
    end
  end

  // previous pass against its shot
  // A strobe taken at the port up to three edges before a shot ends can still start the next
  // shot after the lanes go idle, which shot_tail covers.
  assign previous_pass = last_beat ? passes_ended : passes_ended - 3'd1;
  assign landing_rest = last_beat ? 5'(LANDING_CYCLES) : landing - 5'(UNDERRUN_CYCLES);
  assign shot_may_start = (shot_left != 8'd0) ? (shot_left < 8'(landing_rest))
                                              : (strobe_pending || lane_strobe || (shot_tail != 2'd0));
  assign late_shot_started = (shots_started == previous_pass + 3'd1) && (last_beat || (landing != 5'd0));
  assign landing_hold = (skip_credit == 4'd0)
                     && (((shots_started == previous_pass) && (last_beat || (landing > 5'(UNDERRUN_CYCLES))) && shot_may_start)
                         || late_shot_started);

  // readiness after a late start
  // A pass held back for the previous pass and then started while that pass's shot is neither
  // started nor strobed lands 274 core cycles after its start, and its shot follows the one
  // before at the earliest 256 core cycles later. The lanes' readiness is therefore held low
  // for READY_WAIT_CYCLES, so that a strobe taken after it starts that shot late enough.
  assign start_held = (!read_active || last_beat) && frame_ready && factors_ready && !lanes_hold && (settle == 3'd0)
                    && landing_hold;
  assign late_start = pass_start && !phase_odd && held && (shots_started == previous_pass)
                   && !strobe_pending && !lane_strobe;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      held <= 1'b0;
    end else if (start_due && !phase_odd) begin
      held <= 1'b0;
    end else if (start_held) begin
      held <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ready_count <= '0;
    end else if (late_start) begin
      ready_count <= 5'(READY_WAIT_CYCLES);
    end else if (ready_count != 5'd0) begin
      ready_count <= ready_count - 5'd1;
    end
  end

  // While the held pass waits, a strobe that would start the late pass's shot no earlier than that
  // pass lands would leave the held pass too little time, so readiness falls STROBE_TO_START_CYCLES
  // core cycles before the landing, as a refused strobe would have started its shot then. A strobe
  // taken before still finds the pass late, and the skip falls on the held pass. The landing count
  // is loaded only on the edge that ends the last beat, so it is not read during that beat.
  assign landing_wait = held && !last_beat && (landing <= 5'(UNDERRUN_CYCLES + STROBE_TO_START_CYCLES))
                     && (shots_started == previous_pass) && !strobe_pending && !lane_strobe;

  assign ready_wait = landing_wait || (ready_count != 5'd0);

  // pass start
  // settle keeps the next start or skip back until the registered cov_hold of every lane
  // reflects the previous one, six clk_half cycles after it is decided
  assign last_beat = read_active && (read_beat == 7'd127);
  assign frame_ready = frames_written != next_frame;
  assign start_due = (!read_active || last_beat) && frame_ready && factors_ready && !lanes_hold && (settle == 3'd0)
                   && !landing_hold;
  assign pass_skip = start_due && (skip_credit != 4'd0);
  assign pass_start = start_due && (skip_credit == 4'd0);

  always_ff @(posedge clk_half) begin
    if (rst) begin
      settle <= '0;
    end else if (start_due) begin
      settle <= 3'd5;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      next_frame <= '0;
      next_pass <= 1'b0;
    end else if (start_due) begin
      next_pass <= !next_pass;
      if (next_pass) begin
        next_frame <= next_frame + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      read_active <= 1'b0;
      read_beat <= '0;
      read_bank <= 1'b0;
      read_pass <= 1'b0;
      read_skip <= 1'b0;
    end else begin
      read_skip <= pass_skip;
      if (start_due) begin
        read_pass <= next_pass;
        read_bank <= next_frame[0];
      end
      if (pass_start) begin
        read_active <= 1'b1;
        read_beat <= '0;
      end else if (last_beat) begin
        read_active <= 1'b0;
      end else if (read_active) begin
        read_beat <= read_beat + 7'd1;
      end
    end
  end

  // frame accounting
  assign pass_b_sent = last_beat && read_pass;
  assign pass_b_skipped = pass_skip && next_pass;

  always_ff @(posedge clk_half) begin
    if (rst) begin
      frames_finished <= '0;
    end else begin
      frames_finished <= frames_finished + {2'b00, pass_b_sent} + {2'b00, pass_b_skipped};
    end
  end

  // a frame's factor bank is released when its pass B starts or is skipped, since the fetch then
  // has at most its bands 1 to 3 left to read, all within 83 clk_half cycles
  always_ff @(posedge clk_half) begin
    if (rst) begin
      frames_released <= '0;
    end else if (start_due && next_pass) begin
      frames_released <= frames_released + 3'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      skipped <= 1'b0;
    end else if (pass_skip) begin
      skipped <= 1'b1;
    end
  end

endmodule
