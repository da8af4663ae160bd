// ring_cuts_patch on the spare kinds, balanced so that five spare groups hold it: the
// NOR, NAND and AND beyond what a group holds go on AOI22, OAI22 and AO22 cells with paired
// inputs
module ring_cuts_patch_cells (
  input  ring_in_valid,
  input  last_valid_n,
  input  at_command_n,
  input  at_address_n,
  input  at_data_n,
  input  frame_execute_n,
  input  frame_write_n,
  input  [7:0] frame_address_n,
  input  rst_ring_n,
  input  [3:0] ring_cuts_n,
  input  [3:0] out_next,
  output [3:0] ring_cuts_next,
  output [3:0] out_next_patched
);

  wire high_nonzero_76, high_nonzero_54, high_zero, address_high_n;
  wire low_nonzero, low_four, low_ones, low_three;
  wire data_executed, data_valid_n, frame_base, read_pair_n, read_frame;
  wire read_base, read_cuts, read_revision, read_revision_n;
  wire cuts_write_n, write_cuts_n, clear;
  wire quiet_command_address, quiet, cut;
  wire count_low_n, count_mid_n, not_saturated, increment_n, increment;
  wire carry_1, carry_2, carry_3;
  wire flip_0, flip_1, flip_2, flip_3;
  wire [3:0] count;
  wire valid, clear_buffered, count_0_n;
  wire out_next_1_revision;

  // The ring input's tap, the clear and the first count bit reach gates in several groups
  // through long wires, which the flop and the small gates drive too slowly, so each goes
  // through a spare buffer.
  BUFx4f_ASAP7_75t_R valid_buffer (.A(ring_in_valid), .Y(valid));
  BUFx4f_ASAP7_75t_R count_0_buffer (.A(ring_cuts_n[0]), .Y(count_0_n));

  // address 0x03 and 0x04
  NAND2x1_ASAP7_75t_R address_76 (.A(frame_address_n[7]), .B(frame_address_n[6]), .Y(high_nonzero_76));
  NAND2x1_ASAP7_75t_R address_54 (.A(frame_address_n[5]), .B(frame_address_n[4]), .Y(high_nonzero_54));
  NOR2x1_ASAP7_75t_R address_7to4 (.A(high_nonzero_76), .B(high_nonzero_54), .Y(high_zero));
  NAND2x1_ASAP7_75t_R address_7to3 (.A(high_zero), .B(frame_address_n[3]), .Y(address_high_n));
  NAND2x1_ASAP7_75t_R address_10_zero (.A(frame_address_n[1]), .B(frame_address_n[0]), .Y(low_nonzero));
  NOR2x1_ASAP7_75t_R address_100 (.A(frame_address_n[2]), .B(low_nonzero), .Y(low_four));
  NOR2x1_ASAP7_75t_R address_10_ones (.A(frame_address_n[1]), .B(frame_address_n[0]), .Y(low_ones));
  AND2x2_ASAP7_75t_R address_011 (.A(frame_address_n[2]), .B(low_ones), .Y(low_three));

  // data byte of an executed frame at 0x03 or 0x04
  NOR2x1_ASAP7_75t_R data_execute (.A(at_data_n), .B(frame_execute_n), .Y(data_executed));
  NAND2x1_ASAP7_75t_R data_valid (.A(valid), .B(data_executed), .Y(data_valid_n));
  AOI22x1_ASAP7_75t_R base (.A1(address_high_n), .A2(address_high_n), .B1(data_valid_n), .B2(data_valid_n), .Y(frame_base));

  // the output register's read branch: a read, not a hop or command byte
  OAI22x1_ASAP7_75t_R read_pair (.A1(frame_write_n), .A2(frame_write_n), .B1(at_command_n), .B2(at_command_n), .Y(read_pair_n));
  AOI22x1_ASAP7_75t_R read_select (.A1(read_pair_n), .A2(read_pair_n), .B1(last_valid_n), .B2(last_valid_n), .Y(read_frame));
  AND2x2_ASAP7_75t_R read_at_low (.A(frame_base), .B(read_frame), .Y(read_base));
  AND2x2_ASAP7_75t_R read_at_four (.A(read_base), .B(low_four), .Y(read_cuts));
  AND2x2_ASAP7_75t_R read_at_three (.A(read_base), .B(low_three), .Y(read_revision));
  INVx1_ASAP7_75t_R read_at_three_n (.A(read_revision), .Y(read_revision_n));

  // clear on a ring reset or a write to 0x04
  NAND2x1_ASAP7_75t_R write_at_four (.A(frame_base), .B(low_four), .Y(cuts_write_n));
  OR2x2_ASAP7_75t_R write_cuts (.A(cuts_write_n), .B(frame_write_n), .Y(write_cuts_n));
  NAND2x1_ASAP7_75t_R clear_cuts (.A(rst_ring_n), .B(write_cuts_n), .Y(clear));
  BUFx4f_ASAP7_75t_R clear_buffer (.A(clear), .Y(clear_buffered));

  // a command, address or data byte due without valid
  AND2x2_ASAP7_75t_R quiet_ca (.A(at_command_n), .B(at_address_n), .Y(quiet_command_address));
  AO22x1_ASAP7_75t_R quiet_all (.A1(quiet_command_address), .A2(at_data_n), .B1(quiet_command_address), .B2(at_data_n), .Y(quiet));
  NOR2x1_ASAP7_75t_R cut_frame (.A(valid), .B(quiet), .Y(cut));

  // saturating count
  OR2x2_ASAP7_75t_R count_10 (.A(count_0_n), .B(ring_cuts_n[1]), .Y(count_low_n));
  OR2x2_ASAP7_75t_R count_210 (.A(count_low_n), .B(ring_cuts_n[2]), .Y(count_mid_n));
  OR2x2_ASAP7_75t_R count_3210 (.A(count_mid_n), .B(ring_cuts_n[3]), .Y(not_saturated));
  NAND2x1_ASAP7_75t_R increment_gate (.A(cut), .B(not_saturated), .Y(increment_n));
  INVx1_ASAP7_75t_R increment_inv (.A(increment_n), .Y(increment));
  NOR2x1_ASAP7_75t_R carry_into_1 (.A(increment_n), .B(count_0_n), .Y(carry_1));
  NOR2x1_ASAP7_75t_R carry_into_2 (.A(increment_n), .B(count_low_n), .Y(carry_2));
  NOR2x1_ASAP7_75t_R carry_into_3 (.A(increment_n), .B(count_mid_n), .Y(carry_3));
  XOR2x1_ASAP7_75t_R sum_0 (.A(count_0_n), .B(increment), .Y(flip_0));
  XOR2x1_ASAP7_75t_R sum_1 (.A(ring_cuts_n[1]), .B(carry_1), .Y(flip_1));
  XOR2x1_ASAP7_75t_R sum_2 (.A(ring_cuts_n[2]), .B(carry_2), .Y(flip_2));
  XOR2x1_ASAP7_75t_R sum_3 (.A(ring_cuts_n[3]), .B(carry_3), .Y(flip_3));
  NOR2x1_ASAP7_75t_R next_0 (.A(clear_buffered), .B(flip_0), .Y(ring_cuts_next[0]));
  NOR2x1_ASAP7_75t_R next_1 (.A(clear_buffered), .B(flip_1), .Y(ring_cuts_next[1]));
  AOI22x1_ASAP7_75t_R next_2 (.A1(clear_buffered), .A2(clear_buffered), .B1(flip_2), .B2(flip_2), .Y(ring_cuts_next[2]));
  AOI22x1_ASAP7_75t_R next_3 (.A1(clear_buffered), .A2(clear_buffered), .B1(flip_3), .B2(flip_3), .Y(ring_cuts_next[3]));

  // read data: 0x04 reads the count, 0x03 reads 2 in place of 1
  INVx1_ASAP7_75t_R count_0 (.A(count_0_n), .Y(count[0]));
  INVx1_ASAP7_75t_R count_1 (.A(ring_cuts_n[1]), .Y(count[1]));
  INVx1_ASAP7_75t_R count_2 (.A(ring_cuts_n[2]), .Y(count[2]));
  INVx1_ASAP7_75t_R count_3 (.A(ring_cuts_n[3]), .Y(count[3]));
  AO22x1_ASAP7_75t_R out_0 (.A1(out_next[0]), .A2(read_revision_n), .B1(read_cuts), .B2(count[0]), .Y(out_next_patched[0]));
  OR2x2_ASAP7_75t_R out_1_revision (.A(out_next[1]), .B(read_revision), .Y(out_next_1_revision));
  AO22x1_ASAP7_75t_R out_1 (.A1(read_cuts), .A2(count[1]), .B1(out_next_1_revision), .B2(out_next_1_revision), .Y(out_next_patched[1]));
  AO22x1_ASAP7_75t_R out_2 (.A1(read_cuts), .A2(count[2]), .B1(out_next[2]), .B2(out_next[2]), .Y(out_next_patched[2]));
  AO22x1_ASAP7_75t_R out_3 (.A1(read_cuts), .A2(count[3]), .B1(out_next[3]), .B2(out_next[3]), .Y(out_next_patched[3]));

endmodule
