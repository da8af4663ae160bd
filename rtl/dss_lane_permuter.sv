module dss_lane_permuter
  import dss_pkg::*;
#(
  localparam int PART_BITS = $clog2(BEATS_PER_ROW),
  localparam int ADDRESS_BITS = $clog2(SHOT_WORDS / 2)
) (
  input  logic clk_half,
  input  logic rst_n,

  input  logic dose_valid,
  input  logic dose_first,
  input  logic [PART_BITS-1:0] dose_part,
  input  logic dose_mirror,
  input  logic dose_pair,
  input  logic [COLUMNS-1:0][SLOTS-1:0] pass_value,
  input  logic dose_skip,
  input  logic dose_skip_pair,

  output logic word_valid,
  output logic [ADDRESS_BITS-1:0] word_address,
  output logic word_pair,
  output logic [LANE_WIDTH-1:0] word_even,
  output logic [LANE_WIDTH-1:0] word_odd,
  output logic word_skip,
  output logic word_skip_pair
);

  logic [BEATS_PER_ROW-1:0][SLOTS-1:0][COLUMNS-1:0] row;
  logic [SLOTS-1:0][COLUMNS-1:0] placed;
  logic [PART_BITS-1:0] target;
  logic [SLOTS-1:0][LANE_WIDTH-1:0] slot_word;
  logic [1:0][LANE_WIDTH-1:0] upper_slots;
  logic row_first;
  logic row_done;

  // a mirrored beat is reversed and lands in the opposite part of the row
  assign target = dose_mirror ? PART_BITS'(BEATS_PER_ROW - 1) - dose_part : dose_part;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int beam = 0; beam < COLUMNS; beam++) begin
        placed[slot][beam] = dose_mirror ? pass_value[COLUMNS - 1 - beam][slot] : pass_value[beam][slot];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    for (int part = 0; part < BEATS_PER_ROW; part++) begin
      if (dose_valid && target == PART_BITS'(part)) begin
        row[part] <= placed;
      end
    end
    if (dose_valid && dose_part == '0) begin
      row_first <= dose_first;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int part = 0; part < BEATS_PER_ROW; part++) begin
        slot_word[slot][part*COLUMNS+:COLUMNS] = row[part][slot];
      end
    end
  end

  // slots 0 and 1 are written in the cycle after the row is complete, slots 2 and 3 in the next
  assign row_done = dose_valid && dose_part == PART_BITS'(BEATS_PER_ROW - 1);

  always_ff @(posedge clk_half) begin
    upper_slots <= slot_word[3:2];
  end

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_address <= '0;
      word_skip <= 1'b0;
    end else begin
      word_valid <= row_done || (word_valid && !word_address[0]);
      if (row_done) begin
        word_address <= row_first ? '0 : word_address + 1'b1;
      end else if (word_valid && !word_address[0]) begin
        word_address[0] <= 1'b1;
      end
      word_skip <= dose_skip;
    end
  end

  always_ff @(posedge clk_half) begin
    word_skip_pair <= dose_skip_pair;
    if (row_done) begin
      word_pair <= dose_pair;
    end
  end

  assign word_even = word_address[0] ? upper_slots[0] : slot_word[0];
  assign word_odd = word_address[0] ? upper_slots[1] : slot_word[1];

endmodule
