module dss_config_transfer
  import dss_pkg::*;
#(
  parameter logic [CFG_BITS-1:0] RESET_CONFIG
) (
  input  logic clk_ring,
  input  logic rst_ring,
  input  logic transfer_start,
  input  logic [CFG_BITS-1:0] held_config,
  output logic transfer_busy,
  output logic reload_request,
  output logic [6:0] ring_status,
  input  logic clk_core,
  input  logic rst_core,
  input  logic [4:0] status_sticky,
  output logic [CFG_BITS-1:0] cfg_word,
  output logic cfg_loaded
);

  logic cfg_request;
  logic cfg_request_sync;
  logic cfg_ack;
  logic cfg_ack_sync;
  logic status_request;
  logic status_request_sync;
  logic status_ack;
  logic status_ack_sync;

  // synchronizers are not reset, so a side leaving reset sees the other side's handshake as it
  // stands and cannot take a request that is already high for a rise
  dss_sync u_cfg_request_sync (
    .clk(clk_core),
    .rst(1'b0),
    .async_in(cfg_request),
    .sync_out(cfg_request_sync)
  );

  dss_sync u_cfg_ack_sync (
    .clk(clk_ring),
    .rst(1'b0),
    .async_in(cfg_ack),
    .sync_out(cfg_ack_sync)
  );

  dss_sync u_status_request_sync (
    .clk(clk_core),
    .rst(1'b0),
    .async_in(status_request),
    .sync_out(status_request_sync)
  );

  dss_sync u_status_ack_sync (
    .clk(clk_ring),
    .rst(1'b0),
    .async_in(status_ack),
    .sync_out(status_ack_sync)
  );

  // configuration request, ring side
  logic transfer_active;
  logic transfer_end;

  assign transfer_end = transfer_active && !cfg_request && !cfg_ack_sync;
  assign transfer_busy = transfer_active || cfg_ack_sync;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      cfg_request <= 1'b0;
      transfer_active <= 1'b0;
    end else if (transfer_start) begin
      cfg_request <= 1'b1;
      transfer_active <= 1'b1;
    end else if (cfg_request && cfg_ack_sync) begin
      cfg_request <= 1'b0;
    end else if (transfer_end) begin
      transfer_active <= 1'b0;
    end
  end

  // acknowledges follow the synchronized request in core reset too, so that a core reset never
  // stalls the ring side, and a request that rises during the reset is acknowledged without a load
  always_ff @(posedge clk_core) begin
    cfg_ack <= cfg_request_sync;
    status_ack <= status_request_sync;
  end

  // core copy
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      cfg_word <= RESET_CONFIG;
      cfg_loaded <= 1'b0;
    end else if (cfg_request_sync && !cfg_ack) begin
      cfg_word <= held_config;
      cfg_loaded <= 1'b1;
    end
  end

  // held status, not reset and written only on a fresh request, so it stays stable while the ring samples it
  logic [6:0] status_held;

  always_ff @(posedge clk_core) begin
    if (status_request_sync && !status_ack) begin
      status_held <= {!rst_core && !cfg_loaded, cfg_loaded, status_sticky};
    end
  end

  // status request, ring side, repeated without pause
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      status_request <= 1'b0;
      ring_status <= 7'd0;
      reload_request <= 1'b0;
    end else if (status_request && status_ack_sync) begin
      status_request <= 1'b0;
      ring_status <= status_held;
      reload_request <= status_held[6];
    end else begin
      if (!status_request && !status_ack_sync) begin
        status_request <= 1'b1;
      end
      // a word sampled before the load still asks for a reload, so the request is dropped
      // when a transfer ends and only a later word can raise it again
      if (transfer_end) begin
        reload_request <= 1'b0;
      end
    end
  end

endmodule
