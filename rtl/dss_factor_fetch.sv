module dss_factor_fetch
  import dss_pkg::*;
(
  input  logic clk_half,
  input  logic rst,
  input  logic [2:0] maps_complete,
  input  logic read_active,
  input  logic [6:0] read_beat,
  input  logic read_skip,
  output logic factors_ready,
  output logic fs_read_enable,
  output logic fs_read_bank,
  output logic [4:0] fs_read_address,
  input  logic [63:0] fs_read_data,
  output logic [LANES-1:0] fac_valid,
  output logic [LANES*4-1:0] fac_index,
  output logic [LANES*16-1:0] fac_data
);

  localparam int LAST_STEP = 22;

  logic band_start;
  logic [1:0] started_band;
  logic next_pass_due;
  logic [2:0] frame;
  logic pass;
  logic [1:0] band;
  logic waiting;
  logic running;
  logic [4:0] step;
  logic issue;
  logic issue_row;
  logic [2:0] issue_word;
  logic [2:0] grid_row;
  logic [2:0] read_word;
  logic capture;
  logic [2:0] capture_word;
  logic [63:0] row_words [4];
  logic [15:0] row_end;
  logic emit;
  logic emit_row;
  logic [2:0] emit_column;
  logic [15:0] column_end [LANES];
  logic [15:0] entry [LANES];
  logic launch;

  // trigger: the start of band b asks for band b + 1, and band 3 or a skip for band 0 of the
  // next pass
  assign band_start = read_active && (read_beat[4:0] == 5'd0);
  assign started_band = read_beat[6:5];
  assign next_pass_due = read_skip || (band_start && (started_band == 2'd3));

  always_ff @(posedge clk_half) begin
    if (rst) begin
      frame <= '0;
      pass <= 1'b0;
      band <= '0;
      waiting <= 1'b1;
    end else if (next_pass_due) begin
      pass <= !pass;
      frame <= frame + {2'b00, pass};
      band <= '0;
      waiting <= 1'b1;
    end else if (band_start) begin
      band <= started_band + 2'd1;
      waiting <= 1'b1;
    end else if (launch) begin
      waiting <= 1'b0;
    end
  end

  assign launch = waiting && (maps_complete != frame);

  // schedule: row 0 is read in steps 0 to 4 and written in steps 7 to 11, row 1 is read in
  // steps 11 to 15 and written in steps 18 to 22
  always_ff @(posedge clk_half) begin
    if (rst) begin
      running <= 1'b0;
      step <= '0;
    end else if (launch) begin
      running <= 1'b1;
      step <= '0;
    end else if (running) begin
      running <= step != 5'(LAST_STEP);
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      factors_ready <= 1'b0;
    end else if (band_start || read_skip) begin
      factors_ready <= 1'b0;
    end else if (running && (step == 5'(LAST_STEP)) && (band == 2'd0)) begin
      factors_ready <= 1'b1;
    end
  end

  // factor store reads, address 5gy + word
  assign issue = running && ((step <= 5'd4) || ((step >= 5'd11) && (step <= 5'd15)));
  assign issue_row = step >= 5'd11;
  assign issue_word = issue_row ? 3'(step - 5'd11) : step[2:0];
  assign grid_row = {1'b0, band} + {2'b00, issue_row};

  always_ff @(posedge clk_half) begin
    if (rst) begin
      fs_read_enable <= 1'b0;
      capture <= 1'b0;
    end else begin
      fs_read_enable <= issue;
      capture <= fs_read_enable;
    end
  end

  always_ff @(posedge clk_half) begin
    fs_read_bank <= frame[0];
    fs_read_address <= {grid_row, 2'b00} + {2'b00, grid_row} + {2'b00, issue_word};
    read_word <= issue_word;
    capture_word <= read_word;
  end

  // row buffer: words 0 to 3 whole, and factor 16 from word 4
  always_ff @(posedge clk_half) begin
    if (capture) begin
      if (capture_word == 3'd4) begin
        row_end <= fs_read_data[15:0];
      end else begin
        row_words[capture_word[1:0]] <= fs_read_data;
      end
    end
  end

  // lane writes: entry 5r + c of lane l is factor 4l + c of row r
  assign emit = running && (((step >= 5'd7) && (step <= 5'd11)) || (step >= 5'd18));
  assign emit_row = step >= 5'd18;
  assign emit_column = emit_row ? 3'(step - 5'd18) : 3'(step - 5'd7);

  for (genvar lane = 0; lane < LANES - 1; lane++) begin : g_column_end
    assign column_end[lane] = row_words[lane + 1][15:0];
  end

  assign column_end[LANES - 1] = row_end;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (emit_column == 3'd4) begin
        entry[lane] = column_end[lane];
      end else begin
        entry[lane] = row_words[lane][16 * emit_column[1:0] +: 16];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      fac_valid <= '0;
    end else begin
      fac_valid <= {LANES{emit}};
    end
  end

  always_ff @(posedge clk_half) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fac_index[4 * lane +: 4] <= {1'b0, emit_column} + (emit_row ? 4'd5 : 4'd0);
      fac_data[16 * lane +: 16] <= entry[lane];
    end
  end

endmodule
