module dss_ring_node
  import dss_pkg::*;
#(
  parameter logic [CFG_BITS-1:0] RESET_CONFIG
) (
  input  logic clk_ring,
  input  logic rst_ring,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic transfer_busy,
  input  logic reload_request,
  input  logic [6:0] ring_status,
  output logic transfer_start,
  output logic [CFG_BITS-1:0] held_config
);

  // byte position, found from the idle cycle before every frame
  logic last_valid;
  logic at_command;
  logic at_address;
  logic at_data;
  logic hop_byte;
  logic command_byte;
  logic address_byte;
  logic data_byte;

  assign hop_byte = ring_in_valid && !last_valid;
  assign command_byte = ring_in_valid && at_command;
  assign address_byte = ring_in_valid && at_address;
  assign data_byte = ring_in_valid && at_data;

  // the frame decoder has no reset, so frames keep passing through a ring reset
  always_ff @(posedge clk_ring) begin
    last_valid <= ring_in_valid;
    at_command <= hop_byte;
    at_address <= command_byte;
    at_data <= address_byte;
  end

  // frame fields
  logic frame_hit;
  logic frame_execute;
  logic frame_write;
  logic [7:0] frame_address;

  always_ff @(posedge clk_ring) begin
    if (hop_byte) begin
      frame_hit <= ring_in_data == 8'd0;
    end
    if (command_byte) begin
      frame_execute <= frame_hit && !rst_ring;
      frame_write <= ring_in_data[0];
    end
    if (address_byte) begin
      frame_address <= ring_in_data;
    end
  end

  // forward stage
  logic read_reply;
  logic done_mark;
  logic skip_mark;
  logic [7:0] read_data;

  assign read_reply = data_byte && frame_execute && !frame_write;
  assign done_mark = frame_hit && !rst_ring;
  assign skip_mark = frame_hit && rst_ring;

  always_ff @(posedge clk_ring) begin
    ring_out_valid <= ring_in_valid;
    if (hop_byte) begin
      ring_out_data <= ring_in_data - 8'd1;
    end else if (command_byte) begin
      ring_out_data <= {ring_in_data[7] | done_mark, ring_in_data[6] | skip_mark, ring_in_data[5:0]};
    end else if (read_reply) begin
      ring_out_data <= read_data;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // live registers
  logic write_enable;
  logic [CFG_BITS-1:0] live_config;

  assign write_enable = data_byte && frame_execute && frame_write;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      live_config <= RESET_CONFIG;
    end else if (write_enable) begin
      case (frame_address)
        REG_KERNEL0: live_config[7:0] <= ring_in_data;
        REG_KERNEL1: live_config[15:8] <= ring_in_data;
        REG_KERNEL2: live_config[23:16] <= ring_in_data;
        REG_KERNEL3: live_config[31:24] <= ring_in_data;
        REG_KERNEL4: live_config[39:32] <= ring_in_data;
        REG_NUM_LO: live_config[47:40] <= ring_in_data;
        REG_NUM_HI: live_config[55:48] <= ring_in_data;
        REG_BASE_LO: live_config[63:56] <= ring_in_data;
        REG_BASE_HI: live_config[71:64] <= ring_in_data;
        REG_GAIN: live_config[79:72] <= ring_in_data;
        REG_LANE: live_config[81:80] <= ring_in_data[1:0];
        REG_LANE_MIRROR: live_config[85:82] <= ring_in_data[LANES-1:0];
        REG_LANE_BLANK: live_config[89:86] <= ring_in_data[LANES-1:0];
        default: ;
      endcase
    end
  end

  // commit
  logic commit_write;
  logic committed;
  logic commit_pending;

  assign commit_write = write_enable && frame_address == REG_CONTROL && ring_in_data[0];
  assign transfer_start = !transfer_busy && (commit_pending || (committed && reload_request));

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      committed <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      if (commit_write) begin
        committed <= 1'b1;
      end
      if (commit_write) begin
        commit_pending <= 1'b1;
      end else if (transfer_start) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // held registers are not reset: the core may still be sampling them when a ring reset
  // drops the request, and they are only sent again after a commit has rewritten them
  always_ff @(posedge clk_ring) begin
    if (transfer_start && commit_pending) begin
      held_config <= live_config;
    end
  end

  // cut frames, an idle cycle where a command, address or data byte was due
  logic frame_cut;
  logic ring_cuts_clear;
  logic [3:0] ring_cuts;

  assign frame_cut = !ring_in_valid && (at_command || at_address || at_data);
  assign ring_cuts_clear = write_enable && frame_address == REG_RING_CUTS;

  // the reset stays synchronous, because the spare flops that take this count have no reset pin
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_cuts <= 4'd0;
    end else if (ring_cuts_clear) begin
      ring_cuts <= 4'd0;
    end else if (frame_cut && ring_cuts != 4'd15) begin
      ring_cuts <= ring_cuts + 4'd1;
    end
  end

  // register reads
  always_comb begin
    case (frame_address)
      REG_ID: read_data = ID_VALUE;
      REG_CONTROL: read_data = {6'd0, committed, commit_pending || transfer_busy};
      REG_STATUS: read_data = {1'b0, ring_status};
      REG_REVISION: read_data = REVISION_VALUE;
      REG_RING_CUTS: read_data = {4'd0, ring_cuts};
      REG_KERNEL0: read_data = live_config[7:0];
      REG_KERNEL1: read_data = live_config[15:8];
      REG_KERNEL2: read_data = live_config[23:16];
      REG_KERNEL3: read_data = live_config[31:24];
      REG_KERNEL4: read_data = live_config[39:32];
      REG_NUM_LO: read_data = live_config[47:40];
      REG_NUM_HI: read_data = live_config[55:48];
      REG_BASE_LO: read_data = live_config[63:56];
      REG_BASE_HI: read_data = live_config[71:64];
      REG_GAIN: read_data = live_config[79:72];
      REG_LANE: read_data = {6'd0, live_config[81:80]};
      REG_LANE_MIRROR: read_data = {4'd0, live_config[85:82]};
      REG_LANE_BLANK: read_data = {4'd0, live_config[89:86]};
      default: read_data = 8'd0;
    endcase
  end

endmodule
