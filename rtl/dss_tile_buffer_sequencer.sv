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

  // pass start
  // settle keeps the next start or skip back until the registered cov_hold of every lane
  // reflects the previous one, six clk_half cycles after it is decided
  assign last_beat = read_active && (read_beat == 7'd127);
  assign frame_ready = frames_written != next_frame;
  assign start_due = (!read_active || last_beat) && frame_ready && factors_ready && !lanes_hold && (settle == 3'd0);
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
