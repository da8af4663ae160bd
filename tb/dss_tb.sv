`timescale 1ns / 1ps

module dss_tb;
  import dss_model::*;

  // the interface's sizes are given for 32 columns
  localparam int COLUMNS = 32;
  localparam int TILE_BEATS = 256;
  localparam int MAP_SIZE = MAP_LINES * MAP_SAMPLES;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_KERNEL0 = 8'h10;
  localparam logic [7:0] ADDRESS_NUM_LO = 8'h18;
  localparam logic [7:0] ADDRESS_NUM_HI = 8'h19;
  localparam logic [7:0] ADDRESS_BASE_LO = 8'h1a;
  localparam logic [7:0] ADDRESS_BASE_HI = 8'h1b;
  localparam logic [7:0] ADDRESS_GAIN = 8'h1c;
  localparam logic [7:0] ADDRESS_LANE = 8'h20;
  localparam logic [7:0] BLOCK_ID = 8'hd5;

  localparam int STATUS_UNDERRUN = 0;
  localparam int STATUS_STROBE_LOST = 1;
  localparam int STATUS_TILE_SOF_ERROR = 2;
  localparam int STATUS_DENS_SYNC_ERROR = 3;
  localparam int STATUS_SKIPPED = 4;
  localparam int STATUS_LOADED = 5;
  localparam int STATUS_RELOAD = 6;

  typedef enum int {
    STROBE_NONE,
    STROBE_ASAP,
    STROBE_IDLE,
    STROBE_PERIODIC,
    STROBE_RANDOM
  } strobe_mode_t;

  typedef struct packed {
    logic [7:0] hop;
    logic [7:0] command;
    logic [7:0] address;
    logic [7:0] data;
  } ring_frame_t;

  typedef struct {
    int     number;
    longint strobe_edge;
    longint start_edge;
  } scheduled_shot_t;

  typedef struct {
    config_t cfg;
    longint  possible_edge;
    longint  certain_edge;
  } config_epoch_t;

  class shot_expectation extends dss_reference;
    bit alive;
  endclass

  class frame_record;
    int           index;
    coverage_t    coverage;
    density_map_t density;
    longint       tile_last_edge = -1;
    longint       map_first_edge = -1;
    longint       map_last_edge = -1;
    bit           candidates_ready;
    shot_expectation candidates [$];

    function void fill_coverage();
      int style [LANES];
      int level [LANES];
      int lane;
      int x;
      int y;
      int i;
      int left;
      int top;
      int width;
      int height;
      logic [3:0] value;

      for (int l = 0; l < LANES; l++) begin
        style[l] = $urandom_range(5, 0);
        level[l] = $urandom_range(15, 1);
      end
      for (int beam = 0; beam < FRAME_HEIGHT * FRAME_WIDTH; beam++) begin
        y = beam / FRAME_WIDTH;
        x = beam % FRAME_WIDTH;
        lane = x / LANE_WIDTH;
        i = x % LANE_WIDTH;
        case (style[lane])
          0: value = 4'($urandom);
          1: value = 4'(level[lane]);
          2: value = 4'((i * 16) / LANE_WIDTH);
          3: value = 4'((y * 16) / FRAME_HEIGHT);
          4: value = ((i / 4 + y / 4) % 2 == 0) ? 4'(level[lane]) : 4'd0;
          default: value = 4'd0;
        endcase
        coverage[y][x] = value;
      end

      // rectangles, and full coverage somewhere in every lane so that none of its passes is blank by nature
      for (int r = 0; r < 4 * LANES; r++) begin
        lane = r % LANES;
        left = $urandom_range(LANE_WIDTH - 1, 0);
        top = $urandom_range(FRAME_HEIGHT - 1, 0);
        width = $urandom_range(24, 1);
        height = $urandom_range(24, 1);
        value = 4'($urandom_range(15, 0));
        for (int beam = 0; beam < width * height; beam++) begin
          y = top + beam / width;
          i = left + beam % width;
          if (y < FRAME_HEIGHT && i < LANE_WIDTH)
            coverage[y][LANE_WIDTH * lane + i] = value;
        end
      end
      for (int beam = 0; beam < 16 * LANES; beam++) begin
        lane = beam / 16;
        coverage[4 * lane + 13 * ((beam % 16) / 4) + 1][LANE_WIDTH * lane + 16 * lane + beam % 4] = 4'd15;
      end
    endfunction

    function logic [15:0] clamp_density(int value);
      if (value < 0)
        return 16'd0;
      if (value > 65535)
        return 16'hffff;
      return 16'(value);
    endfunction

    function void fill_density(string style);
      int base;
      int slope_x;
      int slope_y;
      int noise;
      int value;
      int inside_level;
      int outside_level;
      int i;
      int j;
      base = $urandom_range(40000, 0);
      slope_x = $urandom_range(3000, 0) - 1500;
      slope_y = $urandom_range(3000, 0) - 1500;
      noise = $urandom_range(8000, 500);
      inside_level = $urandom_range(65535, 0);
      outside_level = $urandom_range(65535, 0);
      for (int sample = 0; sample < MAP_LINES * MAP_SAMPLES; sample++) begin
        i = sample / MAP_SAMPLES;
        j = sample % MAP_SAMPLES;
        if (style == "edges") begin
          // samples beyond the frame and the far-edge grid points differ strongly from the inside
          if (i < 4 || i > 8 || j < 4 || j > 20)
            value = outside_level + $urandom_range(6000, 0) - 3000;
          else if (i == 8 || j == 20)
            value = ((i + j) % 2 == 0) ? 65535 : 0;
          else
            value = inside_level + $urandom_range(6000, 0) - 3000;
        end else if (style == "fine") begin
          value = $urandom_range(4, 1);
        end else begin
          value = base + slope_x * j + slope_y * i + $urandom_range(noise, 0) - noise / 2;
          if ($urandom % 16 == 0)
            value = $urandom_range(65535, 0);
        end
        density[i][j] = clamp_density(value);
      end

      // a patch of zero density, where a zero base gives a zero denominator
      if (style != "edges" && $urandom % 4 == 0)
        for (int sample = 0; sample < MAP_LINES * 12; sample++)
          density[sample / 12][sample % 12] = 16'd0;
    endfunction

    function void add_candidate(config_t factor_config, config_t lane_config);
      shot_expectation expectation;
      expectation = new();
      for (int beam = 0; beam < FRAME_HEIGHT * FRAME_WIDTH; beam++)
        expectation.coverage[beam / FRAME_WIDTH][beam % FRAME_WIDTH] = coverage[beam / FRAME_WIDTH][beam % FRAME_WIDTH];
      for (int sample = 0; sample < MAP_LINES * MAP_SAMPLES; sample++)
        expectation.density[sample / MAP_SAMPLES][sample % MAP_SAMPLES] = density[sample / MAP_SAMPLES][sample % MAP_SAMPLES];
      expectation.factor_config = factor_config;
      expectation.lane_config = lane_config;
      expectation.alive = 1'b1;
      expectation.compute();
      candidates.push_back(expectation);
    endfunction
  endclass

  // ports
  logic         clk_core;
  logic         rst_core_n;
  logic         tile_valid;
  logic         tile_sof;
  logic [255:0] tile_data;
  logic         tile_ready;
  logic         dens_valid;
  logic         dens_sof;
  logic         dens_sol;
  logic [15:0]  dens_data;
  logic         dens_ready;
  logic         shot_strobe;
  logic         shot_ready;
  logic [3:0]   slot_valid;
  logic [3:0]   slot_start;
  logic [255:0] slot_data;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  dss dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .tile_valid     (tile_valid),
    .tile_sof       (tile_sof),
    .tile_data      (tile_data),
    .tile_ready     (tile_ready),
    .dens_valid     (dens_valid),
    .dens_sof       (dens_sof),
    .dens_sol       (dens_sol),
    .dens_data      (dens_data),
    .dens_ready     (dens_ready),
    .shot_strobe    (shot_strobe),
    .shot_ready     (shot_ready),
    .slot_valid     (slot_valid),
    .slot_start     (slot_start),
    .slot_data      (slot_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string   test_name = "workload";
  int      seed = 1;
  real     core_period_ns = 0.7407;
  real     ring_period_ns = 5.0;
  int      error_count = 0;
  longint  watchdog_ns = 60000;

  // clocks
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = core_period_ns / 2.0;
    clk_core = 1'b0;
    forever begin
      #(high_ns) clk_core = 1'b1;
      #(core_period_ns - high_ns) clk_core = 1'b0;
    end
  end

  // the ring clock starts at an odd offset so that its edges wander against the core's
  initial begin
    clk_ring = 1'b0;
    #(1.913);
    forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
  end

  longint core_edge = 0;
  longint ring_edge = 0;

  always @(posedge clk_core) core_edge <= core_edge + 1;
  always @(posedge clk_ring) ring_edge <= ring_edge + 1;

  // errors
  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0t core edge %0d: %s", $realtime, core_edge, message);
    else if (error_count == 41)
      $display("ERROR further errors suppressed");
  endtask

  // configuration state seen from the ring
  config_t live_model;
  config_t held_model;
  bit      committed_model;
  config_epoch_t epochs [$];

  function automatic logic [7:0] live_register(logic [7:0] address, output bit known);
    known = 1'b1;
    case (address)
      ADDRESS_ID:          return BLOCK_ID;
      ADDRESS_KERNEL0 + 0: return live_model.k0;
      ADDRESS_KERNEL0 + 1: return live_model.k1;
      ADDRESS_KERNEL0 + 2: return live_model.k2;
      ADDRESS_KERNEL0 + 3: return live_model.k3;
      ADDRESS_KERNEL0 + 4: return live_model.k4;
      ADDRESS_NUM_LO:      return live_model.numerator[7:0];
      ADDRESS_NUM_HI:      return live_model.numerator[15:8];
      ADDRESS_BASE_LO:     return live_model.base[7:0];
      ADDRESS_BASE_HI:     return live_model.base[15:8];
      ADDRESS_GAIN:        return live_model.gain;
      ADDRESS_LANE:        return {6'd0, live_model.blank, live_model.mirror};
      ADDRESS_CONTROL,
      ADDRESS_STATUS: begin
        known = 1'b0;
        return 8'h00;
      end
      default:             return 8'h00;
    endcase
  endfunction

  function automatic void write_live_register(logic [7:0] address, logic [7:0] value);
    case (address)
      ADDRESS_KERNEL0 + 0: live_model.k0 = value;
      ADDRESS_KERNEL0 + 1: live_model.k1 = value;
      ADDRESS_KERNEL0 + 2: live_model.k2 = value;
      ADDRESS_KERNEL0 + 3: live_model.k3 = value;
      ADDRESS_KERNEL0 + 4: live_model.k4 = value;
      ADDRESS_NUM_LO:  live_model.numerator[7:0] = value;
      ADDRESS_NUM_HI:  live_model.numerator[15:8] = value;
      ADDRESS_BASE_LO: live_model.base[7:0] = value;
      ADDRESS_BASE_HI: live_model.base[15:8] = value;
      ADDRESS_GAIN:    live_model.gain = value;
      ADDRESS_LANE: begin
        live_model.mirror = value[0];
        live_model.blank = value[1];
      end
      default: ;
    endcase
  endfunction

  // ring driver and monitor
  ring_frame_t ring_send_queue [$];
  int          ring_send_length [$];
  int          ring_send_idle_count [$];
  logic [31:0] ring_send_idle_bytes [$];
  ring_frame_t ring_sent [$];
  longint      ring_sent_edge [$];
  ring_frame_t ring_responses [int];
  int          ring_queued_total = 0;
  int          ring_checked_total = 0;
  int          ring_byte_index = 0;
  int          ring_gap = 0;
  ring_frame_t ring_current;
  int          ring_current_length = 4;
  int          ring_current_idle_count = 0;
  logic [31:0] ring_current_idle_bytes;
  logic [31:0] ring_idle_bytes;
  bit          ring_idle_fixed = 1'b0;
  int          ring_cut_length [$];
  longint      ring_cut_edge [$];
  logic [7:0]  ring_received [4];
  int          ring_received_count = 0;
  longint      ring_received_edge = 0;
  bit          ring_monitor_on = 1'b0;
  longint      ring_reset_assert_edge = 0;
  longint      ring_reset_release_edge = -1000;
  bit          ring_reset_low = 1'b1;

  bit          ring_reset_request = 1'b0;
  bit          ring_release_request = 1'b0;
  bit          ring_send_hold = 1'b0;
  longint      ring_send_edge = -1;
  int          ring_release_send_offset = -1;
  int          ring_gap_fixed = -1;

  // 0 executed, 1 not executed, 2 either; the frame's bytes are sampled on edges start + 1 to start + 4,
  // and the node leaves reset on the fourth edge after the pin rises, which is release edge + 3
  function automatic int ring_execution_expected(longint start);
    longint command_edge;
    command_edge = start + 2;
    if (ring_reset_low)
      return (ring_reset_assert_edge + 1 <= start + 1) ? 1 : 2;
    if (command_edge > ring_reset_release_edge + 3)
      return 0;
    if (ring_reset_assert_edge + 1 <= start + 1)
      return 1;
    return 2;
  endfunction

  task automatic check_ring_frame(input ring_frame_t sent, input longint sent_edge,
                                  input ring_frame_t seen, input longint seen_edge);
    int execution;
    bit known;
    logic [7:0] value;
    string text;

    text = $sformatf("ring frame %02x %02x %02x %02x came out as %02x %02x %02x %02x",
                     sent.hop, sent.command, sent.address, sent.data,
                     seen.hop, seen.command, seen.address, seen.data);
    if (seen_edge != sent_edge + 1)
      fail($sformatf("%s %0d ring cycles after it went in, not one", text, seen_edge - sent_edge));
    if (seen.hop !== sent.hop - 8'd1)
      fail($sformatf("%s: hop count not decremented", text));
    if (seen.address !== sent.address)
      fail($sformatf("%s: address changed", text));
    if (seen.command[5:0] !== sent.command[5:0])
      fail($sformatf("%s: command bits 5 to 0 changed", text));

    if (sent.hop != 8'd0) begin
      if (seen.command[7:6] !== sent.command[7:6] || seen.data !== sent.data)
        fail($sformatf("%s: a frame for another block was changed", text));
      return;
    end

    execution = ring_execution_expected(sent_edge);
    if (seen.command[7:6] == 2'b10) begin
      if (execution == 1)
        fail($sformatf("%s: executed while the ring domain is in reset", text));
      if (sent.command[0]) begin
        if (seen.data !== sent.data)
          fail($sformatf("%s: write data changed", text));
        write_live_register(sent.address, sent.data);
      end else begin
        value = live_register(sent.address, known);
        if (known && seen.data !== value)
          fail($sformatf("%s: read %02x, expected %02x", text, seen.data, value));
        if (sent.address == ADDRESS_CONTROL && seen.data[7:2] !== 6'd0)
          fail($sformatf("%s: CONTROL bits 7 to 2 set", text));
        if (sent.address == ADDRESS_STATUS && seen.data[7] !== 1'b0)
          fail($sformatf("%s: STATUS bit 7 set", text));
      end
    end else if (seen.command[7:6] == 2'b01) begin
      if (execution == 0)
        fail($sformatf("%s: marked not executed outside a ring reset", text));
      if (seen.data !== sent.data)
        fail($sformatf("%s: a frame that was not executed changed its data", text));
    end else begin
      fail($sformatf("%s: bits 7 and 6 of the command must be exactly one of done and not executed", text));
    end
  endtask

  always @(negedge clk_ring) begin
    if (ring_reset_request) begin
      ring_reset_request = 1'b0;
      rst_ring_n = 1'b0;
      ring_reset_low = 1'b1;
      ring_reset_assert_edge = ring_edge;
      live_model = reset_config();
      held_model = reset_config();
      committed_model = 1'b0;
    end
    if (ring_release_request) begin
      ring_release_request = 1'b0;
      rst_ring_n = 1'b1;
      ring_reset_low = 1'b0;
      ring_reset_release_edge = ring_edge + 1;
      if (ring_release_send_offset >= 0)
        ring_send_edge = ring_edge + ring_release_send_offset;
      else
        ring_send_hold = 1'b0;
      ring_release_send_offset = -1;
    end

    // output side
    if (ring_monitor_on) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_received_count == 0)
          ring_received_edge = ring_edge;
        ring_received[ring_received_count] = ring_out_data;
        ring_received_count++;
        if (ring_received_count == 4) begin
          ring_frame_t seen;
          seen = {ring_received[0], ring_received[1], ring_received[2], ring_received[3]};
          if (ring_sent.size() == 0) begin
            fail($sformatf("ring frame %08x came out with none sent", seen));
          end else begin
            check_ring_frame(ring_sent[0], ring_sent_edge[0], seen, ring_received_edge);
            ring_responses[ring_checked_total] = seen;
            ring_checked_total++;
            void'(ring_sent.pop_front());
            void'(ring_sent_edge.pop_front());
          end
          ring_received_count = 0;
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is unknown");
      end else if (ring_received_count != 0) begin
        // a frame cut on the way in may be passed on cut, never longer than it went in
        if (ring_cut_length.size() > 0 && ring_received_count <= ring_cut_length[0]
            && ring_received_edge == ring_cut_edge[0] + 1) begin
          void'(ring_cut_length.pop_front());
          void'(ring_cut_edge.pop_front());
        end else begin
          fail($sformatf("ring frame cut after %0d bytes", ring_received_count));
        end
        ring_received_count = 0;
      end
      while (ring_cut_edge.size() > 0 && ring_received_count == 0 && ring_edge > ring_cut_edge[0] + 6) begin
        void'(ring_cut_length.pop_front());
        void'(ring_cut_edge.pop_front());
      end
      if (ring_sent.size() > 0 && ring_received_count == 0 && ring_edge > ring_sent_edge[0] + 6) begin
        fail($sformatf("ring frame %08x never came out", ring_sent[0]));
        ring_responses[ring_checked_total] = 32'h0;
        ring_checked_total++;
        void'(ring_sent.pop_front());
        void'(ring_sent_edge.pop_front());
      end
    end

    // input side, frames of four bytes with at least one idle cycle between them; idle data is noise
    if (ring_send_edge >= 0 && ring_edge == ring_send_edge) begin
      ring_send_hold = 1'b0;
      ring_send_edge = -1;
    end
    if (ring_byte_index == 0 && ring_gap > 0) begin
      ring_gap--;
      ring_in_valid = 1'b0;
      if (ring_idle_fixed) begin
        ring_in_data = ring_idle_bytes[31:24];
        ring_idle_bytes = ring_idle_bytes << 8;
      end else begin
        ring_in_data = 8'($urandom);
      end
    end else if (ring_byte_index == 0 && ring_send_queue.size() > 0 && !ring_send_hold) begin
      ring_current = ring_send_queue.pop_front();
      ring_current_length = ring_send_length.pop_front();
      ring_current_idle_count = ring_send_idle_count.pop_front();
      ring_current_idle_bytes = ring_send_idle_bytes.pop_front();
      if (ring_current_length == 4) begin
        ring_sent.push_back(ring_current);
        ring_sent_edge.push_back(ring_edge);
      end else begin
        ring_cut_length.push_back(ring_current_length);
        ring_cut_edge.push_back(ring_edge);
      end
      ring_in_valid = 1'b1;
      ring_in_data = ring_current.hop;
      ring_byte_index = 1;
      if (ring_current_length == 1)
        ring_frame_end();
    end else if (ring_byte_index != 0) begin
      ring_in_valid = 1'b1;
      case (ring_byte_index)
        1: ring_in_data = ring_current.command;
        2: ring_in_data = ring_current.address;
        default: ring_in_data = ring_current.data;
      endcase
      ring_byte_index++;
      if (ring_byte_index == ring_current_length)
        ring_frame_end();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'($urandom);
    end
  end

  // the idle cycles after a frame; a cut frame is followed by the idle bytes it was posted with
  function automatic void ring_frame_end();
    ring_byte_index = 0;
    ring_idle_fixed = (ring_current_length < 4);
    ring_idle_bytes = ring_current_idle_bytes;
    if (ring_idle_fixed)
      ring_gap = ring_current_idle_count;
    else
      ring_gap = (ring_gap_fixed > 0) ? ring_gap_fixed : 1 + (($urandom % 4 == 0) ? $urandom_range(2, 0) : 0);
  endfunction

  function automatic logic [7:0] ring_command(bit write);
    return {2'b00, 5'($urandom), write};
  endfunction

  function automatic int ring_post(ring_frame_t frame);
    ring_send_queue.push_back(frame);
    ring_send_length.push_back(4);
    ring_send_idle_count.push_back(0);
    ring_send_idle_bytes.push_back(32'd0);
    ring_queued_total++;
    return ring_queued_total - 1;
  endfunction

  // the first length bytes of a frame, then idle_count idle cycles that carry idle_bytes from the top
  // byte down; no response is awaited
  function automatic void ring_post_cut(ring_frame_t frame, int length, int idle_count, logic [31:0] idle_bytes);
    ring_send_queue.push_back(frame);
    ring_send_length.push_back(length);
    ring_send_idle_count.push_back(idle_count);
    ring_send_idle_bytes.push_back(idle_bytes);
  endfunction

  task automatic ring_wait(input int id, output ring_frame_t response);
    wait (ring_checked_total > id);
    response = ring_responses[id];
  endtask

  task automatic ring_access(input logic [7:0] hop, input bit write, input logic [7:0] address,
                             input logic [7:0] data, output ring_frame_t response);
    int id;
    id = ring_post({hop, ring_command(write), address, data});
    ring_wait(id, response);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [7:0] data);
    ring_frame_t response;
    ring_access(8'd0, 1'b1, address, data, response);
    if (response.command[7] !== 1'b1)
      fail($sformatf("write of %02x to register %02x not done", data, address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [7:0] data);
    ring_frame_t response;
    ring_access(8'd0, 1'b0, address, 8'h00, response);
    if (response.command[7] !== 1'b1)
      fail($sformatf("read of register %02x not done", address));
    data = response.data;
  endtask

  // core side state
  bit      core_reset_low = 1'b1;
  longint  core_reset_assert_edge = 0;
  longint  core_reset_release_edge = -1;
  bit      core_reset_request = 1'b0;
  bit      core_release_request = 1'b0;
  bit      ports_held_closed = 1'b0;

  frame_record frames [$];
  int      frames_limit = 0;
  string   density_style = "varied";

  // tile source
  bit      tile_enable = 1'b0;
  int      tile_gap_percent = 0;
  int      tile_frame = 0;
  int      tile_beat = 0;
  int      tile_restart_frame = -1;
  int      tile_restart_beat = 0;
  int      tile_no_sof_frame = -1;
  longint  tile_stall_frame = -1;
  longint  tile_stall_cycles = 0;
  longint  tile_stall_end = -1;

  // density source
  bit      dens_enable = 1'b0;
  int      dens_gap_percent = 0;
  int      dens_map = 0;
  int      dens_sample = 0;
  int      dens_restart_map = -1;
  int      dens_restart_sample = 0;
  int      dens_bad_line_map = -1;
  int      dens_no_sof_map = -1;
  int      dens_stall_map = -1;
  int      dens_stall_sample = 0;
  longint  dens_stall_cycles = 0;
  longint  dens_stall_end = -1;

  // strobe source
  strobe_mode_t strobe_mode = STROBE_NONE;
  int      strobe_force = 0;
  bit      strobe_when_not_ready = 1'b0;
  int      strobe_period = 256;
  longint  strobe_periodic_start = -1;
  int      strobe_timer = 0;
  int      strobe_late_count = 0;
  bit      strobe_lost_expected = 1'b0;
  bit      strobe_lost_unknown = 1'b0;
  longint  strobe_taken_edge = -1;
  longint  strobe_edges [$];

  // shot scoreboard
  int      shots_checked_total = 0;
  scheduled_shot_t schedule [$];
  int      shots_taken = 0;
  int      shots_done = 0;
  int      shots_correct = 0;
  int      shots_blank = 0;
  int      blank_numbers [$];
  int      result_of_shot [int];
  longint  strobe_edge_of_shot [int];
  longint  last_scheduled_end = -1000;
  bit      blank_allowed = 1'b0;
  bit      lane_in_shot [LANES];
  int      lane_word [LANES];
  logic [63:0] received [LANES][SHOT_WORDS];
  int      streaming_number = -1;
  longint  streaming_start = 0;
  longint  idle_cycles = 0;
  config_t configs_seen [$];

  function automatic frame_record get_frame(int index);
    frame_record frame;
    while (frames.size() <= index) begin
      frame = new();
      frame.index = frames.size();
      frame.fill_coverage();
      frame.fill_density(density_style);
      frames.push_back(frame);
    end
    return frames[index];
  endfunction

  // configurations possibly loaded in the core during core edges a to b
  function automatic void allowed_configs(longint a, longint b, ref config_t result [$]);
    bit present;
    result.delete();
    for (int k = 0; k < epochs.size(); k++) begin
      longint active_to;
      active_to = (k + 1 < epochs.size()) ? epochs[k + 1].certain_edge : 64'h7fffffffffffffff;
      if (epochs[k].possible_edge <= b && active_to >= a) begin
        present = 1'b0;
        foreach (result[r])
          if (result[r] == epochs[k].cfg)
            present = 1'b1;
        if (!present)
          result.push_back(epochs[k].cfg);
      end
    end
  endfunction

  function automatic void prepare_candidates(frame_record frame, longint pass_a_start);
    config_t factor_configs [$];
    config_t lane_configs [$];
    longint lane_from;
    allowed_configs(frame.map_first_edge, frame.map_first_edge + 64, factor_configs);
    lane_from = (frame.tile_last_edge > frame.map_last_edge) ? frame.tile_last_edge : frame.map_last_edge;
    allowed_configs(lane_from, pass_a_start, lane_configs);
    if ($test$plusargs("verbose")) begin
      $display("frame %0d: map %0d to %0d, tile done %0d, pass A at %0d; %0d factor and %0d lane configurations",
               frame.index, frame.map_first_edge, frame.map_last_edge, frame.tile_last_edge, pass_a_start,
               factor_configs.size(), lane_configs.size());
      foreach (epochs[k])
        $display("  epoch %0d from %0d, certain %0d: %h", k, epochs[k].possible_edge, epochs[k].certain_edge, epochs[k].cfg);
    end
    foreach (factor_configs[f])
      foreach (lane_configs[l])
        frame.add_candidate(factor_configs[f], lane_configs[l]);
    frame.candidates_ready = 1'b1;
  endfunction

  task automatic report_mismatch(int number, int lane, shot_expectation expectation);
    int shown;
    shown = 0;
    for (int w = 0; w < SHOT_WORDS && shown < 3; w++) begin
      if (received[lane][w] !== expectation.shots[number % 2][lane][w]) begin
        fail($sformatf("shot %0d lane %0d word %0d: got %016x, expected %016x", number, lane, w,
                       received[lane][w], expectation.shots[number % 2][lane][w]));
        shown++;
      end
    end
  endtask

  function automatic void note_config(config_t c);
    foreach (configs_seen[k])
      if (configs_seen[k] == c)
        return;
    configs_seen.push_back(c);
  endfunction

  task automatic evaluate_shot(int number, longint start_edge);
    frame_record frame;
    int pass;
    bit lane_blank [LANES];
    bit any_blank;
    bit all_blank;
    bit frame_known;
    int match_count;
    shot_expectation first_alive;

    pass = number % 2;
    shots_checked_total++;
    all_blank = 1'b1;
    any_blank = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_blank[lane] = 1'b1;
      for (int w = 0; w < SHOT_WORDS; w++)
        if (received[lane][w] !== 64'd0)
          lane_blank[lane] = 1'b0;
      all_blank &= lane_blank[lane];
      any_blank |= lane_blank[lane];
    end

    frame_known = (number / 2 < frames.size());
    if (frame_known) begin
      frame = frames[number / 2];
      frame_known = frame.tile_last_edge >= 0 && frame.map_last_edge >= 0
                    && frame.tile_last_edge < start_edge && frame.map_last_edge < start_edge;
    end

    if (!frame_known) begin
      if (all_blank && blank_allowed) begin
        shots_blank++;
        blank_numbers.push_back(number);
        result_of_shot[number] = 1;
      end else begin
        fail($sformatf("shot %0d started at edge %0d before its frame and map were both received", number, start_edge));
        result_of_shot[number] = 2;
      end
      return;
    end

    if (!frame.candidates_ready)
      prepare_candidates(frame, start_edge);
    if (frame.candidates.size() == 0) begin
      fail($sformatf("shot %0d: no configuration was loaded for frame %0d", number, frame.index));
      result_of_shot[number] = 2;
      return;
    end

    match_count = 0;
    first_alive = null;
    foreach (frame.candidates[c]) begin
      shot_expectation expectation;
      bit equal;
      expectation = frame.candidates[c];
      if (!expectation.alive)
        continue;
      if (first_alive == null)
        first_alive = expectation;
      equal = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (blank_allowed && lane_blank[lane])
          continue;
        for (int w = 0; w < SHOT_WORDS; w++)
          if (received[lane][w] !== expectation.shots[pass][lane][w])
            equal = 1'b0;
      end
      if (!equal)
        expectation.alive = 1'b0;
      else
        match_count++;
    end

    if (match_count == 0) begin
      if (first_alive == null) begin
        fail($sformatf("shot %0d: frame %0d has no configuration left that both passes agree on",
                       number, frame.index));
      end else begin
        fail($sformatf("shot %0d (frame %0d pass %s) does not match the model", number, frame.index,
                       pass ? "B" : "A"));
        for (int lane = 0; lane < LANES; lane++)
          report_mismatch(number, lane, first_alive);
      end
      result_of_shot[number] = 2;
      return;
    end

    if (any_blank) begin
      bit really_blank;
      really_blank = 1'b0;
      foreach (frame.candidates[c])
        if (frame.candidates[c].alive)
          for (int lane = 0; lane < LANES; lane++)
            if (lane_blank[lane])
              for (int w = 0; w < SHOT_WORDS; w++)
                if (frame.candidates[c].shots[pass][lane][w] !== 64'd0)
                  really_blank = 1'b1;
      if (really_blank) begin
        shots_blank++;
        blank_numbers.push_back(number);
        result_of_shot[number] = 1;
        return;
      end
    end

    shots_correct++;
    result_of_shot[number] = 0;
    foreach (frame.candidates[c])
      if (frame.candidates[c].alive && pass == 1) begin
        note_config(frame.candidates[c].lane_config);
        note_config(frame.candidates[c].factor_config);
      end
  endtask

  // slot port monitor, run at every falling core edge on what the rising edge loaded
  task automatic monitor_slots();
    bit any_valid;
    bit start_here;
    scheduled_shot_t head;

    any_valid = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (slot_valid[lane] !== 1'b0)
        any_valid = 1'b1;
    idle_cycles = any_valid ? 0 : idle_cycles + 1;

    // a word can still be loaded while the fall of the reset pin passes the synchronizer, so the first
    // edges of a core reset are not judged
    if (core_edge > 16 && !(core_reset_low && core_edge <= core_reset_assert_edge + 8))
      for (int lane = 0; lane < LANES; lane++)
        if (slot_valid[lane] === 1'b0 && slot_data[64 * lane +: 64] !== 64'd0)
          fail($sformatf("lane %0d: slot_data %016x with slot_valid low", lane, slot_data[64 * lane +: 64]));

    if (core_reset_low) begin
      if (core_edge > core_reset_assert_edge + 8 && slot_valid !== 4'd0)
        fail($sformatf("slot_valid %b during a core reset", slot_valid));
      return;
    end

    start_here = 1'b0;
    if (schedule.size() > 0) begin
      head = schedule[0];
      if (head.start_edge == core_edge) begin
        start_here = 1'b1;
      end else if (head.start_edge < core_edge) begin
        fail($sformatf("shot %0d did not start on edge %0d", head.number, head.start_edge));
        void'(schedule.pop_front());
        for (int lane = 0; lane < LANES; lane++)
          lane_in_shot[lane] = 1'b0;
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_in_shot[lane]) begin
        if (slot_valid[lane] !== 1'b1) begin
          fail($sformatf("lane %0d: slot_valid fell at word %0d of shot %0d", lane, lane_word[lane], streaming_number));
          lane_in_shot[lane] = 1'b0;
        end else if (slot_start[lane] !== 1'b0) begin
          fail($sformatf("lane %0d: slot_start at word %0d of shot %0d", lane, lane_word[lane], streaming_number));
          lane_in_shot[lane] = 1'b0;
        end else begin
          received[lane][lane_word[lane]] = slot_data[64 * lane +: 64];
          lane_word[lane]++;
        end
      end else if (start_here) begin
        if (slot_valid[lane] !== 1'b1 || slot_start[lane] !== 1'b1) begin
          fail($sformatf("lane %0d: shot %0d strobed on edge %0d did not start on edge %0d (valid %b start %b)",
                         lane, head.number, head.strobe_edge, head.start_edge, slot_valid[lane], slot_start[lane]));
        end else begin
          lane_in_shot[lane] = 1'b1;
          lane_word[lane] = 1;
          received[lane][0] = slot_data[64 * lane +: 64];
        end
      end else if (slot_valid[lane] !== 1'b0 || slot_start[lane] !== 1'b0) begin
        fail($sformatf("lane %0d: slot_valid %b slot_start %b with no shot due", lane, slot_valid[lane], slot_start[lane]));
      end
    end

    if (start_here) begin
      void'(schedule.pop_front());
      streaming_number = head.number;
      streaming_start = head.start_edge;
    end

    if (streaming_number >= 0 && core_edge == streaming_start + SHOT_WORDS - 1) begin
      bit complete;
      complete = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_in_shot[lane] || lane_word[lane] != SHOT_WORDS)
          complete = 1'b0;
        lane_in_shot[lane] = 1'b0;
      end
      if (complete)
        evaluate_shot(streaming_number, streaming_start);
      else
        result_of_shot[streaming_number] = 2;
      shots_done++;
      streaming_number = -1;
    end
  endtask

  // readiness and unknown values
  task automatic check_outputs();
    if (core_edge > 16) begin
      if ($isunknown({tile_ready, dens_ready, shot_ready, slot_valid, slot_start}))
        fail($sformatf("unknown control output: tile_ready %b dens_ready %b shot_ready %b slot_valid %b slot_start %b",
                       tile_ready, dens_ready, shot_ready, slot_valid, slot_start));
    end
    if ((core_reset_low && core_edge > core_reset_assert_edge + 8)
        || (!core_reset_low && core_edge <= core_reset_release_edge + 8)
        || ports_held_closed) begin
      if (tile_ready !== 1'b0 || dens_ready !== 1'b0 || shot_ready !== 1'b0)
        fail($sformatf("ports open while the core is in reset or waits for a configuration: tile_ready %b dens_ready %b shot_ready %b",
                       tile_ready, dens_ready, shot_ready));
    end
    if (strobe_taken_edge == core_edge && shot_ready !== 1'b0)
      fail("shot_ready still high after the edge that took a strobe");

    // a streaming shot and a queued one leave no room; the last few words let the queue move up
    if (shot_ready === 1'b1 && !core_reset_low
        && (schedule.size() > 1 || (schedule.size() == 1 && streaming_number >= 0
                                    && core_edge < streaming_start + SHOT_WORDS - 4)))
      fail("shot_ready high with a shot streaming and another queued");
  endtask

  // tile port
  task automatic drive_tile();
    frame_record frame;
    bit send;
    int row;
    int lane;

    send = tile_enable && tile_frame < frames_limit;
    if (send && tile_stall_frame == tile_frame && tile_beat == 0 && tile_stall_end < 0 && tile_ready === 1'b1)
      tile_stall_end = core_edge + tile_stall_cycles;
    if (send && tile_stall_end >= 0 && core_edge < tile_stall_end)
      send = 1'b0;
    if (send && tile_gap_percent > 0 && $urandom_range(99, 0) < tile_gap_percent)
      send = 1'b0;
    if (!send) begin
      tile_valid = 1'b0;
      tile_sof = 1'b0;
      tile_data = {8{32'hdeadbeef}};
      return;
    end

    frame = get_frame(tile_frame);
    if (tile_frame == tile_restart_frame && tile_beat == tile_restart_beat) begin
      // restart the frame mid-way with new coverage
      frame.fill_coverage();
      tile_beat = 0;
      tile_restart_frame = -1;
    end
    row = tile_beat / 4;
    lane = tile_beat % 4;
    tile_valid = 1'b1;
    tile_sof = (tile_beat == 0) && (tile_frame != tile_no_sof_frame);
    for (int i = 0; i < LANE_WIDTH; i++)
      tile_data[4 * i +: 4] = frame.coverage[row][LANE_WIDTH * lane + i];

    // whatever the port takes while the reset pin is low is thrown away by the reset
    if (tile_ready === 1'b1 && !core_reset_low) begin
      if (tile_beat == TILE_BEATS - 1) begin
        frame.tile_last_edge = core_edge + 1;
        tile_frame++;
        tile_beat = 0;
      end else begin
        tile_beat++;
      end
    end
  endtask

  // density port
  task automatic drive_density();
    frame_record frame;
    bit send;
    int line;
    int column;

    send = dens_enable && dens_map < frames_limit;
    if (send && dens_stall_map == dens_map && dens_sample == dens_stall_sample && dens_stall_end < 0)
      dens_stall_end = core_edge + dens_stall_cycles;
    if (send && dens_stall_end >= 0 && core_edge < dens_stall_end)
      send = 1'b0;
    if (send && dens_gap_percent > 0 && $urandom_range(99, 0) < dens_gap_percent)
      send = 1'b0;
    if (!send) begin
      dens_valid = 1'b0;
      dens_sof = 1'b0;
      dens_sol = 1'b0;
      dens_data = 16'hdead;
      return;
    end

    frame = get_frame(dens_map);
    if (dens_map == dens_restart_map && dens_sample == dens_restart_sample) begin
      // a new map start before this one is complete
      frame.fill_density(density_style);
      dens_sample = 0;
      dens_restart_map = -1;
    end
    line = dens_sample / MAP_SAMPLES;
    column = dens_sample % MAP_SAMPLES;
    dens_valid = 1'b1;
    dens_sof = (dens_sample == 0) && (dens_map != dens_no_sof_map);
    dens_sol = (column == 0);
    if (dens_map == dens_bad_line_map) begin
      if (line == 2 && column == 3)
        dens_sol = 1'b1;
      if (line == 5 && column == 0)
        dens_sol = 1'b0;
    end
    dens_data = frame.density[line][column];

    if (dens_ready === 1'b1 && !core_reset_low) begin
      if (dens_sample == 0)
        frame.map_first_edge = core_edge + 1;
      if (dens_sample == MAP_SIZE - 1) begin
        frame.map_last_edge = core_edge + 1;
        dens_map++;
        dens_sample = 0;
      end else begin
        dens_sample++;
      end
    end
  endtask

  // shot strobe
  task automatic drive_strobe();
    bit strobe;
    bit room;
    longint strobe_edge;
    longint start_edge;
    int unfinished;

    room = shots_taken < 2 * frames_limit;
    strobe = 1'b0;
    case (strobe_mode)
      STROBE_ASAP:
        strobe = room && shot_ready === 1'b1;
      STROBE_IDLE:
        strobe = room && shot_ready === 1'b1 && schedule.size() == 0 && streaming_number < 0 && idle_cycles >= 4;
      STROBE_PERIODIC: begin
        if (strobe_periodic_start < 0 && shot_ready === 1'b1)
          strobe_periodic_start = core_edge;
        if (strobe_periodic_start >= 0 && (core_edge - strobe_periodic_start) % strobe_period == 0 && room) begin
          strobe = 1'b1;
          if (shot_ready !== 1'b1)
            fail($sformatf("strobe %0d of the free-running source found shot_ready low", shots_taken));
        end
      end
      STROBE_RANDOM: begin
        if (strobe_timer > 0)
          strobe_timer--;
        if (strobe_timer == 0 && room) begin
          if (shot_ready === 1'b1) begin
            strobe = 1'b1;
            strobe_timer = $urandom_range(600, 400);
          end else if (shots_taken >= 2) begin
            strobe_late_count++;
          end
        end
      end
      default: ;
    endcase
    if (strobe_force > 0) begin
      strobe = 1'b1;
      strobe_force--;
    end
    if (strobe_when_not_ready && shot_ready === 1'b0 && core_edge > core_reset_release_edge + 8) begin
      strobe = 1'b1;
      strobe_when_not_ready = 1'b0;
    end
    shot_strobe = strobe;
    if (!strobe)
      return;

    if (core_reset_low)
      return;
    if (shot_ready !== 1'b1) begin
      if (core_edge <= core_reset_release_edge + 8)
        strobe_lost_unknown = 1'b1;
      else
        strobe_lost_expected = 1'b1;
      return;
    end

    // the strobe is taken on the coming edge
    strobe_edge = core_edge + 1;
    strobe_taken_edge = strobe_edge;
    // one shot streaming and one queued leave no room
    unfinished = schedule.size() + ((streaming_number >= 0) ? 1 : 0);
    if (unfinished > 1)
      fail($sformatf("strobe taken on edge %0d with the strobe queue full", strobe_edge));
    start_edge = strobe_edge + 5;
    if (last_scheduled_end + 1 > start_edge)
      start_edge = last_scheduled_end + 1;
    schedule.push_back('{number: shots_taken, strobe_edge: strobe_edge, start_edge: start_edge});
    strobe_edge_of_shot[shots_taken] = strobe_edge;
    strobe_edges.push_back(strobe_edge);
    last_scheduled_end = start_edge + SHOT_WORDS - 1;
    shots_taken++;
  endtask

  task automatic flush_core_state();
    schedule.delete();
    frames.delete();
    for (int lane = 0; lane < LANES; lane++)
      lane_in_shot[lane] = 1'b0;
    streaming_number = -1;
    shots_taken = 0;
    shots_done = 0;
    shots_correct = 0;
    shots_blank = 0;
    blank_numbers.delete();
    last_scheduled_end = -1000;
    tile_frame = 0;
    tile_beat = 0;
    dens_map = 0;
    dens_sample = 0;
    strobe_taken_edge = -1;
    strobe_edges.delete();
    strobe_edge_of_shot.delete();
    result_of_shot.delete();
    strobe_lost_expected = 1'b0;
    strobe_lost_unknown = 1'b0;
    strobe_periodic_start = -1;
    epochs.delete();
  endtask

  always @(negedge clk_core) begin
    if (core_reset_request) begin
      core_reset_request = 1'b0;
      rst_core_n = 1'b0;
      core_reset_low = 1'b1;
      core_reset_assert_edge = core_edge;
      flush_core_state();
    end
    if (core_release_request) begin
      core_release_request = 1'b0;
      rst_core_n = 1'b1;
      core_reset_low = 1'b0;
      core_reset_release_edge = core_edge + 1;
      if (committed_model)
        epochs.push_back('{cfg: held_model, possible_edge: core_edge, certain_edge: core_edge});
    end
    check_outputs();
    monitor_slots();
    drive_tile();
    drive_density();
    drive_strobe();
  end

  task automatic finish_run();
    $display("%0d shots checked against the model, %0d ring frames checked", shots_checked_total, ring_checked_total);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors in %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: run %s did not finish in %0d ns", test_name, watchdog_ns));
    finish_run();
  end

  // sequences
  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  task automatic assert_core_reset();
    core_reset_request = 1'b1;
    wait (!core_reset_request);
  endtask

  task automatic release_core_reset();
    core_release_request = 1'b1;
    wait (!core_release_request);
  endtask

  task automatic assert_ring_reset();
    wait (ring_byte_index == 0 && ring_send_queue.size() == 0);
    ring_reset_request = 1'b1;
    wait (!ring_reset_request);
  endtask

  task automatic release_ring_reset();
    ring_release_request = 1'b1;
    wait (!ring_release_request);
  endtask

  task automatic write_config(config_t c);
    register_write(ADDRESS_KERNEL0 + 0, c.k0);
    register_write(ADDRESS_KERNEL0 + 1, c.k1);
    register_write(ADDRESS_KERNEL0 + 2, c.k2);
    register_write(ADDRESS_KERNEL0 + 3, c.k3);
    register_write(ADDRESS_KERNEL0 + 4, c.k4);
    register_write(ADDRESS_NUM_LO, c.numerator[7:0]);
    register_write(ADDRESS_NUM_HI, c.numerator[15:8]);
    register_write(ADDRESS_BASE_LO, c.base[7:0]);
    register_write(ADDRESS_BASE_HI, c.base[15:8]);
    register_write(ADDRESS_GAIN, c.gain);
    register_write(ADDRESS_LANE, {6'd0, c.blank, c.mirror});
  endtask

  task automatic issue_commit();
    longint issue_edge;
    issue_edge = core_edge;
    register_write(ADDRESS_CONTROL, 8'h01);
    held_model = live_model;
    committed_model = 1'b1;
    if (!core_reset_low)
      epochs.push_back('{cfg: held_model, possible_edge: issue_edge, certain_edge: 64'h7fffffffffffffff});
  endtask

  // commit and wait until the transfer has ended
  task automatic commit();
    int polls;
    issue_commit();
    wait_transfer_end(polls);
  endtask

  task automatic wait_transfer_end(output int polls);
    logic [7:0] control;
    polls = 0;
    do begin
      register_read(ADDRESS_CONTROL, control);
      polls++;
    end while (control[0] !== 1'b0 && polls < 200);
    if (control[0] !== 1'b0)
      fail("configuration transfer still busy after 200 reads of CONTROL");
    if (control[1] !== 1'b1)
      fail($sformatf("CONTROL reads %02x after a commit, committed flag clear", control));
    foreach (epochs[k])
      if (epochs[k].certain_edge == 64'h7fffffffffffffff)
        epochs[k].certain_edge = core_edge;
  endtask

  // a commit with no transfer busy, and a CONTROL read whose data byte arrives gap + 4 ring cycles after
  // the commit's; the busy bit is specified up to 7 cycles and from 9 on, for clk_core at 1.35 GHz
  task automatic commit_busy_time(input int gap);
    ring_frame_t response;
    int commit_id;
    int read_id;
    int polls;
    int distance;
    ring_gap_fixed = gap;
    commit_id = ring_post({8'd0, ring_command(1'b1), ADDRESS_CONTROL, 8'h01});
    read_id = ring_post({8'd0, ring_command(1'b0), ADDRESS_CONTROL, 8'h00});
    held_model = live_model;
    committed_model = 1'b1;
    epochs.push_back('{cfg: held_model, possible_edge: core_edge, certain_edge: 64'h7fffffffffffffff});
    ring_wait(commit_id, response);
    if (response.command[7] !== 1'b1)
      fail("timed commit not done");
    ring_wait(read_id, response);
    ring_gap_fixed = -1;
    distance = gap + 4;
    if (response.command[7] !== 1'b1)
      fail("CONTROL read behind a commit not done");
    else if (response.data[1] !== 1'b1)
      fail($sformatf("CONTROL reads %02x behind a commit, committed flag clear", response.data));
    else if (distance <= 7 && response.data[0] !== 1'b1)
      fail($sformatf("CONTROL reads %02x with its data byte %0d ring cycles after the commit's, busy expected",
                     response.data, distance));
    else if (distance >= 9 && response.data[0] !== 1'b0)
      fail($sformatf("CONTROL reads %02x with its data byte %0d ring cycles after the commit's, idle expected",
                     response.data, distance));
    wait_transfer_end(polls);
    if (polls != 1)
      fail($sformatf("transfer still busy %0d reads after the commit", polls));
  endtask

  task automatic read_status(output logic [7:0] status);
    register_read(ADDRESS_STATUS, status);
  endtask

  task automatic wait_status_bit(int bit_index, logic value, int polls_allowed);
    logic [7:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[bit_index] !== value && polls < polls_allowed);
    if (status[bit_index] !== value)
      fail($sformatf("STATUS bit %0d never read %b (last %02x)", bit_index, value, status));
  endtask

  // every bit not masked off must match
  task automatic check_status(logic [7:0] expected, logic [7:0] mask, string when);
    logic [7:0] status;
    read_status(status);
    if (((status ^ expected) & mask) != 8'd0)
      fail($sformatf("STATUS %s reads %02x, expected %02x under mask %02x", when, status, expected, mask));
  endtask

  function automatic logic [7:0] sticky_expected(bit underrun, bit tile_error, bit dens_error, bit skipped);
    logic [7:0] value;
    value = 8'd0;
    value[STATUS_UNDERRUN] = underrun;
    value[STATUS_STROBE_LOST] = strobe_lost_expected;
    value[STATUS_TILE_SOF_ERROR] = tile_error;
    value[STATUS_DENS_SYNC_ERROR] = dens_error;
    value[STATUS_SKIPPED] = skipped;
    value[STATUS_LOADED] = 1'b1;
    return value;
  endfunction

  function automatic logic [7:0] sticky_mask();
    return strobe_lost_unknown ? 8'h7d : 8'h7f;
  endfunction

  task automatic start_run(config_t c);
    logic [7:0] id;
    ring_frame_t passed;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    tile_valid = 1'b0;
    tile_sof = 1'b0;
    tile_data = '0;
    dens_valid = 1'b0;
    dens_sof = 1'b0;
    dens_sol = 1'b0;
    dens_data = '0;
    shot_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    live_model = reset_config();
    held_model = reset_config();
    committed_model = 1'b0;
    ring_reset_low = 1'b1;
    ring_reset_assert_edge = 0;
    core_reset_low = 1'b1;
    core_reset_assert_edge = 0;

    ring_cycles(12);
    release_ring_reset();
    ring_cycles(2);
    ring_monitor_on = 1'b1;
    core_cycles(7);
    release_core_reset();
    core_cycles(4);

    register_read(ADDRESS_ID, id);
    if (id !== BLOCK_ID)
      fail($sformatf("ID reads %02x", id));
    ring_access(8'($urandom_range(255, 1)), 1'b1, 8'($urandom), 8'($urandom), passed);
    ring_access(8'($urandom_range(255, 1)), 1'b0, 8'($urandom), 8'($urandom), passed);
    write_config(c);
    commit();
    wait_status_bit(STATUS_LOADED, 1'b1, 100);
    check_status(8'h20, 8'h7f, "after the first load");
  endtask

  task automatic start_traffic(int frame_count, strobe_mode_t mode);
    frames_limit = frame_count;
    tile_enable = 1'b1;
    dens_enable = 1'b1;
    strobe_mode = mode;
  endtask

  task automatic wait_shots(int count, longint limit_cycles);
    longint deadline;
    deadline = core_edge + limit_cycles;
    while (shots_done < count && core_edge < deadline)
      core_cycles(16);
    if (shots_done < count)
      fail($sformatf("only %0d of %0d shots streamed within %0d cycles", shots_done, count, limit_cycles));
  endtask

  task automatic check_all_correct(int count);
    if (shots_correct < count)
      fail($sformatf("%0d of %0d shots matched the model", shots_correct, count));
    if (shots_blank != 0)
      fail($sformatf("%0d shots streamed blanked", shots_blank));
  endtask

  function automatic config_t workload_config();
    config_t c;
    c = reset_config();
    c.numerator = 16'h1800;
    c.base = 16'h1000;
    c.gain = 8'd96;
    return c;
  endfunction

  // every tap weighs one half, so a step of one in any filtered value moves v in about half the
  // cases, and with densities of 1 to 4 the denominator stays at a few tens, where one step moves
  // the factor by 1 to 3% and the dose across its rounding points
  function automatic config_t fine_config();
    config_t c;
    c.k0 = 8'd128;
    c.k1 = 8'd128;
    c.k2 = 8'd128;
    c.k3 = 8'd128;
    c.k4 = 8'd128;
    c.numerator = 16'd58;
    c.base = 16'd8;
    c.gain = 8'd255;
    c.mirror = 1'b0;
    c.blank = 1'b0;
    return c;
  endfunction

  function automatic config_t random_config();
    config_t c;
    int rest;
    c.k1 = 8'($urandom_range(70, 20));
    c.k2 = 8'($urandom_range(40, 5));
    c.k3 = 8'($urandom_range(20, 0));
    c.k4 = 8'($urandom_range(8, 0));
    rest = 256 - 2 * (c.k1 + c.k2 + c.k3 + c.k4);
    c.k0 = 8'((rest > 0) ? rest : $urandom_range(255, 1));
    c.numerator = 16'($urandom_range(16'h3000, 16'h0800));
    c.base = ($urandom % 6 == 0) ? 16'd0 : 16'($urandom_range(16'h2000, 16'h0400));
    c.gain = 8'($urandom_range(255, 0));
    c.mirror = 1'($urandom);
    c.blank = ($urandom % 8 == 0);
    return c;
  endfunction

  // runs
  task automatic run_workload();
    longint sum;
    int first;
    int figure;
    start_run(workload_config());
    start_traffic(14, STROBE_ASAP);
    wait_shots(28, 30000);
    check_all_correct(28);
    first = 2;
    if (strobe_edges.size() >= first + 17) begin
      sum = strobe_edges[strobe_edges.size() - 1] - strobe_edges[first];
      figure = int'(real'(sum) / real'(strobe_edges.size() - 1 - first));
      $display("FIGURE shot_cycles %0d", figure);
      if ($test$plusargs("verbose"))
        foreach (strobe_edges[k])
          $display("strobe %0d taken on edge %0d", k, strobe_edges[k]);
      if (figure > 8192 / COLUMNS)
        fail($sformatf("sustained shot rate %0d core cycles, more than %0d", figure, 8192 / COLUMNS));
    end else begin
      fail($sformatf("only %0d strobes for the shot rate figure", strobe_edges.size()));
    end
    $display("FIGURE columns %0d", COLUMNS);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the workload");
  endtask

  task automatic run_core_reset();
    config_t first_config;
    config_t second_config;
    config_t third_config;
    logic [7:0] status;
    int id;
    first_config = workload_config();
    second_config = random_config();
    second_config.blank = 1'b0;
    third_config = random_config();
    third_config.blank = 1'b0;
    third_config.mirror = ~second_config.mirror;
    third_config.gain = 8'd200;
    start_run(first_config);
    tile_no_sof_frame = 1;
    start_traffic(12, STROBE_ASAP);
    wait_shots(2, 6000);
    write_config(second_config);
    commit();
    wait_shots(5, 6000);
    check_status(sticky_expected(0, 1, 0, 0), sticky_mask(), "before the core reset");

    // mid-shot reset, with a commit while it is held
    write_config(third_config);
    wait (streaming_number >= 0 && lane_word[0] > 100);
    assert_core_reset();
    tile_no_sof_frame = -1;
    id = ring_post({8'd0, ring_command(1'b1), ADDRESS_CONTROL, 8'h01});
    held_model = live_model;
    committed_model = 1'b1;
    begin
      ring_frame_t response;
      ring_wait(id, response);
      if (response.command[7] !== 1'b1)
        fail("commit during the core reset not done");
    end
    core_cycles(40);

    // accesses in the first cycles after release must not be taken
    frames_limit = 6;
    strobe_force = 2;
    release_core_reset();
    wait_status_bit(STATUS_LOADED, 1'b1, 100);
    wait_shots(12, 12000);
    check_all_correct(12);
    read_status(status);
    if ((status & 8'h7d) !== 8'h20)
      fail($sformatf("STATUS reads %02x after the core reset, sticky bits must be clear", status));
  endtask

  // release the ring reset and send a GAIN write that starts offset ring edges later
  task automatic ring_write_across_release(int offset, logic [7:0] data);
    ring_frame_t response;
    logic [7:0] value;
    int id;
    bit executed;
    string outcome;
    ring_send_hold = 1'b1;
    ring_release_send_offset = offset;
    id = ring_post({8'd0, ring_command(1'b1), ADDRESS_GAIN, data});
    release_ring_reset();
    ring_wait(id, response);
    executed = response.command[7];
    outcome = executed ? "done" : "not executed";
    $display("write with its command byte on ring edge %0d after the reset pin rose: %s", offset + 2, outcome);
    register_read(ADDRESS_GAIN, value);
    if (value !== (executed ? data : 8'h00))
      fail($sformatf("GAIN reads %02x after a write that was %s", value, outcome));
  endtask

  // a write to address cut after length bytes, whose idle bytes would complete it with data that differs
  // from the register; the next frame (a read or write of the same register, or a frame for the next
  // block) must be parsed from its hop count
  task automatic ring_cut_write(input int length, input logic [7:0] address, input int follower);
    ring_frame_t response;
    logic [7:0] original;
    logic [7:0] expected;
    logic [7:0] value;
    logic [7:0] stray;
    logic [7:0] command;
    logic [31:0] idle_bytes;
    int id;
    register_read(address, original);
    stray = original ^ 8'ha5;
    command = ring_command(1'b1);
    case (length)
      1: idle_bytes = {command, address, stray, 8'h00};
      2: idle_bytes = {address, stray, 16'h0000};
      default: idle_bytes = {stray, 24'h000000};
    endcase
    ring_post_cut({8'd0, command, address, stray ^ 8'h3c}, length, 4 - length, idle_bytes);
    expected = original;
    case (follower)
      0: id = ring_post({8'd0, ring_command(1'b0), address, 8'h00});
      1: begin
        expected = original ^ 8'h81;
        id = ring_post({8'd0, ring_command(1'b1), address, expected});
      end
      default: id = ring_post({8'(follower), ring_command(1'b1), address, stray});
    endcase
    ring_wait(id, response);
    if (response.command[7:6] !== ((follower < 2) ? 2'b10 : 2'b00))
      fail($sformatf("frame after a write cut after %0d bytes came out as %08x", length, response));
    if (follower == 0 && response.data !== original)
      fail($sformatf("register %02x reads %02x right after a write cut after %0d bytes, was %02x",
                     address, response.data, length, original));
    register_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02x reads %02x after a write cut after %0d bytes and frame %08x, expected %02x",
                     address, value, length, response, expected));
  endtask

  task automatic run_ring_reset();
    config_t first_config;
    ring_frame_t response;
    int ids [$];
    logic [7:0] value;
    int id;
    first_config = workload_config();
    first_config.k0 = 8'd100;
    first_config.k1 = 8'd40;
    first_config.k2 = 8'd20;
    first_config.k3 = 8'd10;
    first_config.k4 = 8'd8;
    first_config.mirror = 1'b1;
    start_run(first_config);
    start_traffic(9, STROBE_ASAP);
    wait_shots(3, 6000);

    // a sticky bit set before the ring reset must survive it
    strobe_when_not_ready = 1'b1;
    wait (!strobe_when_not_ready);
    core_cycles(200);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "before the ring reset");

    assert_ring_reset();
    ring_cycles(3);
    ids.push_back(ring_post({8'd0, ring_command(1'b0), ADDRESS_ID, 8'h3c}));
    ids.push_back(ring_post({8'd0, ring_command(1'b1), ADDRESS_GAIN, 8'h77}));
    ids.push_back(ring_post({8'd0, ring_command(1'b1), ADDRESS_CONTROL, 8'h01}));
    for (int hop = 1; hop <= 7; hop++)
      ids.push_back(ring_post({8'(hop), 2'($urandom), 6'(ring_command(hop % 2)), 8'($urandom), 8'($urandom)}));
    ids.push_back(ring_post({8'd0, ring_command(1'b0), ADDRESS_KERNEL0, 8'h00}));
    foreach (ids[k]) begin
      ring_wait(ids[k], response);
      if (response.hop == 8'hff && response.command[7:6] !== 2'b01)
        fail($sformatf("frame %08x for this block during the ring reset not marked", response));
    end
    ring_cycles(2);

    // a write in the first ring cycle after release
    ring_write_across_release(0, 8'h5a);

    // the command byte on the fourth edge after the pin rises is refused, on the fifth it is executed
    for (int offset = 2; offset <= 3; offset++) begin
      assert_ring_reset();
      ring_cycles(6);
      ring_write_across_release(offset, 8'h21 + 8'(offset));
    end

    // writes cut short by an idle cycle, each followed by a read, a write or a frame for another block
    for (int length = 1; length <= 3; length++)
      for (int follower = 0; follower <= 2; follower++)
        ring_cut_write(length, (follower == 1) ? ADDRESS_KERNEL0 + 2 : ADDRESS_GAIN, (follower == 2) ? length + 1 : follower);

    // reset values
    register_read(ADDRESS_KERNEL0 + 0, value);
    register_read(ADDRESS_KERNEL0 + 1, value);
    register_read(ADDRESS_KERNEL0 + 2, value);
    register_read(ADDRESS_KERNEL0 + 3, value);
    register_read(ADDRESS_KERNEL0 + 4, value);
    register_read(ADDRESS_NUM_LO, value);
    register_read(ADDRESS_NUM_HI, value);
    register_read(ADDRESS_BASE_LO, value);
    register_read(ADDRESS_BASE_HI, value);
    register_read(ADDRESS_LANE, value);
    register_read(ADDRESS_ID, value);
    register_read(ADDRESS_CONTROL, value);
    if (value[1] !== 1'b0)
      fail($sformatf("CONTROL reads %02x after a ring reset, committed flag set", value));
    register_write(8'h30, 8'h55);
    register_read(8'h30, value);
    register_read(8'h03, value);
    wait_status_bit(STATUS_LOADED, 1'b1, 100);

    wait_shots(18, 12000);
    check_all_correct(18);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the ring reset");
  endtask

  task automatic run_underrun();
    int last_blank;
    int run_of_correct;
    start_run(workload_config());
    blank_allowed = 1'b1;
    strobe_period = 256;
    tile_stall_frame = 4;
    tile_stall_cycles = 1200;
    start_traffic(16, STROBE_PERIODIC);
    wait_shots(32, 30000);
    $display("underrun: %0d shots correct, %0d blanked (shots %p)", shots_correct, shots_blank, blank_numbers);
    if ($test$plusargs("verbose")) begin
      $display("tile stall ended on edge %0d", tile_stall_end);
      foreach (frames[f])
        $display("frame %0d: tile done %0d, map %0d to %0d, shots %0d and %0d strobed on %0d and %0d, results %0d %0d",
                 f, frames[f].tile_last_edge, frames[f].map_first_edge, frames[f].map_last_edge, 2 * f, 2 * f + 1,
                 strobe_edge_of_shot[2 * f], strobe_edge_of_shot[2 * f + 1], result_of_shot[2 * f], result_of_shot[2 * f + 1]);
    end
    if (shots_blank == 0)
      fail("the tile stall caused no blanked shot");
    if (shots_blank % 2 != 0)
      fail($sformatf("%0d blanked shots, but every underrun must be paired with one skipped pass", shots_blank));
    if (shots_blank > 2 * (tile_stall_cycles / 256 + 3))
      fail($sformatf("%0d blanked shots for a stall of %0d cycles", shots_blank, tile_stall_cycles));
    last_blank = -1;
    foreach (blank_numbers[k])
      if (blank_numbers[k] > last_blank)
        last_blank = blank_numbers[k];
    if (last_blank >= 0 && strobe_edge_of_shot.exists(last_blank)
        && strobe_edge_of_shot[last_blank] > tile_stall_end + 4096)
      fail($sformatf("shot %0d blanked long after the stall ended on edge %0d", last_blank, tile_stall_end));
    run_of_correct = 0;
    for (int n = shots_done - 1; n >= 0 && result_of_shot.exists(n) && result_of_shot[n] == 0; n--)
      run_of_correct++;
    if (run_of_correct < 8)
      fail($sformatf("only the last %0d shots were correct after the stall", run_of_correct));
    foreach (result_of_shot[n])
      if (result_of_shot[n] == 2)
        fail($sformatf("shot %0d neither correct nor blanked", n));
    check_status(sticky_expected(1, 0, 0, 1), sticky_mask(), "after the underrun");
  endtask

  task automatic run_strobe256();
    start_run(workload_config());
    strobe_period = 256;
    start_traffic(11, STROBE_PERIODIC);
    wait_shots(22, 20000);
    check_all_correct(22);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after strobes every 256 cycles");
  endtask

  task automatic run_slow_strobe();
    density_style = "fine";
    start_run(fine_config());
    start_traffic(8, STROBE_RANDOM);
    wait_shots(16, 20000);
    check_all_correct(16);
    if (strobe_late_count != 0)
      fail($sformatf("shot_ready was low for %0d cycles at a slow strobe", strobe_late_count));
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after slow strobes");
  endtask

  task automatic run_backpressure();
    density_style = "fine";
    start_run(fine_config());
    tile_gap_percent = 40;
    dens_gap_percent = 40;
    dens_stall_map = 3;
    dens_stall_sample = 100;
    dens_stall_cycles = 4000;
    start_traffic(8, STROBE_IDLE);
    wait_shots(16, 30000);
    check_all_correct(16);
    if (frames.size() > 3 && strobe_edge_of_shot.exists(6) && strobe_edge_of_shot[6] <= frames[3].map_last_edge)
      fail("frame 3 was strobed before its density map was complete");
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after back-pressure");
  endtask

  task automatic run_commit();
    config_t c;
    logic [7:0] control;
    int commits;
    int gap;
    start_run(workload_config());
    start_traffic(16, STROBE_ASAP);
    commits = 0;
    while (shots_done < 26) begin
      core_cycles($urandom_range(1000, 200));
      c = random_config();
      c.blank = (commits % 2 == 1);
      if (commits == 1)
        c.base = 16'd0;
      write_config(c);
      if (commits % 2 == 1) begin
        // a second commit lands while the first transfer ends and must wait for it; its request
        // crosses two synchronizers each way, so a read one idle ring cycle behind it finds it busy
        gap = 1 + (commits / 2) % 3;
        ring_gap_fixed = gap;
        issue_commit();
        issue_commit();
        register_read(ADDRESS_CONTROL, control);
        if (control[1] !== 1'b1 || (gap == 1 && control[0] !== 1'b1))
          fail($sformatf("CONTROL reads %02x right behind two commits %0d idle ring cycles apart", control, gap));
        register_write(ADDRESS_LANE, {6'd0, c.blank, ~c.mirror});
        ring_gap_fixed = -1;
      end
      commit();
      commits++;

      // busy time of a lone commit
      if (core_period_ns > 0.733 && core_period_ns < 0.748) begin
        commit_busy_time(3);
        commit_busy_time(5);
        commit_busy_time(1 + commits % 3);
      end
    end
    wait_shots(32, 20000);
    check_all_correct(32);
    $display("commit: %0d commits, %0d configurations seen in the output", commits, configs_seen.size());
    if (configs_seen.size() < 3)
      fail($sformatf("only %0d configurations seen in the output over %0d commits", configs_seen.size(), commits));
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after commits");
  endtask

  task automatic run_edges();
    config_t c;
    density_style = "edges";
    c.k0 = 8'd90;
    c.k1 = 8'd50;
    c.k2 = 8'd20;
    c.k3 = 8'd10;
    c.k4 = 8'd3;
    c.numerator = 16'h2000;
    c.base = 16'h0800;
    c.gain = 8'd255;
    c.mirror = 1'b1;
    c.blank = 1'b0;
    start_run(c);
    start_traffic(8, STROBE_ASAP);
    wait_shots(16, 20000);
    check_all_correct(16);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the edge frames");
  endtask

  task automatic run_double_strobe();
    int taken_before;
    start_run(workload_config());
    start_traffic(7, STROBE_NONE);
    wait (shot_ready === 1'b1);
    check_status(sticky_expected(0, 0, 0, 0), 8'h7f, "before any strobe");

    // idle: a two-cycle strobe takes one shot
    @(negedge clk_core);
    strobe_force = 2;
    core_cycles(3);
    if (shots_taken != 1)
      fail($sformatf("a strobe held for two idle cycles took %0d shots", shots_taken));

    // streaming with an empty queue
    wait (streaming_number == 0 && lane_word[0] > 20 && shot_ready === 1'b1);
    @(negedge clk_core);
    strobe_force = 2;
    core_cycles(3);
    if (shots_taken != 2)
      fail($sformatf("a strobe held for two cycles during a stream took %0d shots", shots_taken - 1));
    wait_shots(2, 2000);
    taken_before = shots_taken;
    core_cycles(600);
    if (shots_done != 2 || shots_taken != taken_before)
      fail($sformatf("%0d shots streamed after two taken strobes", shots_done));
    if (!strobe_lost_expected)
      fail("the second strobe cycle was not refused");
    check_status(sticky_expected(0, 0, 0, 0), 8'h7f, "after the held strobes");

    strobe_mode = STROBE_IDLE;
    wait_shots(14, 16000);
    check_all_correct(14);
    check_status(sticky_expected(0, 0, 0, 0), 8'h7f, "at the end");
  endtask

  task automatic run_reload();
    config_t first_config;
    config_t uncommitted;
    config_t last_config;
    logic [7:0] status;
    first_config = workload_config();
    first_config.mirror = 1'b1;
    uncommitted = random_config();
    uncommitted.mirror = 1'b0;
    uncommitted.blank = 1'b0;
    last_config = random_config();
    last_config.blank = 1'b0;
    start_run(first_config);
    start_traffic(8, STROBE_ASAP);
    wait_shots(3, 6000);

    // live registers changed but not committed
    write_config(uncommitted);
    wait (streaming_number >= 0 && lane_word[0] > 50);
    assert_core_reset();
    frames_limit = 3;
    core_cycles(30);
    release_core_reset();
    wait_shots(6, 8000);
    check_all_correct(6);
    core_cycles(300);

    // ring reset, then core reset: nothing to reload until the next commit
    assert_ring_reset();
    ring_cycles(6);
    release_ring_reset();
    ring_cycles(8);
    assert_core_reset();
    core_cycles(30);
    ports_held_closed = 1'b1;
    release_core_reset();
    core_cycles(3000);
    read_status(status);
    if (status[STATUS_RELOAD] !== 1'b1 || status[STATUS_LOADED] !== 1'b0)
      fail($sformatf("STATUS reads %02x while the core waits for a commit", status));
    core_cycles(200);
    ports_held_closed = 1'b0;
    write_config(last_config);
    commit();
    wait_shots(6, 10000);
    check_all_correct(6);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the reload");
  endtask

  task automatic run_framing();
    density_style = "fine";
    start_run(fine_config());
    tile_restart_frame = 1;
    tile_restart_beat = 77;
    tile_no_sof_frame = 3;
    // the restart lands where the old count would have closed a four-sample word
    dens_restart_map = 2;
    dens_restart_sample = 6 * MAP_SAMPLES + 23;
    dens_bad_line_map = 4;
    dens_no_sof_map = 5;
    start_traffic(7, STROBE_IDLE);
    wait_shots(14, 20000);
    check_all_correct(14);
    check_status(sticky_expected(0, 1, 1, 0), sticky_mask(), "after framing errors");
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    tile_valid = 1'b0;
    dens_valid = 1'b0;
    shot_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_shot[lane] = 1'b0;
      lane_word[lane] = 0;
    end
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s seed %0d, clk_core period %0.4f ns", test_name, seed, core_period_ns);

    case (test_name)
      "workload":      run_workload();
      "core_reset":    run_core_reset();
      "ring_reset":    run_ring_reset();
      "underrun":      run_underrun();
      "strobe256":     run_strobe256();
      "slow_strobe":   run_slow_strobe();
      "backpressure":  run_backpressure();
      "commit":        run_commit();
      "edges":         run_edges();
      "double_strobe": run_double_strobe();
      "reload":        run_reload();
      "framing":       run_framing();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule
