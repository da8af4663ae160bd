module dss_control
  import dss_pkg::*;
(
  input  logic clk_ring,
  input  logic rst_ring,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  input  logic clk_core,
  input  logic rst_core,
  input  logic [4:0] status_sticky,
  output logic [CFG_BITS-1:0] cfg_word,
  output logic cfg_loaded
);

  // register reset values in cfg_word packing
  localparam logic [CFG_BITS-1:0] RESET_CONFIG = {
    4'd0,
    4'd0,
    2'b00,
    8'd0,
    16'h1000,
    16'h1000,
    8'd2,
    8'd8,
    8'd28,
    8'd56,
    8'd68
  };

  logic transfer_start;
  logic transfer_busy;
  logic reload_request;
  logic [6:0] ring_status;
  logic [CFG_BITS-1:0] held_config;

  dss_ring_node #(
    .RESET_CONFIG(RESET_CONFIG)
  ) u_ring_node (
    .clk_ring(clk_ring),
    .rst_ring(rst_ring),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .transfer_busy(transfer_busy),
    .reload_request(reload_request),
    .ring_status(ring_status),
    .transfer_start(transfer_start),
    .held_config(held_config)
  );

  dss_config_transfer #(
    .RESET_CONFIG(RESET_CONFIG)
  ) u_transfer (
    .clk_ring(clk_ring),
    .rst_ring(rst_ring),
    .transfer_start(transfer_start),
    .held_config(held_config),
    .transfer_busy(transfer_busy),
    .reload_request(reload_request),
    .ring_status(ring_status),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .status_sticky(status_sticky),
    .cfg_word(cfg_word),
    .cfg_loaded(cfg_loaded)
  );

endmodule
