module dss_density_port
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic clk_quarter,
  input  logic rst,
  input  logic [1:0] phase,
  input  logic dens_valid,
  input  logic dens_sof,
  input  logic dens_sol,
  input  logic [15:0] dens_data,
  output logic dens_ready,
  input  logic [79:0] settings,
  input  logic cfg_loaded,
  input  logic [2:0] frames_released,
  output logic dens_sync_error,
  output logic word_valid,
  output logic [63:0] word_data,
  output logic [3:0] word_line,
  output logic [2:0] word_index,
  output logic word_bank,
  output logic [79:0] map_settings
);

  localparam int LAST_COLUMN = MAP_X - 1;
  localparam int LAST_LINE = MAP_Y - 1;

  // port registers
  logic sample_valid;
  logic sample_sof;
  logic sample_sol;
  logic [15:0] sample_data;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= dens_valid && dens_ready;
    end
  end

  always_ff @(posedge clk_core) begin
    sample_sof <= dens_sof;
    sample_sol <= dens_sol;
    sample_data <= dens_data;
  end

  // position of the next sample; a dens_sof sample stands at (0, 0) whatever the count
  logic [4:0] column;
  logic [3:0] line;
  logic [2:0] maps_accepted;
  logic at_map_start;
  logic at_line_end;
  logic at_map_end;
  logic before_map_end;
  logic [4:0] sample_column;
  logic [3:0] sample_line;
  logic line_end;
  logic map_end;
  logic word_end;
  logic map_first;

  assign at_map_start = column == 5'd0 && line == 4'd0;
  assign at_line_end = column == 5'(LAST_COLUMN);
  assign at_map_end = at_line_end && line == 4'(LAST_LINE);
  assign before_map_end = column == 5'(LAST_COLUMN - 1) && line == 4'(LAST_LINE);
  assign sample_column = sample_sof ? 5'd0 : column;
  assign sample_line = sample_sof ? 4'd0 : line;
  assign line_end = !sample_sof && at_line_end;
  assign map_end = !sample_sof && at_map_end;
  assign word_end = !sample_sof && (column[1:0] == 2'd3 || at_line_end);
  assign map_first = sample_sof || at_map_start;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      column <= 5'd0;
      line <= 4'd0;
      maps_accepted <= 3'd0;
    end else if (sample_valid) begin
      if (line_end) begin
        column <= 5'd0;
        line <= map_end ? 4'd0 : sample_line + 4'd1;
      end else begin
        column <= sample_column + 5'd1;
        line <= sample_line;
      end
      if (map_end) begin
        maps_accepted <= maps_accepted + 3'd1;
      end
    end
  end

  // framing errors
  always_ff @(posedge clk_core) begin
    if (rst) begin
      dens_sync_error <= 1'b0;
    end else if (sample_valid) begin
      if (sample_sof && !at_map_start) begin
        dens_sync_error <= 1'b1;
      end
      if (sample_sol != (sample_column == 5'd0)) begin
        dens_sync_error <= 1'b1;
      end
    end
  end

  // settings of the map, taken with its first sample; the filters load them on clk_quarter edges
  // words later, so this clk_core register is the boundary register of that crossing
  always_ff @(posedge clk_core) begin
    if (sample_valid && map_first) begin
      map_settings <= settings;
    end
  end

  // gather four samples into a word
  logic [15:0] lane0;
  logic [15:0] lane1;
  logic [15:0] lane2;

  always_ff @(posedge clk_core) begin
    if (sample_valid && sample_column[1:0] == 2'd0) begin
      lane0 <= sample_data;
    end
    if (sample_valid && sample_column[1:0] == 2'd1) begin
      lane1 <= sample_data;
    end
    if (sample_valid && sample_column[1:0] == 2'd2) begin
      lane2 <= sample_data;
    end
  end

  // the last word of a line holds one sample; its upper lanes are never used
  logic [63:0] new_data;
  logic [3:0] new_line;
  logic [2:0] new_index;
  logic new_bank;
  logic push;

  assign new_data = {sample_data, lane2, lane1, line_end ? sample_data : lane0};
  assign new_line = sample_line;
  assign new_index = sample_column[4:2];
  assign new_bank = maps_accepted[0];
  assign push = sample_valid && word_end;

  // two-word queue; the head is what the quarter domain takes
  logic head_valid;
  logic [63:0] head_data;
  logic [3:0] head_line;
  logic [2:0] head_index;
  logic head_bank;
  logic tail_valid;
  logic [63:0] tail_data;
  logic [3:0] tail_line;
  logic [2:0] tail_index;
  logic tail_bank;
  logic head_load;
  logic tail_load;
  logic head_next;
  logic tail_next;

  assign head_next = head_load ? tail_valid || push : 1'b1;
  assign tail_next = head_load ? tail_valid && push : tail_valid || push;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= head_next;
      tail_valid <= tail_next;
    end
  end

  // the head is free on the next edge when that edge is a clk_quarter edge (phase 0 after this one,
  // or reset), which takes the head across, or when it holds nothing; both loads are registered
  // because each drives 72 bits
  always_ff @(posedge clk_core) begin
    head_load <= rst || phase == 2'd3 || !head_next;
    tail_load <= rst || phase == 2'd3 || !head_next || !tail_next;
  end

  // the slots load whether or not a word closes, and their valid bits decide; this keeps the late
  // push decision off the wide select nets
  always_ff @(posedge clk_core) begin
    if (head_load) begin
      head_data <= tail_valid ? tail_data : new_data;
      head_line <= tail_valid ? tail_line : new_line;
      head_index <= tail_valid ? tail_index : new_index;
      head_bank <= tail_valid ? tail_bank : new_bank;
    end
    if (tail_load) begin
      tail_data <= new_data;
      tail_line <= new_line;
      tail_index <= new_index;
      tail_bank <= new_bank;
    end
  end

  // map n waits at its first sample until frame n-2 has released bank n mod 2. Its first store
  // write, from line 8, comes at least 72 clk_quarter cycles after that sample, and frame n-2's
  // last factor read at most 83 clk_half cycles after the release
  function automatic logic bank_free(input logic [2:0] map_number, input logic [2:0] released);
    logic [2:0] ahead;
    ahead = map_number - released;
    return ahead < 3'd2;
  endfunction

  logic free0;
  logic free1;
  logic free2;
  logic map_finish;
  logic next_first;
  logic next_last;
  logic bank_wait;

  assign free0 = bank_free(maps_accepted, frames_released);
  assign free1 = bank_free(maps_accepted + 3'd1, frames_released);
  assign free2 = bank_free(maps_accepted + 3'd2, frames_released);
  assign map_finish = sample_valid && map_end;
  assign next_first = sample_valid ? map_end : at_map_start;
  assign next_last = sample_valid ? !sample_sof && before_map_end : at_map_end;
  // the last sample of a map taken on this very edge puts the port at the start of the next map; the
  // pins are looked at here so that dens_ready stays high until that sample is taken
  assign bank_wait = (next_first && !(map_finish ? free1 : free0))
                  || (next_last && dens_valid && dens_ready && !(map_finish ? free2 : free1));

  // ready only while the tail stays free: the two samples then in flight close at most two words, on
  // adjacent edges only at the end of a line, and the head leaves on every fourth edge, so the queue
  // cannot overflow and a line still passes in seven clk_quarter cycles
  always_ff @(posedge clk_core) begin
    if (rst) begin
      dens_ready <= 1'b0;
    end else begin
      dens_ready <= cfg_loaded && !tail_next && !bank_wait;
    end
  end

  // handoff: clk_quarter registers take the head on the edge that pops it
  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= head_valid;
    end
  end

  always_ff @(posedge clk_quarter) begin
    word_data <= head_data;
    word_line <= head_line;
    word_index <= head_index;
    word_bank <= head_bank;
  end

endmodule
