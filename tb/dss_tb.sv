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
  localparam logic [7:0] ADDRESS_REVISION = 8'h03;
  localparam logic [7:0] ADDRESS_RING_CUTS = 8'h04;
  localparam logic [7:0] ADDRESS_KERNEL0 = 8'h10;
  localparam logic [7:0] ADDRESS_NUM_LO = 8'h18;
  localparam logic [7:0] ADDRESS_NUM_HI = 8'h19;
  localparam logic [7:0] ADDRESS_BASE_LO = 8'h1a;
  localparam logic [7:0] ADDRESS_BASE_HI = 8'h1b;
  localparam logic [7:0] ADDRESS_GAIN = 8'h1c;
  localparam logic [7:0] ADDRESS_LANE = 8'h20;
  localparam logic [7:0] ADDRESS_LANE_MIRROR = 8'h21;
  localparam logic [7:0] ADDRESS_LANE_BLANK = 8'h22;
  localparam logic [7:0] BLOCK_ID = 8'hd5;
  localparam logic [7:0] REVISION = 8'h02;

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
    STROBE_RANDOM,
    STROBE_LANDING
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

  // RING_CUTS at 0x04: a frame is cut when ring_in_valid falls after one, two or three of its
  // bytes; the count saturates at 15 and clears on a ring reset or an executed write
  class ring_cut_counter;
    logic [3:0] count = 4'd0;
    int         run = 0;

    // every clk_ring edge in order, those in a ring reset included, since frames are tracked
    // through a reset
    function void ring_edge(bit valid, bit in_reset);
      if (in_reset)
        count = 4'd0;
      else if (!valid && run >= 1 && run <= 3 && count != 4'd15)
        count++;
      if (!valid)
        run = 0;
      else if (run < 4)
        run++;
    endfunction

    function void clear();
      count = 4'd0;
    endfunction

    function logic [7:0] value();
      return {4'd0, count};
    endfunction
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
  ring_cut_counter ring_cuts_model = new();

  function automatic logic [7:0] live_register(logic [7:0] address, output bit known);
    known = 1'b1;
    case (address)
      ADDRESS_ID:          return BLOCK_ID;
      ADDRESS_REVISION:    return REVISION;
      ADDRESS_RING_CUTS:   return ring_cuts_model.value();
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
      ADDRESS_LANE_MIRROR: return {4'd0, live_model.lane_mirror};
      ADDRESS_LANE_BLANK:  return {4'd0, live_model.lane_blank};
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
      ADDRESS_LANE_MIRROR: live_model.lane_mirror = value[3:0];
      ADDRESS_LANE_BLANK:  live_model.lane_blank = value[3:0];
      ADDRESS_RING_CUTS:   ring_cuts_model.clear();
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
  int          ring_cuts_sent = 0;
  logic [7:0]  ring_received [4];
  int          ring_received_count = 0;
  longint      ring_received_edge = 0;
  bit          ring_monitor_on = 1'b0;
  longint      ring_reset_assert_edge = 0;
  longint      ring_reset_release_edge = -1000;
  int          ring_reset_latency = 3;
  bit          ring_reset_low = 1'b1;

  bit          ring_reset_request = 1'b0;
  bit          ring_release_request = 1'b0;
  bit          ring_send_hold = 1'b0;
  longint      ring_send_edge = -1;
  int          ring_release_send_offset = -1;
  int          ring_gap_fixed = -1;

  // 0 executed, 1 not executed, 2 either; the frame's bytes are sampled on edges start + 1 to start + 4,
  // and the node leaves reset on the fourth edge after the pin rises (release edge + 3), or on the
  // second in scan mode, where the synchronizer is bypassed
  function automatic int ring_execution_expected(longint start);
    longint command_edge;
    command_edge = start + 2;
    if (ring_reset_low)
      return (ring_reset_assert_edge + 1 <= start + 1) ? 1 : 2;
    if (command_edge > ring_reset_release_edge + ring_reset_latency)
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

        // the count may still move in the edges in which a ring reset takes hold
        if (sent.address == ADDRESS_RING_CUTS && execution != 0)
          known = 1'b0;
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
    // the edge just past, as the cut frame count saw it; the domain is in reset from the edge after the
    // pin falls to the one that refuses a command byte after it rises
    ring_cuts_model.ring_edge(ring_in_valid === 1'b1,
                              ring_reset_low || ring_edge <= ring_reset_release_edge + ring_reset_latency);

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
      ring_reset_latency = (scan_mode === 1'b1) ? 1 : 3;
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
        ring_cuts_sent++;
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
  bit      scan_in_noise = 1'b1;
  logic [63:0] scan_noise = 64'h9e3779b97f4a7c15;
  logic    scan_mode_before = 1'b0;

  frame_record frames [$];
  int      frames_limit = 0;
  config_t lane_pins [int];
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
  int      tile_stall_beat = 0;
  longint  tile_stall_cycles = 0;
  longint  tile_stall_end = -1;

  // landing pauses, by frame, from the given beat or sample to the end edge
  localparam int LANDING_TILE_BEAT = 32;
  localparam int LANDING_DENSITY_SAMPLE = 250;
  localparam longint LANDING_OPEN = 64'd1 << 40;
  longint  tile_pause_end [int];
  longint  tile_pause_begin [int];
  longint  dens_pause_end [int];
  longint  dens_pause_begin [int];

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
  int      dens_rate_percent = 0;
  int      dens_buffer_depth = 8;
  int      dens_buffer_count = 0;
  int      dens_rate_credit = 0;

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
  int      landing_strobe_offset [int];

  // shot scoreboard
  int      shots_checked_total = 0;
  scheduled_shot_t schedule [$];
  int      shots_taken = 0;
  int      shots_done = 0;
  int      shots_correct = 0;
  int      shots_blank = 0;
  int      blank_numbers [$];
  int      result_of_shot [int];
  int      blank_lanes_of_shot [int];
  longint  strobe_edge_of_shot [int];
  longint  start_edge_of_shot [int];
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

  function automatic logic [79:0] factor_fields(config_t c);
    return {c.gain, c.base, c.numerator, c.k4, c.k3, c.k2, c.k1, c.k0};
  endfunction

  function automatic void prepare_candidates(frame_record frame, longint pass_a_start);
    config_t factor_configs [$];
    config_t lane_configs [$];
    longint lane_from;
    allowed_configs(frame.map_first_edge, frame.map_first_edge + 64, factor_configs);
    lane_from = (frame.tile_last_edge > frame.map_last_edge) ? frame.tile_last_edge : frame.map_last_edge;
    allowed_configs(lane_from, pass_a_start, lane_configs);
    if (lane_pins.exists(frame.index)) begin
      lane_configs.delete();
      lane_configs.push_back(lane_pins[frame.index]);

      // factors do not depend on the lane bits, so configurations that differ only there count once
      for (int f = factor_configs.size() - 1; f > 0; f--)
        for (int g = 0; g < f; g++)
          if (factor_fields(factor_configs[f]) == factor_fields(factor_configs[g])) begin
            factor_configs.delete(f);
            break;
          end
    end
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
    blank_lanes_of_shot[number] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_blank[lane] = 1'b1;
      for (int w = 0; w < SHOT_WORDS; w++)
        if (received[lane][w] !== 64'd0)
          lane_blank[lane] = 1'b0;
      all_blank &= lane_blank[lane];
      any_blank |= lane_blank[lane];
      if (lane_blank[lane])
        blank_lanes_of_shot[number]++;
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
    // the edge on which scan_mode falls is not judged, because the netlist's chain gates settle after it
    if (scan_mode === 1'b0 && scan_mode_before === 1'b0 && scan_out !== 36'd0)
      fail($sformatf("scan_out %09x while scan_mode is low", scan_out));
    scan_mode_before = scan_mode;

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
    // a stall after beat 0 begins on the edge that takes that beat
    if (send && tile_stall_frame == tile_frame && tile_beat == tile_stall_beat && tile_stall_end < 0
        && (tile_beat > 0 || tile_ready === 1'b1))
      tile_stall_end = core_edge + tile_stall_cycles;
    if (send && tile_stall_end >= 0 && core_edge < tile_stall_end)
      send = 1'b0;
    if (send && tile_pause_end.exists(tile_frame) && tile_beat == LANDING_TILE_BEAT
        && core_edge < tile_pause_end[tile_frame]) begin
      if (!tile_pause_begin.exists(tile_frame))
        tile_pause_begin[tile_frame] = core_edge;
      send = 1'b0;
    end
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

    // a source of limited rate makes samples into its buffer whether or not the port takes them, and
    // stops while the buffer is full
    if (dens_rate_percent > 0 && dens_buffer_count < dens_buffer_depth) begin
      dens_rate_credit += dens_rate_percent;
      if (dens_rate_credit >= 100) begin
        dens_rate_credit -= 100;
        dens_buffer_count++;
      end
    end

    send = dens_enable && dens_map < frames_limit;
    if (send && dens_rate_percent > 0 && dens_buffer_count == 0)
      send = 1'b0;
    if (send && dens_stall_map == dens_map && dens_sample == dens_stall_sample && dens_stall_end < 0)
      dens_stall_end = core_edge + dens_stall_cycles;
    if (send && dens_stall_end >= 0 && core_edge < dens_stall_end)
      send = 1'b0;
    if (send && dens_pause_end.exists(dens_map) && dens_sample == LANDING_DENSITY_SAMPLE
        && core_edge < dens_pause_end[dens_map]) begin
      if (!dens_pause_begin.exists(dens_map))
        dens_pause_begin[dens_map] = core_edge;
      send = 1'b0;
    end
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
      if (dens_rate_percent > 0)
        dens_buffer_count--;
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
      // as soon as ready, except that a held shot is strobed no earlier than its offset from the last
      // word of the shot before it
      STROBE_LANDING: begin
        strobe = room && shot_ready === 1'b1;
        if (landing_strobe_offset.exists(shots_taken))
          strobe &= start_edge_of_shot.exists(shots_taken - 1)
                    && core_edge + 1 >= start_edge_of_shot[shots_taken - 1] + SHOT_WORDS - 1
                                        + landing_strobe_offset[shots_taken];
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
    start_edge_of_shot[shots_taken] = start_edge;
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
    start_edge_of_shot.delete();
    result_of_shot.delete();
    blank_lanes_of_shot.delete();
    landing_strobe_offset.delete();
    tile_pause_end.delete();
    tile_pause_begin.delete();
    dens_pause_end.delete();
    dens_pause_begin.delete();
    strobe_lost_expected = 1'b0;
    strobe_lost_unknown = 1'b0;
    strobe_periodic_start = -1;
    epochs.delete();
    lane_pins.delete();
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

    // scan_in noise has a generator of its own, so the $urandom sequence of the other stimulus is
    // the same with and without it
    if (scan_in_noise) begin
      scan_noise ^= scan_noise << 13;
      scan_noise ^= scan_noise >> 7;
      scan_noise ^= scan_noise << 17;
      scan_in = scan_noise[35:0];
    end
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

  // a run may set its own limit at time 0
  initial begin
    #1ns;
    #((watchdog_ns - 1) * 1ns);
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

  // polled on rising edges, between the strobe source's decisions, so that the caller can stop the
  // source before its next strobe
  task automatic wait_shots_taken(int count);
    while (shots_taken != count)
      @(posedge clk_core);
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

  // register lists go through one access statement, because the simulator copies a task's wait into
  // every call and evaluates each copy in every time step
  task automatic write_registers(logic [7:0] addresses [$], logic [7:0] values [$]);
    foreach (addresses[k])
      register_write(addresses[k], values[k]);
  endtask

  task automatic check_registers(logic [7:0] addresses [$], logic [7:0] expected [$], string when);
    logic [7:0] value;
    foreach (addresses[k]) begin
      register_read(addresses[k], value);
      if (value !== expected[k])
        fail($sformatf("register %02x reads %02x %s, expected %02x", addresses[k], value, when, expected[k]));
    end
  endtask

  task automatic write_config(config_t c);
    logic [7:0] addresses [$];
    logic [7:0] values [$];
    addresses = '{ADDRESS_KERNEL0 + 0, ADDRESS_KERNEL0 + 1, ADDRESS_KERNEL0 + 2, ADDRESS_KERNEL0 + 3,
                  ADDRESS_KERNEL0 + 4, ADDRESS_NUM_LO, ADDRESS_NUM_HI, ADDRESS_BASE_LO, ADDRESS_BASE_HI,
                  ADDRESS_GAIN, ADDRESS_LANE};
    values = '{c.k0, c.k1, c.k2, c.k3, c.k4, c.numerator[7:0], c.numerator[15:8], c.base[7:0], c.base[15:8],
               c.gain, {6'd0, c.blank, c.mirror}};

    // the per-lane registers only when they change, so that runs without them keep their ring traffic
    if (c.lane_mirror !== live_model.lane_mirror) begin
      addresses.push_back(ADDRESS_LANE_MIRROR);
      values.push_back({4'd0, c.lane_mirror});
    end
    if (c.lane_blank !== live_model.lane_blank) begin
      addresses.push_back(ADDRESS_LANE_BLANK);
      values.push_back({4'd0, c.lane_blank});
    end
    write_registers(addresses, values);
  endtask

  task automatic write_lane_bits(config_t c);
    write_registers('{ADDRESS_LANE, ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK},
                    '{{6'd0, c.blank, c.mirror}, {4'd0, c.lane_mirror}, {4'd0, c.lane_blank}});
  endtask

  // the lane bits that frame index must show in both passes, whatever else was loaded around it
  function automatic void pin_lane_config(int index, config_t c);
    lane_pins[index] = c;
  endfunction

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
    c.lane_mirror = 4'd0;
    c.lane_blank = 4'd0;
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
    c.lane_mirror = 4'd0;
    c.lane_blank = 4'd0;
    return c;
  endfunction

  // runs
  task automatic run_workload();
    longint sum;
    int first;
    int figure;

    // scan_in stays still, so that the activity for power is that of function mode
    scan_in_noise = 1'b0;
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
    second_config.lane_mirror = 4'b0110;
    second_config.lane_blank = 4'b0001;
    third_config.lane_mirror = 4'b1001;
    third_config.lane_blank = 4'b0100;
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
    check_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK},
                    '{{4'd0, third_config.lane_mirror}, {4'd0, third_config.lane_blank}}, "during a core reset");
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

  // release the ring reset and send a write that starts offset ring edges later
  task automatic ring_write_across_release(int offset, logic [7:0] address, logic [7:0] data);
    ring_frame_t response;
    logic [7:0] value;
    logic [7:0] expected;
    int id;
    bit executed;
    bit known;
    string outcome;
    ring_send_hold = 1'b1;
    ring_release_send_offset = offset;
    id = ring_post({8'd0, ring_command(1'b1), address, data});
    release_ring_reset();
    ring_wait(id, response);
    executed = response.command[7];
    outcome = executed ? "done" : "not executed";
    $display("write to %02x with its command byte on ring edge %0d after the reset pin rose: %s", address,
             offset + 2, outcome);
    register_read(address, value);
    expected = live_register(address, known);
    if (value !== expected)
      fail($sformatf("register %02x reads %02x after a write that was %s, expected %02x", address, value,
                     outcome, expected));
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
    config_t after_scan_config;
    ring_frame_t response;
    int ids [$];
    logic [7:0] value;
    logic [7:0] status;
    int id;
    first_config = workload_config();
    first_config.k0 = 8'd100;
    first_config.k1 = 8'd40;
    first_config.k2 = 8'd20;
    first_config.k3 = 8'd10;
    first_config.k4 = 8'd8;
    first_config.mirror = 1'b1;
    first_config.lane_mirror = 4'b1100;
    first_config.lane_blank = 4'b0010;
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
    ring_write_across_release(0, ADDRESS_GAIN, 8'h5a);

    // the command byte on the fourth edge after the pin rises is refused, on the fifth it is executed
    for (int offset = 2; offset <= 3; offset++) begin
      assert_ring_reset();
      ring_cycles(6);
      ring_write_across_release(offset, ADDRESS_GAIN, 8'h21 + 8'(offset));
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
    register_write(ADDRESS_REVISION, 8'hfe);
    check_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK, ADDRESS_REVISION}, '{8'h00, 8'h00, REVISION},
                    "after a ring reset");

    // per-lane registers across a release, refused in the first cycle and taken on the fifth edge,
    // while the core keeps its own per-lane bits
    for (int offset = 0; offset <= 3; offset += 3) begin
      assert_ring_reset();
      ring_cycles(6);
      ring_write_across_release(offset, (offset == 0) ? ADDRESS_LANE_BLANK : ADDRESS_LANE_MIRROR, 8'hf5 + 8'(offset));
    end
    wait_status_bit(STATUS_LOADED, 1'b1, 100);

    wait_shots(18, 12000);
    check_all_correct(18);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the ring reset");

    // capture mode (scan_mode high, scan_en low) with the core held in reset
    assert_core_reset();
    frames_limit = 2;
    core_cycles(8);
    scan_mode = 1'b1;
    core_cycles(8);

    // ring reset in capture mode, with frames for this block and the next ones
    assert_ring_reset();
    ring_cycles(3);
    ids.delete();
    ids.push_back(ring_post({8'd0, ring_command(1'b1), ADDRESS_GAIN, 8'h77}));
    ids.push_back(ring_post({8'd0, ring_command(1'b0), ADDRESS_ID, 8'h00}));
    ids.push_back(ring_post({8'd1, ring_command(1'b1), ADDRESS_GAIN, 8'h42}));
    ids.push_back(ring_post({8'd3, ring_command(1'b0), ADDRESS_CONTROL, 8'h00}));
    foreach (ids[k]) begin
      ring_wait(ids[k], response);
      if (response.hop == 8'hff && response.command[7:6] !== 2'b01)
        fail($sformatf("capture mode: frame %08x for this block during the ring reset not marked", response));
    end
    ring_cycles(6);

    // the synchronizer takes its output from the pin, so only the two pipeline stages remain: a
    // command byte on the second edge after the pin rises is refused, on the third it is executed
    ring_write_across_release(0, ADDRESS_GAIN, 8'h3a);
    register_read(ADDRESS_GAIN, value);
    if (value !== 8'h00)
      fail($sformatf("capture mode: GAIN reads %02x after a write on the second ring edge after rst_ring_n rose, which must be refused",
                     value));
    assert_ring_reset();
    ring_cycles(6);
    ring_write_across_release(1, ADDRESS_GAIN, 8'h5c);
    register_read(ADDRESS_GAIN, value);
    if (value !== 8'h5c)
      fail($sformatf("capture mode: GAIN reads %02x after a write on the third ring edge after rst_ring_n rose, so the ring reset was not taken from the pin",
                     value));

    // both resets after scan, then the first commit and traffic
    core_cycles(1);
    scan_mode = 1'b0;
    assert_ring_reset();
    ring_cycles(6);
    release_ring_reset();
    core_cycles(8);
    ports_held_closed = 1'b1;
    release_core_reset();
    core_cycles(400);
    read_status(status);
    if (status[STATUS_RELOAD] !== 1'b1 || status[STATUS_LOADED] !== 1'b0)
      fail($sformatf("STATUS reads %02x after scan while the core waits for a commit", status));
    ports_held_closed = 1'b0;
    after_scan_config = random_config();
    after_scan_config.blank = 1'b0;
    write_config(after_scan_config);
    commit();
    wait_status_bit(STATUS_LOADED, 1'b1, 100);
    wait_shots(4, 8000);
    check_all_correct(4);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after scan");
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

  // a stall of one port from frame 4 on, with sources that never pause and strobes as soon as
  // shot_ready is high; every shot must match the model or stream blanked, and the stream must
  // come back to the full rate
  task automatic stall_at_full_rate(input bit density_port, input longint cycles, input int frame_count);
    string name;
    int run_of_correct;
    name = density_port ? "density" : "tile";
    name = $sformatf("%s stall of %0d cycles", name, cycles);
    assert_core_reset();
    frames_limit = 0;
    density_style = "varied";
    tile_gap_percent = 0;
    dens_gap_percent = 0;
    dens_rate_percent = 0;
    tile_stall_frame = density_port ? -1 : 4;
    tile_stall_cycles = cycles;
    tile_stall_end = -1;
    dens_stall_map = density_port ? 4 : -1;
    dens_stall_sample = 100;
    dens_stall_cycles = cycles;
    dens_stall_end = -1;
    write_config(workload_config());
    commit();
    core_cycles(16);
    release_core_reset();
    wait_status_bit(STATUS_LOADED, 1'b1, 100);

    blank_allowed = 1'b1;
    start_traffic(frame_count, STROBE_ASAP);
    wait_shots(2 * frame_count, 2 * frame_count * SHOT_WORDS + cycles + 4000);
    $display("%s at full rate: %0d shots correct, %0d blanked (shots %p)", name, shots_correct, shots_blank,
             blank_numbers);
    if (shots_blank == 0)
      fail($sformatf("the %s caused no blanked shot", name));
    foreach (result_of_shot[n])
      if (result_of_shot[n] == 2)
        fail($sformatf("shot %0d after the %s neither correct nor blanked", n, name));
    run_of_correct = 0;
    for (int n = shots_done - 1; n >= 0 && result_of_shot.exists(n) && result_of_shot[n] == 0; n--)
      run_of_correct++;
    if (run_of_correct < 6)
      fail($sformatf("only the last %0d shots were correct after the %s", run_of_correct, name));
    check_status(sticky_expected(1, 0, 0, 1), sticky_mask(), $sformatf("after the %s", name));
  endtask

  // a tile stall of 1,200 cycles from frame 4 blanks shots 8 to 19
  localparam int STALL_BLANKED_SHOTS = 12;
  localparam longint STALL_RECOVERY_CYCLES = 2700;

  // recovery runs from the end of the stall to word 0 of the first unblanked shot after the last
  // blanked one
  task automatic tile_stall_at_full_rate();
    int last_blank;
    longint recovery;
    stall_at_full_rate(1'b0, 1200, 16);
    last_blank = -1;
    foreach (blank_numbers[k])
      if (blank_numbers[k] > last_blank)
        last_blank = blank_numbers[k];
    if (shots_blank > STALL_BLANKED_SHOTS)
      fail($sformatf("%0d shots blanked by the tile stall of 1200 cycles, more than %0d", shots_blank,
                     STALL_BLANKED_SHOTS));
    if (last_blank >= 0 && start_edge_of_shot.exists(last_blank + 1)) begin
      recovery = start_edge_of_shot[last_blank + 1] - tile_stall_end;
      $display("tile stall of 1200 cycles at full rate: shot %0d streamed %0d core cycles after the stall ended",
               last_blank + 1, recovery);
      if (recovery > STALL_RECOVERY_CYCLES)
        fail($sformatf("shot %0d, the first unblanked one after the tile stall, streamed %0d core cycles after it ended, more than %0d",
                       last_blank + 1, recovery, STALL_RECOVERY_CYCLES));
    end else begin
      fail("no shot was strobed after the last one blanked by the tile stall");
    end

    // other lengths and the density port, for the lanes' underrun check
    stall_at_full_rate(1'b0, 600, 10);
    stall_at_full_rate(1'b0, 900, 13);
    stall_at_full_rate(1'b0, 1500, 17);
    stall_at_full_rate(1'b0, 2000, 19);
    stall_at_full_rate(1'b1, 1200, 16);
  endtask

  // landing of a late pass
  // A point pauses the tile source at beat LANDING_TILE_BEAT of frame f, or the density source at
  // sample LANDING_DENSITY_SAMPLE of map f, until the pass is due the given number of edges after the
  // last word of shot 2f - 1, by the shortest path from the end of the pause. The end is placed once
  // shot 2f - 2 is strobed, since shot 2f - 1 follows it with no gap. Shot 2f is strobed from the given
  // offset from that last word on, and every other shot as soon as shot_ready is high.
  typedef struct {
    bit     density_port;
    bit     in_stream;
    int     due;
    int     strobe_offset;
    int     frame;
    longint last_word;
    longint pause;
    longint gap;
    bit     late;
  } landing_point_t;

  localparam longint LANDING_WAIT_LIMIT = 6000;
  localparam int LANDING_FAILURES_SHOWN = 20;
  localparam int LANDING_FIRST_FRAME = 2;

  // time from the end of a pause to the landing of the pass: the rest of the frame at a beat a cycle,
  // or about 200 cycles for the map's last three lines, its factors and their first band in the lanes,
  // then 128 beats every other cycle and 20 cycles to the lanes. The tile figure is the shortest path.
  localparam longint TILE_PAUSE_TO_LANDING = (TILE_BEATS - LANDING_TILE_BEAT) + 254 + 20;
  localparam longint DENSITY_PAUSE_TO_LANDING = 200 + 254 + 20;

  // strobes after the pass is due, from its floor to past the 18 cycles of held readiness
  localparam int LANDING_STROBE_AFTER = 4;
  localparam int LANDING_DUE_FIRST = -8;
  localparam int LANDING_DUE_LAST = 20;
  localparam int LANDING_GAP_TOP = 24;

  landing_point_t landing_points [$];
  bit      landing_stopped = 1'b0;
  bit      landing_segment_over = 1'b0;
  int      landing_stop_index = -1;
  int      landing_points_failed = 0;
  int      landing_points_late = 0;

  task automatic landing_stop(string message);
    fail(message);
    landing_stopped = 1'b1;
  endtask

  // pause ends, in order, each once its pause has begun and shot 2f - 2 is strobed
  task automatic landing_place(int first);
    longint deadline;
    longint resume;
    longint begin_edge;
    int frame;
    for (int k = first; k < landing_points.size(); k++) begin
      frame = landing_points[k].frame;
      deadline = core_edge + LANDING_WAIT_LIMIT;
      forever begin
        if (landing_stopped || landing_segment_over)
          return;
        if ((landing_points[k].density_port ? dens_pause_begin.exists(frame) : tile_pause_begin.exists(frame))
            && shots_taken > 2 * frame - 2)
          break;
        if (core_edge > deadline) begin
          landing_stop($sformatf("frame %0d: no pause began within %0d cycles", frame, LANDING_WAIT_LIMIT));
          return;
        end
        @(posedge clk_core);
      end
      landing_points[k].last_word = start_edge_of_shot[2 * frame - 2] + 2 * SHOT_WORDS - 1;
      resume = landing_points[k].last_word + landing_points[k].due
               - (landing_points[k].density_port ? DENSITY_PAUSE_TO_LANDING : TILE_PAUSE_TO_LANDING);
      begin_edge = landing_points[k].density_port ? dens_pause_begin[frame] : tile_pause_begin[frame];
      landing_points[k].pause = resume - begin_edge;
      if (resume <= core_edge + 1) begin
        landing_stop($sformatf("frame %0d: the pause cannot end on edge %0d, which has passed", frame, resume));
        return;
      end
      if (landing_points[k].density_port)
        dens_pause_end[frame] = resume;
      else
        tile_pause_end[frame] = resume;
    end
  endtask

  function automatic string landing_form(landing_point_t point);
    if (point.in_stream)
      return "strobe in the stream";
    return point.density_port ? "density pause" : "tile pause";
  endfunction

  // Pause points: shots 2f - 1 to 2f + 1 correct, and no underrun, skip or lost strobe. A point with
  // its strobe in the stream: shots 2f - 1 and 2f + 2 correct, and shots 2f and 2f + 1 either both
  // correct with no underrun or skip, or both blanked in every lane with an underrun and a skip. STATUS
  // is read while shot 2f + 1 streams, before a later point can change it.
  task automatic landing_judge(int first);
    longint deadline;
    logic [7:0] status;
    int frame;
    int last;
    bit passed;
    bit late;
    string name;
    string outcome;
    for (int k = first; k < landing_points.size(); k++) begin
      frame = landing_points[k].frame;
      last = landing_points[k].in_stream ? 2 * frame + 2 : 2 * frame + 1;
      name = $sformatf("%s, pass due %0d edges after the last word of shot %0d, frame %0d",
                       landing_form(landing_points[k]), landing_points[k].due, 2 * frame - 1, frame);
      deadline = core_edge + LANDING_WAIT_LIMIT;
      while (!result_of_shot.exists(2 * frame) && !landing_stopped && core_edge <= deadline)
        core_cycles(1);
      if (landing_stopped)
        return;
      if (!result_of_shot.exists(2 * frame)) begin
        landing_stop($sformatf("%s: shot %0d did not stream within %0d cycles", name, 2 * frame, LANDING_WAIT_LIMIT));
        return;
      end
      read_status(status);
      while (!result_of_shot.exists(last) && !landing_stopped && core_edge <= deadline)
        core_cycles(1);
      if (landing_stopped)
        return;
      if (!result_of_shot.exists(last)) begin
        landing_stop($sformatf("%s: shot %0d did not stream within %0d cycles", name, last, LANDING_WAIT_LIMIT));
        return;
      end

      landing_points[k].gap = strobe_edge_of_shot[2 * frame] - landing_points[k].last_word;
      passed = 1'b1;
      if (start_edge_of_shot[2 * frame - 1] + SHOT_WORDS - 1 != landing_points[k].last_word) begin
        fail($sformatf("%s: shot %0d ended on edge %0d, not on edge %0d as placed", name, 2 * frame - 1,
                       start_edge_of_shot[2 * frame - 1] + SHOT_WORDS - 1, landing_points[k].last_word));
        passed = 1'b0;
      end
      late = landing_points[k].in_stream && result_of_shot[2 * frame] == 1 && result_of_shot[2 * frame + 1] == 1
             && blank_lanes_of_shot[2 * frame] == LANES && blank_lanes_of_shot[2 * frame + 1] == LANES;
      for (int n = 2 * frame - 1; n <= last; n++)
        if (result_of_shot[n] != 0 && !(late && (n == 2 * frame || n == 2 * frame + 1))) begin
          outcome = (result_of_shot[n] == 1) ? "streamed blanked" : "does not match the model";
          fail($sformatf("%s: shot %0d %s", name, n, outcome));
          passed = 1'b0;
        end
      // a pass due by the shortest path more than two edges after its shot starts cannot be complete
      if (landing_points[k].in_stream && !late
          && landing_points[k].due > start_edge_of_shot[2 * frame] - landing_points[k].last_word + 2) begin
        fail($sformatf("%s: shot %0d started on edge %0d, before its pass could land, and was not blanked", name,
                       2 * frame, start_edge_of_shot[2 * frame]));
        passed = 1'b0;
      end
      if ((status & 8'h13) != (late ? 8'h11 : 8'h00)) begin
        fail($sformatf("%s: STATUS reads %02x, expected %02x under mask 13", name, status, late ? 8'h11 : 8'h00));
        passed = 1'b0;
      end
      landing_points[k].late = late;

      outcome = !passed ? "FAIL" : late ? "late, blanked with its skip" : "pass";
      $display("%s: shot %0d strobed %0d edges after it, pause of %0d cycles, %s", name, 2 * frame,
               landing_points[k].gap, landing_points[k].pause, outcome);
      if ($test$plusargs("verbose"))
        $display("- last word on edge %0d, shot %0d strobed on edge %0d, started on edge %0d",
                 landing_points[k].last_word, 2 * frame, strobe_edge_of_shot[2 * frame], start_edge_of_shot[2 * frame]);
      if (!passed) begin
        landing_points_failed++;
        if (landing_points_failed == LANDING_FAILURES_SHOWN) begin
          $display("%0d points failed, the rest are not run", LANDING_FAILURES_SHOWN);
          landing_stopped = 1'b1;
        end
      end
      if (late)
        landing_points_late++;
      if (!passed || late) begin
        landing_stop_index = k;
        landing_segment_over = 1'b1;
        return;
      end
    end
  endtask

  // The points run one frame apart, or two around a strobe in the stream, from frame
  // LANDING_FIRST_FRAME after a core reset. A failed point, or one that blanked shots, leaves the
  // stream and the sticky status in another state, so the sweep starts again from the point after it
  // with a core reset.
  task automatic landing_sweep();
    int count;
    int first;
    int frame;
    int limit;
    count = landing_points.size();
    first = 0;
    while (first < count && !landing_stopped) begin
      assert_core_reset();
      frames_limit = 0;
      density_style = "varied";
      tile_gap_percent = 0;
      dens_gap_percent = 0;
      dens_rate_percent = 0;
      tile_stall_frame = -1;
      tile_stall_end = -1;
      dens_stall_map = -1;
      dens_stall_end = -1;
      core_cycles(16);
      release_core_reset();
      wait_status_bit(STATUS_LOADED, 1'b1, 100);
      blank_allowed = 1'b1;

      frame = LANDING_FIRST_FRAME;
      for (int k = first; k < count; k++) begin
        if (k > first && (landing_points[k].in_stream || landing_points[k - 1].in_stream))
          frame++;
        landing_points[k].frame = frame;
        if (landing_points[k].density_port)
          dens_pause_end[frame] = LANDING_OPEN;
        else
          tile_pause_end[frame] = LANDING_OPEN;
        landing_strobe_offset[2 * frame] = landing_points[k].strobe_offset;
        frame++;
      end
      limit = landing_points[count - 1].in_stream ? frame + 1 : frame;
      landing_segment_over = 1'b0;
      landing_stop_index = -1;
      start_traffic(limit, STROBE_LANDING);
      fork
        landing_place(first);
        landing_judge(first);
      join
      if (landing_stopped)
        break;

      // the rest of the segment
      if (landing_stop_index < 0) begin
        blank_allowed = 1'b0;
        wait_shots(2 * limit, 4000);
        check_all_correct(2 * limit);
        check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the landing sweep");
        first = count;
      end else begin
        if (landing_points[landing_stop_index].late)
          foreach (result_of_shot[n])
            if (n < 2 * landing_points[landing_stop_index].frame - 1 && result_of_shot[n] != 0)
              fail($sformatf("shot %0d before the strobe in the stream of frame %0d was not correct", n,
                             landing_points[landing_stop_index].frame));
        first = landing_stop_index + 1;
      end
    end
  endtask

  // the gaps that a pause form reached, from its floor to past the held readiness
  task automatic landing_gap_range(bit density_port);
    longint least;
    longint most;
    string form;
    least = 64'h7fffffffffffffff;
    most = -least;
    foreach (landing_points[k])
      if (!landing_points[k].in_stream && landing_points[k].density_port == density_port) begin
        if (landing_points[k].gap < least)
          least = landing_points[k].gap;
        if (landing_points[k].gap > most)
          most = landing_points[k].gap;
      end
    form = density_port ? "density pause" : "tile pause";
    $display("%s: strobes from %0d to %0d edges after the last word", form, least, most);
    if (least != LANDING_STROBE_AFTER || most < LANDING_GAP_TOP)
      fail($sformatf("%s: strobes from %0d to %0d edges after the last word, not from %0d to at least %0d", form,
                     least, most, LANDING_STROBE_AFTER, LANDING_GAP_TOP));
  endtask

  function automatic void landing_add(bit density_port, bit in_stream, int due, int strobe_offset);
    landing_point_t point;
    point.density_port = density_port;
    point.in_stream = in_stream;
    point.due = due;
    point.strobe_offset = strobe_offset;
    point.frame = 0;
    point.last_word = 0;
    point.pause = 0;
    point.gap = 0;
    point.late = 1'b0;
    landing_points.push_back(point);
  endfunction

  // every edge of the tile pause, every third of the density pause, and strobes in the stream with the
  // pass complete early, due in the held readiness, or due well after the shot must start
  task automatic landing_after_stalls();
    longint first_edge;
    first_edge = core_edge;
    landing_points.delete();
    for (int due = LANDING_DUE_FIRST; due <= LANDING_DUE_LAST; due++)
      landing_add(1'b0, 1'b0, due, LANDING_STROBE_AFTER);
    for (int due = LANDING_DUE_FIRST; due <= LANDING_DUE_LAST; due += 3)
      landing_add(1'b1, 1'b0, due, LANDING_STROBE_AFTER);
    if ((LANDING_DUE_LAST - LANDING_DUE_FIRST) % 3 != 0)
      landing_add(1'b1, 1'b0, LANDING_DUE_LAST, LANDING_STROBE_AFTER);
    landing_add(1'b0, 1'b1, LANDING_DUE_FIRST, -40);
    landing_add(1'b0, 1'b1, LANDING_DUE_FIRST, -1);
    landing_add(1'b0, 1'b1, 6, -1);
    landing_add(1'b0, 1'b1, LANDING_DUE_LAST, -40);
    landing_add(1'b0, 1'b1, LANDING_DUE_LAST, -3);
    landing_add(1'b0, 1'b1, LANDING_DUE_LAST, 0);
    landing_sweep();
    if (!landing_stopped) begin
      landing_gap_range(1'b0);
      landing_gap_range(1'b1);
    end
    $display("landing: %0d points, %0d failed, %0d blanked by a strobe in the stream, %0d core cycles",
             landing_points.size(), landing_points_failed, landing_points_late, core_edge - first_edge);
  endtask

  // held pass behind a late frame
  // the tile source pauses once beat 0 of frame HELD_FRAME is taken, or the density source at sample
  // HELD_DENSITY_SAMPLE of its map; the frame's pass A shot is strobed from a given offset from the
  // last word of the shot before it, and every other shot as soon as shot_ready is high
  localparam int HELD_FRAME = 4;
  localparam int HELD_FRAMES = 10;
  localparam int HELD_DENSITY_SAMPLE = 100;
  localparam int HELD_TILE_PAUSE_FIRST = 240;
  localparam int HELD_DENSITY_PAUSE_FIRST = 276;
  localparam int HELD_PAUSES = 51;
  localparam int HELD_OFFSET_FIRST = -4;
  localparam int HELD_OFFSETS = 13;
  localparam int HELD_CASES = 2 * HELD_PAUSES * HELD_OFFSETS;
  localparam longint HELD_CASE_NS = 12000;

  // landing model: a pass starts once its frame and map are in, which is at most FRAME_TO_PASS cycles
  // after the port takes the frame's last beat and MAP_TO_PASS after it takes the map's last sample,
  // and lands 254 + 20 cycles after its start. The tile delay is one cycle shorter on every other
  // clk_half phase, so the model is one edge lenient there.
  localparam longint FRAME_TO_PASS = 7;
  localparam longint MAP_TO_PASS = 126;
  localparam longint PASS_TO_LANDING = 254 + 20;

  int      held_cases_run = 0;
  int      held_cases_failed = 0;
  int      held_cases_late = 0;

  function automatic longint held_watchdog_ns();
    int parts;
    parts = 1;
    void'($value$plusargs("parts=%d", parts));
    if (parts < 1)
      parts = 1;
    return 100000 + HELD_CASE_NS * ((HELD_CASES + parts - 1) / parts);
  endfunction

  function automatic string held_edge(longint edge_number, longint last_word);
    longint offset;
    offset = edge_number - last_word;
    return (offset < 0) ? $sformatf("L%0d", offset) : $sformatf("L+%0d", offset);
  endfunction

  task automatic held_case(bit density_port, int pause, int offset);
    logic [7:0] status;
    int held_shot;
    int errors_before;
    longint last_word;
    longint frame_in;
    longint map_in;
    longint pass_start;
    longint landing;
    bit late;
    string form;
    string blanked;
    string problems;

    form = density_port ? "density" : "tile";
    held_shot = 2 * HELD_FRAME;
    assert_core_reset();
    frames_limit = 0;
    density_style = "varied";
    tile_gap_percent = 0;
    dens_gap_percent = 0;
    dens_rate_percent = 0;
    tile_stall_frame = density_port ? -1 : HELD_FRAME;
    tile_stall_beat = 1;
    tile_stall_cycles = pause;
    tile_stall_end = -1;
    dens_stall_map = density_port ? HELD_FRAME : -1;
    dens_stall_sample = HELD_DENSITY_SAMPLE;
    dens_stall_cycles = pause;
    dens_stall_end = -1;
    core_cycles(16);
    release_core_reset();
    wait_status_bit(STATUS_LOADED, 1'b1, 100);

    errors_before = error_count;
    blank_allowed = 1'b1;
    landing_strobe_offset[held_shot] = offset;
    start_traffic(HELD_FRAMES, STROBE_LANDING);
    wait_shots(2 * HELD_FRAMES, 2 * HELD_FRAMES * SHOT_WORDS + pause + 4000);
    read_status(status);
    held_cases_run++;

    problems = "";
    last_word = 0;
    frame_in = 0;
    map_in = 0;
    landing = 0;
    if (shots_done < 2 * HELD_FRAMES || !start_edge_of_shot.exists(held_shot)) begin
      problems = $sformatf("; only %0d shots streamed", shots_done);
    end else begin
      last_word = start_edge_of_shot[held_shot - 1] + SHOT_WORDS - 1;
      frame_in = frames[HELD_FRAME].tile_last_edge;
      map_in = frames[HELD_FRAME].map_last_edge;
      pass_start = map_in + MAP_TO_PASS;
      if (frame_in + FRAME_TO_PASS > pass_start)
        pass_start = frame_in + FRAME_TO_PASS;
      landing = pass_start + PASS_TO_LANDING;
    end

    blanked = "";
    for (int n = 0; n < 2 * HELD_FRAMES; n++)
      if (result_of_shot.exists(n) && result_of_shot[n] == 1)
        blanked = {blanked, $sformatf(" %0d", n)};
    late = result_of_shot.exists(held_shot) && result_of_shot.exists(held_shot + 1)
           && result_of_shot[held_shot] == 1 && result_of_shot[held_shot + 1] == 1
           && blank_lanes_of_shot[held_shot] == LANES && blank_lanes_of_shot[held_shot + 1] == LANES;
    for (int n = 0; n < shots_done; n++) begin
      if (!result_of_shot.exists(n))
        problems = {problems, $sformatf("; shot %0d has no result", n)};
      else if (result_of_shot[n] == 2)
        problems = {problems, $sformatf("; shot %0d does not match the model", n)};
      else if (result_of_shot[n] == 1 && !(late && (n == held_shot || n == held_shot + 1)))
        problems = {problems, $sformatf("; shot %0d streamed blanked", n)};
    end
    if (late && start_edge_of_shot[held_shot] >= landing)
      problems = {problems, $sformatf("; shots %0d and %0d blanked, but shot %0d started after pass A landed",
                                      held_shot, held_shot + 1, held_shot)};
    if ((status & 8'h13) != (late ? 8'h11 : 8'h00))
      problems = {problems, $sformatf("; STATUS reads %02x, expected %02x under mask 13", status,
                                      late ? 8'h11 : 8'h00)};
    if (error_count != errors_before)
      problems = {problems, $sformatf("; %0d errors from the other checks", error_count - errors_before)};

    $display("held pass %s: %s pause %0d, strobe from %s: blanked%s; shot %0d strobed %s, word 0 %s; frame in %s, map in %s, pass A lands %s%s",
             (problems == "") ? "pass" : "FAIL", form, pause, held_edge(offset, 0),
             (blanked == "") ? " none" : blanked, held_shot,
             held_edge(strobe_edge_of_shot.exists(held_shot) ? strobe_edge_of_shot[held_shot] : 0, last_word),
             held_edge(start_edge_of_shot.exists(held_shot) ? start_edge_of_shot[held_shot] : 0, last_word),
             held_edge(frame_in, last_word), held_edge(map_in, last_word), held_edge(landing, last_word), problems);
    if (problems != "") begin
      fail($sformatf("held pass: %s pause %0d, strobe from %s", form, pause, held_edge(offset, 0)));
      held_cases_failed++;
    end
    if (late)
      held_cases_late++;
  endtask

  // part N of M (+part=N +parts=M) takes every Mth case, so that the parts take about the same time
  task automatic held_pass_sweep();
    int part;
    int parts;
    int position;
    int pause;
    int offset;
    bit density_port;
    part = 0;
    parts = 1;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    if (parts < 1 || part < 0 || part >= parts) begin
      fail($sformatf("part %0d of %0d does not exist", part, parts));
      return;
    end
    start_run(workload_config());
    for (int index = part; index < HELD_CASES; index += parts) begin
      density_port = index >= HELD_PAUSES * HELD_OFFSETS;
      position = index % (HELD_PAUSES * HELD_OFFSETS);
      pause = position / HELD_OFFSETS + (density_port ? HELD_DENSITY_PAUSE_FIRST : HELD_TILE_PAUSE_FIRST);
      offset = position % HELD_OFFSETS + HELD_OFFSET_FIRST;
      held_case(density_port, pause, offset);
    end
    $display("held pass: part %0d of %0d, %0d cases, %0d failed, %0d blanked shots %0d and %0d", part, parts,
             held_cases_run, held_cases_failed, held_cases_late, 2 * HELD_FRAME, 2 * HELD_FRAME + 1);
    if (held_cases_run == 0)
      fail("held pass: no case ran");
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

  // a density source of 0.70 samples a cycle, with eight samples of buffering, against tiles with no
  // gap and strobes as soon as shot_ready is high; its gaps fit in the 37 clk_quarter cycles that a map
  // leaves free in a frame, so every shot streams at the full rate and none is blanked
  task automatic density_gaps_at_full_rate();
    longint map_cycles;
    longint sum;
    int figure;
    assert_core_reset();
    frames_limit = 0;
    density_style = "varied";
    tile_gap_percent = 0;
    dens_gap_percent = 0;
    dens_stall_map = -1;
    dens_rate_percent = 70;
    dens_buffer_depth = 8;
    dens_buffer_count = 0;
    dens_rate_credit = 0;
    write_config(workload_config());
    commit();
    core_cycles(16);
    release_core_reset();
    wait_status_bit(STATUS_LOADED, 1'b1, 100);

    // blanked shots are counted as such, so that a late map is reported as an underrun
    blank_allowed = 1'b1;
    start_traffic(20, STROBE_ASAP);
    wait_shots(40, 16000);
    if (shots_blank != 0)
      $display("density at 0.70 samples a cycle: shots %p blanked", blank_numbers);
    check_all_correct(40);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after density at 0.70 samples a cycle");

    // the source must have paced the maps, and the strobes after the first frame kept the full rate
    map_cycles = 0;
    for (int f = 1; f < frames.size(); f++)
      map_cycles += frames[f].map_last_edge - frames[f].map_first_edge + 1;
    map_cycles /= frames.size() - 1;
    if (strobe_edges.size() == 40) begin
      sum = strobe_edges[39] - strobe_edges[2];
      figure = int'(real'(sum) / real'(39 - 2));
    end else begin
      figure = -1;
    end
    $display("density at 0.70 samples a cycle: maps of %0d core cycles, a shot every %0d core cycles",
             map_cycles, figure);
    if (map_cycles < 440)
      fail($sformatf("maps took %0d core cycles, so the density source did not pause", map_cycles));
    if (figure < 0 || figure > 8192 / COLUMNS)
      fail($sformatf("a shot every %0d core cycles with density gaps, more than %0d", figure, 8192 / COLUMNS));
  endtask

  task automatic run_commit();
    config_t c;
    config_t old_config;
    config_t new_config;
    logic [7:0] control;
    int commits;
    int gap;
    int held_shot;
    int frame;
    start_run(workload_config());
    check_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK, ADDRESS_REVISION}, '{8'h00, 8'h00, REVISION},
                    "after reset");
    start_traffic(16, STROBE_ASAP);
    commits = 0;
    while (shots_done < 26) begin
      core_cycles($urandom_range(1000, 200));
      c = random_config();
      c.blank = (commits % 2 == 1);
      if (commits == 1)
        c.base = 16'd0;
      c.lane_mirror = 4'($urandom);
      c.lane_blank = 4'($urandom) & 4'($urandom);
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
        register_write(ADDRESS_LANE_MIRROR, {4'd0, ~c.lane_mirror});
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

    // a commit of the per-lane bits alone while a frame is between its passes, whose pass B keeps the
    // old bits while the next frame takes the new ones at its pass A
    // strobes wait for complete shots, because the frames added here come late
    strobe_mode = STROBE_IDLE;
    old_config = held_model;
    old_config.mirror = 1'b0;
    old_config.blank = 1'b0;
    old_config.lane_mirror = 4'b0110;
    old_config.lane_blank = 4'b0000;
    write_lane_bits(old_config);
    commit();

    // holding the strobe of shot 2f - 1 leaves frame f with its pass A in the lanes and its pass B
    // waiting for that shot's pair
    held_shot = shots_taken + 1 + shots_taken % 2;
    frame = (held_shot + 1) / 2;
    if (frames_limit < frame + 2)
      frames_limit = frame + 2;
    wait_shots_taken(held_shot);
    strobe_mode = STROBE_NONE;
    while (shots_done != held_shot)
      core_cycles(1);

    // the held frame's pass A starts once its tile and map are in, and is given time to pass the lane
    // inputs
    while (frames.size() <= frame || frames[frame].tile_last_edge < 0 || frames[frame].map_last_edge < 0)
      core_cycles(1);
    while (core_edge < frames[frame].tile_last_edge + 600 || core_edge < frames[frame].map_last_edge + 600)
      core_cycles(1);
    if (shot_ready !== 1'b1)
      fail($sformatf("shot_ready low with shot %0d held back", held_shot));
    new_config = old_config;
    new_config.lane_mirror = 4'b1001;
    new_config.lane_blank = 4'b0101;
    write_lane_bits(new_config);
    commit();
    pin_lane_config(frame, old_config);
    pin_lane_config(frame + 1, new_config);
    strobe_mode = STROBE_IDLE;

    // read-back of the new registers
    write_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK, ADDRESS_REVISION}, '{8'hff, 8'ha5, 8'h00});
    check_registers('{ADDRESS_LANE_MIRROR, ADDRESS_LANE_BLANK, ADDRESS_REVISION}, '{8'h0f, 8'h05, REVISION},
                    "after writes of ff, a5 and 00");

    wait_shots(2 * frames_limit, 20000);
    check_all_correct(2 * frames_limit);
    $display("commit: %0d commits, %0d configurations seen in the output", commits, configs_seen.size());
    if (configs_seen.size() < 3)
      fail($sformatf("only %0d configurations seen in the output over %0d commits", configs_seen.size(), commits));
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after commits");
  endtask

  task automatic run_edges();
    config_t c;
    logic [1:0] all_lanes [8];
    logic [3:0] mirrored [8];
    logic [3:0] blanked [8];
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
    c.lane_mirror = 4'd0;
    c.lane_blank = 4'd0;

    // lane bits of frames 1 to 8 ({blank, mirror} of LANE), with each lane mirrored alone and blanked
    // alone, then the per-lane bits under the all-lane ones
    all_lanes = '{2'b00, 2'b00, 2'b00, 2'b00, 2'b01, 2'b01, 2'b01, 2'b10};
    mirrored = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0101, 4'b1010, 4'b1111, 4'b0011};
    blanked = '{4'b0100, 4'b1000, 4'b0001, 4'b0010, 4'b1000, 4'b0001, 4'b0000, 4'b0101};
    start_run(c);
    pin_lane_config(0, c);
    start_traffic(9, STROBE_NONE);

    // a frame's bits are committed while the strobe of the previous frame's pass A is held back, so
    // that pass is complete in the lanes and this frame cannot start
    for (int index = 1; index <= 8; index++) begin
      {c.blank, c.mirror} = all_lanes[index - 1];
      c.lane_mirror = mirrored[index - 1];
      c.lane_blank = blanked[index - 1];
      write_lane_bits(c);
      while (shots_done != 2 * index - 2 || shot_ready !== 1'b1)
        core_cycles(1);
      commit();
      pin_lane_config(index, c);
      strobe_mode = STROBE_ASAP;
      wait_shots_taken(2 * index);
      strobe_mode = STROBE_NONE;
    end
    strobe_mode = STROBE_ASAP;
    wait_shots(18, 20000);
    check_all_correct(18);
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

  // one frame alone, so no shot follows shot 1. With its last word loaded on edge L, shot_ready stays high
  // through L and falls on L + 1, since no lane holds a next shot, so a strobe sampled on L + 2 is refused
  task automatic strobe_after_last_shot();
    logic [7:0] expected;
    longint last_word_edge;
    bit started;
    bit risen;
    assert_core_reset();
    frames_limit = 1;
    strobe_mode = STROBE_IDLE;
    core_cycles(16);
    release_core_reset();
    wait_status_bit(STATUS_LOADED, 1'b1, 100);

    // shot 1 is strobed once shot 0 has ended, and its start is the next on the port
    wait_shots_taken(2);
    do
      @(negedge clk_core);
    while (slot_start !== 4'hf);
    last_word_edge = core_edge + SHOT_WORDS - 1;
    while (core_edge < last_word_edge)
      @(negedge clk_core);
    if (slot_valid !== 4'hf)
      fail($sformatf("slot_valid %b with the last word of shot 1", slot_valid));
    if (shot_ready !== 1'b1)
      fail("shot_ready low on the edge that loads the last word of shot 1, which it must stay high through");

    @(posedge clk_core);
    strobe_force = 1;
    @(negedge clk_core);
    if (slot_valid !== 4'd0)
      fail($sformatf("slot_valid %b on the edge after the last word of shot 1", slot_valid));
    if (shot_ready !== 1'b0)
      fail("shot_ready high on the edge on which slot_valid fell after shot 1, with no shot to follow");

    // the strobe is sampled on the next edge and must start nothing
    started = 1'b0;
    risen = 1'b0;
    repeat (600) begin
      @(negedge clk_core);
      if ((slot_valid !== 4'd0 || slot_start !== 4'd0) && !started) begin
        fail($sformatf("slot_valid %b slot_start %b on edge %0d, after a strobe that followed the last shot",
                       slot_valid, slot_start, core_edge));
        started = 1'b1;
      end
      if (shot_ready !== 1'b0 && !risen) begin
        fail($sformatf("shot_ready rose on edge %0d after the last shot, with no shot to follow", core_edge));
        risen = 1'b1;
      end
    end
    expected = sticky_expected(0, 0, 0, 0);
    expected[STATUS_STROBE_LOST] = 1'b1;
    check_status(expected, 8'h7f, "after a strobe that followed the last shot");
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

  // cut frames
  function automatic void ring_post_cut_frame(logic [7:0] hop, int length, int idle_count);
    ring_post_cut({hop, ring_command(1'($urandom)), 8'($urandom), 8'($urandom)}, length, idle_count, $urandom);
  endfunction

  task automatic check_ring_cuts(int expected, string when);
    logic [7:0] value;
    register_read(ADDRESS_RING_CUTS, value);
    if (value !== 8'(expected))
      fail($sformatf("RING_CUTS reads %02x %s, expected %02x", value, when, expected));
    if (ring_cuts_model.count != 4'(expected))
      fail($sformatf("the model counts %0d cut frames %s, the run expects %0d", ring_cuts_model.count, when,
                     expected));
  endtask

  // reads posted in order, each executed, with its data checked
  task automatic check_first_reads(int ids [$], logic [7:0] addresses [$], logic [7:0] expected [$], string when);
    ring_frame_t response;
    foreach (ids[k]) begin
      ring_wait(ids[k], response);
      if (response.command[7:6] !== 2'b10)
        fail($sformatf("read %0d of register %02x %s came out as %08x, not done", k, addresses[k], when, response));
      else if (response.data !== expected[k])
        fail($sformatf("register %02x reads %02x in read %0d %s, expected %02x", addresses[k], response.data, k,
                       when, expected[k]));
    end
  endtask

  function automatic void post_reads(logic [7:0] addresses [$], ref int ids [$]);
    ids.delete();
    foreach (addresses[k])
      ids.push_back(ring_post({8'd0, ring_command(1'b0), addresses[k], 8'h00}));
  endfunction

  // release the ring reset with reads waiting, the first with its command byte on the first edge after
  // the ring domain leaves reset
  task automatic ring_reads_across_release(logic [7:0] addresses [$], logic [7:0] expected [$], string when);
    int ids [$];
    ring_send_hold = 1'b1;
    ring_release_send_offset = 3;
    post_reads(addresses, ids);
    release_ring_reset();
    check_first_reads(ids, addresses, expected, when);
  endtask

  // lone valid pulses every other ring cycle, with the ring reset released among them after a given
  // number of pulses; on_pulse puts the pin's rise just before a pulse's edge, otherwise just before an
  // idle one. The domain leaves reset on the fourth edge after the pin rises, so a pulse counts when the
  // cycle after it (its command byte's) is the fifth edge or later
  task automatic ring_pulses_across_release(int leading, int trailing, bit on_pulse, output int counted);
    int first;
    int remaining;
    string place;
    first = ring_cuts_sent;
    for (int k = 0; k < leading + trailing; k++)
      ring_post_cut({8'($urandom), 8'($urandom), 16'($urandom)}, 1, 1, $urandom);
    wait (ring_cuts_sent >= first + leading);
    do
      @(posedge clk_ring);
    while (ring_gap != (on_pulse ? 0 : 1));
    remaining = ring_send_queue.size();
    release_ring_reset();
    counted = on_pulse ? remaining - 2 : remaining - 1;
    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
    place = on_pulse ? "just before" : "one cycle before";
    $display("ring reset released %s a lone valid pulse, %0d pulses after the pin rose, %0d of them cuts",
             place, remaining, counted);
  endtask

  // follows run_framing in its run, on the state that it leaves, because the bench has no room for a
  // run of its own; that run sends no cut frame
  task automatic ring_cuts_counting();
    ring_frame_t response;
    logic [7:0] hops [$];
    logic [7:0] neighbours [$];
    logic [7:0] value;
    int count;
    int id;
    check_registers('{ADDRESS_REVISION}, '{REVISION}, "before the first cut frame");
    check_ring_cuts(0, "before the first cut frame");

    // frames for this block cut after one, two and three bytes
    count = 0;
    for (int length = 1; length <= 3; length++) begin
      ring_post_cut_frame(8'd0, length, 4 - length);
      count++;
      check_ring_cuts(count, $sformatf("after a frame cut after %0d bytes", length));
    end

    // whole frames are not counted, a write of 0x04 for another block among them
    register_write(ADDRESS_GAIN, 8'h3c);
    ring_access(8'd1, 1'b1, ADDRESS_RING_CUTS, 8'h00, response);
    ring_access(8'd6, 1'b0, ADDRESS_RING_CUTS, 8'h00, response);
    register_read(ADDRESS_ID, value);
    check_ring_cuts(count, "after whole frames");

    // frames for other blocks, cut after each length, back to back
    hops = '{8'd1, 8'd2, 8'd3, 8'd7, 8'h80, 8'hff};
    foreach (hops[k]) begin
      ring_post_cut_frame(hops[k], 1 + k % 3, 1);
      count++;
    end
    check_ring_cuts(count, "after frames for other blocks cut short");

    // a write of 0x04 cut before its data byte, whose idle byte would complete it, counts and clears nothing
    ring_post_cut({8'd0, ring_command(1'b1), ADDRESS_RING_CUTS, 8'h00}, 3, 1, 32'h0);
    count++;
    check_ring_cuts(count, "after a write of RING_CUTS cut before its data byte");

    // saturation at 15
    while (count < 14) begin
      ring_post_cut_frame(8'($urandom_range(3, 0)), $urandom_range(3, 1), 1);
      count++;
    end
    check_ring_cuts(14, "after 14 cut frames");
    ring_post_cut_frame(8'd0, 2, 1);
    check_ring_cuts(15, "after 15 cut frames");
    ring_post_cut_frame(8'd0, 1, 1);
    check_ring_cuts(15, "after 16 cut frames");
    repeat (7)
      ring_post_cut_frame(8'($urandom_range(2, 0)), $urandom_range(3, 1), 1);
    check_ring_cuts(15, "after 23 cut frames");

    // a write of any value clears the count, and counting goes on after it
    register_write(ADDRESS_RING_CUTS, 8'ha5);
    check_ring_cuts(0, "after a write of a5");
    ring_post_cut_frame(8'd0, 1, 1);
    ring_post_cut_frame(8'd4, 3, 2);
    check_ring_cuts(2, "after two cut frames behind the clear");

    // cut frames right before and right after a clearing write
    ring_post_cut_frame(8'd0, 2, 1);
    id = ring_post({8'd0, ring_command(1'b1), ADDRESS_RING_CUTS, 8'h00});
    ring_post_cut_frame(8'd0, 3, 1);
    ring_wait(id, response);
    if (response.command[7:6] !== 2'b10)
      fail($sformatf("write of 00 to RING_CUTS came out as %08x, not done", response));
    check_ring_cuts(1, "with a cut frame on either side of a write of 00");
    register_write(ADDRESS_RING_CUTS, 8'hff);
    check_ring_cuts(0, "after a write of ff");

    // addresses one bit away from 0x04 neither clear the count nor read it
    repeat (3)
      ring_post_cut_frame(8'd0, $urandom_range(3, 1), 1);
    neighbours = '{8'h05, 8'h06, 8'h00, 8'h0c, 8'h14, 8'h24, 8'h44, 8'h84};
    foreach (neighbours[k]) begin
      register_write(neighbours[k], 8'h5a ^ 8'(k));
      register_read(neighbours[k], value);
    end
    check_ring_cuts(3, "after writes to addresses next to 0x04");

    // random traffic, with every read of 0x04 judged against the model
    repeat (80) begin
      case ($urandom_range(7, 0))
        0, 1, 2: ring_post_cut_frame(8'($urandom_range(2, 0)), $urandom_range(3, 1), $urandom_range(3, 1));
        3:       void'(ring_post({8'($urandom_range(1, 0)), ring_command(1'b1), ADDRESS_RING_CUTS, 8'($urandom)}));
        4, 5:    void'(ring_post({8'd0, ring_command(1'b0), ADDRESS_RING_CUTS, 8'($urandom)}));
        default: void'(ring_post({8'($urandom_range(255, 1)), ring_command(1'($urandom)), 8'($urandom), 8'($urandom)}));
      endcase
    end
    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
    ring_cycles(4);
    check_ring_cuts(int'(ring_cuts_model.count), "after random traffic");
  endtask

  // follows run_ring_reset in its run, from the reset after scan and the commit that it ends with; the
  // traffic goes on with ten more frames on that configuration
  task automatic ring_cuts_resets();
    int ids [$];
    int count;
    int counted;
    int first;
    check_registers('{ADDRESS_REVISION}, '{REVISION}, "after the ring reset run");
    check_ring_cuts(0, "after the ring reset run");
    start_traffic(frames_limit + 10, STROBE_ASAP);
    wait_shots(shots_done + 2, 6000);

    // core reset alone in mid-shot: the count stays, and counting goes on through it
    for (int cut = 0; cut < 6; cut++)
      ring_post_cut_frame(8'(cut % 3), 1 + cut % 3, 1);
    check_ring_cuts(6, "before the core reset");
    wait (streaming_number >= 0 && lane_word[0] > 100);
    assert_core_reset();
    check_ring_cuts(6, "during the core reset");
    ring_post_cut_frame(8'd0, 3, 1);
    ring_post_cut_frame(8'd2, 1, 2);
    check_ring_cuts(8, "after cut frames during the core reset");
    core_cycles(20);

    // reads in the first ring frames after the core leaves reset
    frames_limit = 8;
    ring_send_hold = 1'b1;
    post_reads('{ADDRESS_RING_CUTS, ADDRESS_REVISION}, ids);
    release_core_reset();
    core_cycles(5);
    ring_send_hold = 1'b0;
    check_first_reads(ids, '{ADDRESS_RING_CUTS, ADDRESS_REVISION}, '{8'h08, REVISION}, "after the core reset");
    wait_status_bit(STATUS_LOADED, 1'b1, 100);
    wait_shots(2, 8000);

    // ring reset alone in mid-traffic, asserted among cut frames and reads for this block and others
    first = ring_cuts_sent;
    for (int k = 0; k < 18; k++)
      case (k % 3)
        0: ring_post_cut_frame(8'(k % 4), 1 + k % 3, 1 + k % 2);
        1: void'(ring_post({8'd0, ring_command(1'b0), (k % 2 == 0) ? ADDRESS_RING_CUTS : ADDRESS_REVISION, 8'h00}));
        default: ring_post_cut_frame(8'($urandom_range(255, 1)), 3, 1);
      endcase
    wait (ring_cuts_sent >= first + 3);
    ring_reset_request = 1'b1;
    wait (!ring_reset_request);
    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
    for (int k = 0; k < 5; k++)
      ring_post_cut_frame(8'(k), 1 + k % 3, 1);
    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
    ring_cycles(3);
    ring_reads_across_release('{ADDRESS_RING_CUTS, ADDRESS_REVISION}, '{8'h00, REVISION}, "after a ring reset");
    count = 0;
    for (int k = 0; k < 3; k++) begin
      ring_post_cut_frame(8'(k), 3 - k, 1);
      count++;
    end
    check_ring_cuts(count, "after three cut frames behind a ring reset");

    // again, with REVISION read first and cut frames only while the reset is held
    assert_ring_reset();
    for (int k = 0; k < 4; k++)
      ring_post_cut_frame(8'd0, 1 + k % 3, 1);
    wait (ring_send_queue.size() == 0 && ring_byte_index == 0);
    ring_cycles(2);
    ring_reads_across_release('{ADDRESS_REVISION, ADDRESS_RING_CUTS}, '{REVISION, 8'h00}, "after a second ring reset");

    // lone valid pulses through the release of the ring reset are counted once the domain is out of
    // reset, which software clears with a write of 0x04
    for (int alignment = 0; alignment < 2; alignment++) begin
      assert_ring_reset();
      ring_pulses_across_release(6, 7, alignment == 0, counted);
      check_ring_cuts(counted, "after lone valid pulses through the release of a ring reset");
      register_write(ADDRESS_RING_CUTS, 8'($urandom));
      check_ring_cuts(0, "after the write that software makes after a ring reset");
    end

    wait_status_bit(STATUS_LOADED, 1'b1, 100);
    wait_shots(16, 20000);
    check_all_correct(16);
    check_status(sticky_expected(0, 0, 0, 0), sticky_mask(), "after the resets");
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
      "ring_reset": begin
        run_ring_reset();
        ring_cuts_resets();
      end
      "underrun": begin
        watchdog_ns = 100000;
        run_underrun();
        tile_stall_at_full_rate();
        landing_after_stalls();
      end
      "held_pass": begin
        watchdog_ns = held_watchdog_ns();
        held_pass_sweep();
      end
      "strobe256":     run_strobe256();
      "slow_strobe":   run_slow_strobe();
      "backpressure": begin
        run_backpressure();
        density_gaps_at_full_rate();
      end
      "commit":        run_commit();
      "edges":         run_edges();
      "double_strobe": begin
        run_double_strobe();
        strobe_after_last_shot();
      end
      "reload":        run_reload();
      "framing": begin
        run_framing();
        ring_cuts_counting();
      end
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule
