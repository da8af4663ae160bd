// Rectification of the released ring node for RING_CUTS and REVISION 2, on the
// nets that the routed top already has. The register outputs arrive inverted,
// as the flops drive only QN. The ring output register's new D inputs differ
// from the released ones only when the read branch is taken at 0x03 or 0x04,
// where the released read data are 0x01 and 0x00.
module ring_cuts_patch (
  input  logic       ring_in_valid,
  input  logic       last_valid_n,
  input  logic       at_command_n,
  input  logic       at_address_n,
  input  logic       at_data_n,
  input  logic       frame_execute_n,
  input  logic       frame_write_n,
  input  logic [7:0] frame_address_n,
  input  logic       rst_ring_n,
  input  logic [3:0] ring_cuts_n,
  input  logic [3:0] out_next,
  output logic [3:0] ring_cuts_next,
  output logic [3:0] out_next_patched
);

  logic [3:0] count;
  logic [7:0] address;
  logic cut;
  logic read_selected;
  logic clear;
  logic at_revision;
  logic at_cuts;
  logic [3:0] carry;

  assign count = ~ring_cuts_n;
  assign address = ~frame_address_n;

  // cut frame: a command, address or data byte due without valid
  assign cut = !ring_in_valid && !(at_command_n && at_address_n && at_data_n);

  // the read branch of the output register: data byte, no hop or command byte
  assign read_selected = ring_in_valid && !at_data_n && !frame_execute_n && frame_write_n
    && !last_valid_n && at_command_n;
  assign clear = !rst_ring_n
    || (ring_in_valid && !at_data_n && !frame_execute_n && !frame_write_n && address == 8'h04);
  assign at_revision = address == 8'h03;
  assign at_cuts = address == 8'h04;

  // saturating count
  assign carry[0] = cut && count != 4'hf;
  assign carry[1] = carry[0] && count[0];
  assign carry[2] = carry[1] && count[1];
  assign carry[3] = carry[2] && count[2];
  assign ring_cuts_next = clear ? 4'd0 : count ^ carry;

  assign out_next_patched[0] = (out_next[0] && !(read_selected && at_revision)) || (read_selected && at_cuts && count[0]);
  assign out_next_patched[1] = out_next[1] || (read_selected && at_revision) || (read_selected && at_cuts && count[1]);
  assign out_next_patched[2] = out_next[2] || (read_selected && at_cuts && count[2]);
  assign out_next_patched[3] = out_next[3] || (read_selected && at_cuts && count[3]);

endmodule
