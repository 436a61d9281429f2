module vxc_ring_cdc
  import vxc_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  config_t ring_config,
  output status_t ring_status,
  input  logic clk,
  input  logic rst_n,
  input  logic config_fetch,
  output logic config_valid,
  output config_t config_word,
  input  status_t core_status
);

  localparam config_t RESET_CONFIG = config_legal_default();

  // configuration handshake, ring side
  logic config_request;
  logic config_request_ring;
  logic config_acknowledge;
  config_t config_holding;

  vxc_sync u_config_request_sync (
    .clk(ring_clk),
    .async_in(config_request),
    .sync_out(config_request_ring)
  );

  // the holding register follows the ring registers only while the handshake is idle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_acknowledge <= 1'b0;
      config_holding <= RESET_CONFIG;
    end else begin
      if (config_request_ring) begin
        config_acknowledge <= 1'b1;
      end else begin
        config_acknowledge <= 1'b0;
      end
      if (~config_request_ring & ~config_acknowledge) begin
        config_holding <= ring_config;
      end
    end
  end

  // configuration handshake, core side
  logic config_acknowledge_core;
  logic config_pending;

  vxc_sync u_config_acknowledge_sync (
    .clk(clk),
    .async_in(config_acknowledge),
    .sync_out(config_acknowledge_core)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b0;
      config_valid <= 1'b0;
      config_word <= RESET_CONFIG;
    end else begin
      config_valid <= 1'b0;
      if (config_fetch) begin
        config_pending <= 1'b1;
      end
      if (config_pending & ~config_request & ~config_acknowledge_core) begin
        config_request <= 1'b1;
        config_pending <= config_fetch;
      end
      if (config_request & config_acknowledge_core) begin
        config_request <= 1'b0;
        config_valid <= 1'b1;
        config_word <= config_holding;
      end
    end
  end

  // status handshake, core side. A core reset drops the request, but the ring side may still hold the request
  // from before the reset in its synchronizer, take the holding register and acknowledge it. The holding register
  // is therefore not reset, and after the reset the core raises its first request only once STATUS_HOLDOFF more
  // cycles have passed: by then, with the ring_clk period at most ten clk periods (doc/spec.rst, Resets), the ring
  // side has taken its last word from before the reset and that acknowledge has reached the core, so the holding
  // register changes only while the handshake is idle and no acknowledge from before the reset completes a new
  // request.
  localparam int STATUS_HOLDOFF = 31;

  logic status_request;
  logic status_acknowledge;
  logic status_acknowledge_core;
  logic [4:0] status_holdoff;
  logic status_load;
  status_t status_holding;

  vxc_sync u_status_acknowledge_sync (
    .clk(clk),
    .async_in(status_acknowledge),
    .sync_out(status_acknowledge_core)
  );

  assign status_load = rst_n & (status_holdoff == 5'(STATUS_HOLDOFF)) & ~status_request & ~status_acknowledge_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      status_holdoff <= '0;
    end else begin
      if (status_holdoff != 5'(STATUS_HOLDOFF)) begin
        status_holdoff <= status_holdoff + 5'd1;
      end
      if (status_load) begin
        status_request <= 1'b1;
      end else if (status_request & status_acknowledge_core) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_holding <= core_status;
    end
  end

  // status handshake, ring side
  logic status_request_ring;

  vxc_sync u_status_request_sync (
    .clk(ring_clk),
    .async_in(status_request),
    .sync_out(status_request_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      ring_status.applied <= RESET_CONFIG;
      ring_status.overflow_count <= '0;
      ring_status.config_error <= 1'b0;
      ring_status.phase <= PHASE_IDLE;
    end else begin
      if (status_request_ring & ~status_acknowledge) begin
        ring_status <= status_holding;
      end
      status_acknowledge <= status_request_ring;
    end
  end

endmodule
