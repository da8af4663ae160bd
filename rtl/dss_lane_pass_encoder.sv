module dss_lane_pass_encoder
  import dss_pkg::*;
(
  input  logic dose_pass,
  input  logic [COLUMNS-1:0][4:0] dose_value,
  output logic [COLUMNS-1:0][SLOTS-1:0] pass_value
);

  // pass A takes the odd unit of dose
  for (genvar beam = 0; beam < COLUMNS; beam++) begin : g_beam
    assign pass_value[beam] = dose_pass ? dose_value[beam][4:1] : 4'((6'(dose_value[beam]) + 6'd1) >> 1);
  end

endmodule
