module dss_slot_store
  import dss_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(SHOT_WORDS / 2)
) (
  input  logic clk_half,
  input  logic clk_core,
  input  logic rst_n,

  input  logic word_valid,
  input  logic [ADDRESS_BITS-1:0] word_address,
  input  logic word_pair,
  input  logic [LANE_WIDTH-1:0] word_even,
  input  logic [LANE_WIDTH-1:0] word_odd,
  input  logic word_skip,
  input  logic word_skip_pair,

  input  logic [3:0] read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [3:0][LANE_WIDTH-1:0] read_data,
  input  logic shot_start,
  input  logic shot_pair,

  output logic [1:0] pair_ready,
  output logic [1:0] pair_blank,
  output logic [1:0][7:0] fill_limit
);

  logic [1:0][7:0] filled;
  logic [1:0] filled_blank;
  logic [1:0] write_enable;
  logic shot_written;
  logic shot_begun;
  logic [1:0] written;
  logic [1:0] skipped;

  // a pair counts a shot when its last word lands or its skip passes. A late pass can finish
  // after the skip that follows it in the same pair, so the blank mark is cleared by a pass's
  // first word rather than its last, and the two counts add.
  assign shot_written = word_valid && (&word_address);
  assign shot_begun = word_valid && word_address == '0;
  assign written[0] = shot_written && !word_pair;
  assign written[1] = shot_written && word_pair;
  assign skipped[0] = word_skip && !word_skip_pair;
  assign skipped[1] = word_skip && word_skip_pair;

  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      filled <= '0;
      filled_blank <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        filled[pair] <= filled[pair] + 8'(written[pair]) + 8'(skipped[pair]);
        if (skipped[pair]) begin
          filled_blank[pair] <= 1'b1;
        end else if (shot_begun && word_pair == pair[0]) begin
          filled_blank[pair] <= 1'b0;
        end
      end
    end
  end

  // the next shot of a pair is there when its filled count reaches the limit, which is one
  // more than the shots the reader has started from it
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fill_limit <= {8'd1, 8'd1};
      pair_ready <= '0;
      pair_blank <= '0;
    end else begin
      if (shot_start) begin
        fill_limit[shot_pair] <= fill_limit[shot_pair] + 8'd1;
      end
      for (int pair = 0; pair < 2; pair++) begin
        pair_ready[pair] <= filled[pair] == fill_limit[pair];
      end
      pair_blank <= filled_blank;
    end
  end

  // memories, word 2a in the even member and 2a+1 in the odd member at address a
  assign write_enable[0] = word_valid && !word_pair;
  assign write_enable[1] = word_valid && word_pair;

  dss_ram_128x64 u_pair0_even (
    .write_clk(clk_half),
    .write_enable(write_enable[0]),
    .write_address(word_address),
    .write_data(word_even),
    .read_clk(clk_core),
    .read_enable(read_enable[0]),
    .read_address(read_address),
    .read_data(read_data[0])
  );

  dss_ram_128x64 u_pair0_odd (
    .write_clk(clk_half),
    .write_enable(write_enable[0]),
    .write_address(word_address),
    .write_data(word_odd),
    .read_clk(clk_core),
    .read_enable(read_enable[1]),
    .read_address(read_address),
    .read_data(read_data[1])
  );

  dss_ram_128x64 u_pair1_even (
    .write_clk(clk_half),
    .write_enable(write_enable[1]),
    .write_address(word_address),
    .write_data(word_even),
    .read_clk(clk_core),
    .read_enable(read_enable[2]),
    .read_address(read_address),
    .read_data(read_data[2])
  );

  dss_ram_128x64 u_pair1_odd (
    .write_clk(clk_half),
    .write_enable(write_enable[1]),
    .write_address(word_address),
    .write_data(word_odd),
    .read_clk(clk_core),
    .read_enable(read_enable[3]),
    .read_address(read_address),
    .read_data(read_data[3])
  );

endmodule
