module dss_tile_buffer
  import dss_pkg::*;
(
  input  logic clk_core,
  input  logic clk_half,
  input  logic rst,
  input  logic phase_odd,
  input  logic cfg_loaded,
  input  logic tile_valid,
  input  logic tile_sof,
  input  logic [255:0] tile_data,
  output logic tile_ready,
  input  logic factors_ready,
  input  logic lanes_hold,
  input  logic [LANES-1:0] lane_underrun,
  input  logic lane_strobe,
  output logic ready_wait,
  output logic read_active,
  output logic [6:0] read_beat,
  output logic read_pass,
  output logic read_skip,
  output logic [255:0] read_data,
  output logic [2:0] frames_released,
  output logic tile_sof_error,
  output logic underrun,
  output logic skipped
);

  logic tile_valid_sampled;
  logic tile_sof_sampled;
  logic [255:0] tile_data_sampled;
  logic ready_sampled;
  logic beat_taken;
  logic [7:0] beat_count;
  logic [7:0] odd_beat;
  logic [7:0] odd_write;
  logic [7:0] write_address;
  logic frame_end;
  logic [2:0] frames_written;
  logic [2:0] frames_finished;
  logic [2:0] frames_buffered;
  logic [9:0] beats_claimed;
  logic room;
  logic read_bank;
  logic [3:0] group_select [8];
  logic [127:0] write_data [2];
  logic [3:0] ram_enable;
  logic [3:0] ram_write;
  logic [7:0] ram_address [4];
  logic [127:0] ram_read_data [4];

  // port registers
  always_ff @(posedge clk_core) begin
    tile_valid_sampled <= tile_valid;
    tile_sof_sampled <= tile_sof;
    tile_data_sampled <= tile_data;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= tile_ready;
    end
  end

  assign beat_taken = tile_valid_sampled && ready_sampled;

  // write address: a beat with tile_sof restarts the frame at beat 0
  assign write_address = tile_sof_sampled ? 8'd0 : beat_count;
  assign frame_end = beat_taken && (write_address == 8'd255);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      beat_count <= '0;
      frames_written <= '0;
      tile_sof_error <= 1'b0;
    end else if (beat_taken) begin
      beat_count <= write_address + 8'd1;
      if (frame_end) begin
        frames_written <= frames_written + 3'd1;
      end
      if (tile_sof_sampled != (beat_count == 8'd0)) begin
        tile_sof_error <= 1'b1;
      end
    end
  end

  // flow control
  // tile_ready leaves room for the beat in the port register and for one more that may be
  // sampled on the next edge, because both are still missing from beat_count
  assign frames_buffered = frames_written - frames_finished;
  assign beats_claimed = {2'b00, beat_count} + {9'd0, beat_taken} + {9'd0, tile_ready};
  assign room = (frames_buffered == 3'd0) || (beats_claimed < 10'd256);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= cfg_loaded && (frames_buffered != 3'd2) && room;
    end
  end

  // lane l, row y, half h sits in ram (l + h) mod 2 of a bank, at address 4y + l
  // write_address[0] steers 256 data bits, so each 32-bit group keeps its own copy of it
  always_ff @(posedge clk_core) begin
    if (rst) begin
      odd_beat <= '0;
    end else if (beat_taken) begin
      odd_beat <= ~odd_write;
    end
  end

  assign odd_write = odd_beat & {8{!tile_sof_sampled}};

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      if (odd_write[group] ^ (group >= 4)) begin
        write_data[group / 4][32 * (group % 4) +: 32] = tile_data_sampled[128 + 32 * (group % 4) +: 32];
      end else begin
        write_data[group / 4][32 * (group % 4) +: 32] = tile_data_sampled[32 * (group % 4) +: 32];
      end
    end
  end

  // ram 2b + s is side s of bank b
  // a read of beat 2y + h takes lanes 0 and 1 in the core cycle after a clk_half edge and
  // lanes 2 and 3 in the next, so address bit 1 is set while phase is even
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      if (read_active && (read_bank == ram[1])) begin
        ram_enable[ram] = 1'b1;
        ram_write[ram] = 1'b0;
        ram_address[ram] = {read_beat[6:1], !phase_odd, read_beat[0] ^ ram[0]};
      end else begin
        ram_enable[ram] = beat_taken && (frames_written[0] == ram[1]);
        ram_write[ram] = 1'b1;
        ram_address[ram] = write_address;
      end
    end
  end

  dss_ram_256x128 u_ram0 (
    .clk(clk_core),
    .enable(ram_enable[0]),
    .write(ram_write[0]),
    .address(ram_address[0]),
    .write_data(write_data[0]),
    .read_data(ram_read_data[0])
  );

  dss_ram_256x128 u_ram1 (
    .clk(clk_core),
    .enable(ram_enable[1]),
    .write(ram_write[1]),
    .address(ram_address[1]),
    .write_data(write_data[1]),
    .read_data(ram_read_data[1])
  );

  dss_ram_256x128 u_ram2 (
    .clk(clk_core),
    .enable(ram_enable[2]),
    .write(ram_write[2]),
    .address(ram_address[2]),
    .write_data(write_data[0]),
    .read_data(ram_read_data[2])
  );

  dss_ram_256x128 u_ram3 (
    .clk(clk_core),
    .enable(ram_enable[3]),
    .write(ram_write[3]),
    .address(ram_address[3]),
    .write_data(write_data[1]),
    .read_data(ram_read_data[3])
  );

  // read data: even lanes in bits 127:0, odd lanes in bits 255:128
  // each 32-bit group has its own one-hot ram select register, which keeps the fan-out of a
  // select within the core cycle that follows the ram's clock-to-output
  always_ff @(posedge clk_core) begin
    for (int group = 0; group < 8; group++) begin
      group_select[group] <= 4'b0001 << {read_bank, read_beat[0] ^ (group >= 4)};
    end
  end

  always_comb begin
    read_data = '0;
    for (int group = 0; group < 8; group++) begin
      for (int ram = 0; ram < 4; ram++) begin
        if (group_select[group][ram]) begin
          read_data[32 * group +: 32] = read_data[32 * group +: 32] | ram_read_data[ram][32 * (group % 4) +: 32];
        end
      end
    end
  end

  dss_tile_buffer_sequencer u_sequencer (
    .clk_core(clk_core),
    .clk_half(clk_half),
    .rst(rst),
    .phase_odd(phase_odd),
    .frames_written(frames_written),
    .factors_ready(factors_ready),
    .lanes_hold(lanes_hold),
    .lane_underrun(lane_underrun),
    .lane_strobe(lane_strobe),
    .ready_wait(ready_wait),
    .read_active(read_active),
    .read_bank(read_bank),
    .read_beat(read_beat),
    .read_pass(read_pass),
    .read_skip(read_skip),
    .frames_finished(frames_finished),
    .frames_released(frames_released),
    .underrun(underrun),
    .skipped(skipped)
  );

endmodule
