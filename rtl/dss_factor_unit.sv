module dss_factor_unit
  import dss_pkg::*;
(
  input  logic clk_quarter,
  input  logic rst,
  input  logic density_valid,
  input  logic [63:0] density_data,
  input  logic [2:0] density_row,
  input  logic [2:0] density_index,
  input  logic density_bank,
  input  logic [39:0] factor_settings,
  output logic write_enable,
  output logic write_bank,
  output logic [4:0] write_address,
  output logic [63:0] write_data,
  output logic [2:0] maps_complete
);

  // two subtract-and-select steps take about 900 ps at the slow corner
  localparam int DIVIDER_STAGES = 8;
  localparam int LAST_ADDRESS = GRID_Y * FACTOR_WORDS_PER_ROW - 1;

  logic [15:0] numerator;
  logic [15:0] base;
  logic [7:0] gain;

  assign numerator = factor_settings[15:0];
  assign base = factor_settings[31:16];
  assign gain = factor_settings[39:32];

  // denominators: base + ((gain * v) >> 8), with base folded into the product sum
  logic [3:0][16:0] denominators;
  logic [3:0][24:0] scaled;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      scaled[lane] = gain * density_data[16*lane +: 16] + {base, 8'd0};
    end
  end

  always_ff @(posedge clk_quarter) begin
    for (int lane = 0; lane < 4; lane++) begin
      denominators[lane] <= scaled[lane][24:8];
    end
  end

  // word address, bank and the last word of a row follow the dividers
  logic [DIVIDER_STAGES:0] valid_pipe;
  logic [DIVIDER_STAGES:0][4:0] address_pipe;
  logic [DIVIDER_STAGES:0] bank_pipe;
  logic [DIVIDER_STAGES:0] last_pipe;

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DIVIDER_STAGES-1:0], density_valid};
    end
  end

  always_ff @(posedge clk_quarter) begin
    address_pipe <= {address_pipe[DIVIDER_STAGES-1:0], 5'(density_row * 5) + 5'(density_index)};
    bank_pipe <= {bank_pipe[DIVIDER_STAGES-1:0], density_bank};
    last_pipe <= {last_pipe[DIVIDER_STAGES-1:0], density_index == 3'(FACTOR_WORDS_PER_ROW - 1)};
  end

  logic [3:0][15:0] factors;

  for (genvar lane = 0; lane < 4; lane++) begin : lane_divider
    dss_factor_divider #(
      .STAGES(DIVIDER_STAGES)
    ) u_divider (
      .clk_quarter(clk_quarter),
      .denominator(denominators[lane]),
      .numerator(numerator),
      .factor(factors[lane])
    );
  end

  // factors 17 to 19 of a row do not exist and are stored as zero
  assign write_enable = valid_pipe[DIVIDER_STAGES];
  assign write_bank = bank_pipe[DIVIDER_STAGES];
  assign write_address = address_pipe[DIVIDER_STAGES];
  assign write_data = {last_pipe[DIVIDER_STAGES] ? 48'd0 : factors[3:1], factors[0]};

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      maps_complete <= 3'd0;
    end else if (write_enable && write_address == 5'(LAST_ADDRESS)) begin
      maps_complete <= maps_complete + 3'd1;
    end
  end

endmodule
