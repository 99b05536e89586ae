// Configuration shadow

module rtr_config_shadow
  import rtr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          copy_request,
  input  node_config_t                  hold_config,
  input  credit_limit_t [NUM_PORTS-1:0] hold_limit,
  output logic                          copy_ack,
  output node_config_t                  node_config,
  output credit_limit_t [NUM_PORTS-1:0] limit,
  output logic                          core_ready
);

  logic request_seen;
  logic load;
  logic shadow_clk;
  logic reset_first;
  logic reset_late;

  // Take the core reset through two flops for the handshake. Its assertion
  // is asynchronous, and the acknowledge must rise or stay low cleanly.
  always_ff @(posedge clk) begin
    reset_first <= rst;
    reset_late <= reset_first;
  end

  // Bring the request across from pclk. The hold register does not change
  // while the request is up, so the shadow below takes it as qualified data.
  // The handshake flops have no reset. They follow the request, which the
  // APB reset clears, so a core reset never drops an acknowledge that pclk
  // can still see.
  rtr_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(copy_request),
    .sync_out(request_seen)
  );

  // Land one copy for each request, outside a core reset
  assign load = request_seen & ~copy_ack & ~reset_late;

  // Acknowledge
  always_ff @(posedge clk) begin
    copy_ack <= load | (copy_ack & request_seen);
  end

  // Shadow
  rtr_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (rst) begin
      node_config <= CONFIG_DEFAULT;
      limit <= {NUM_PORTS{LIMIT_DEFAULT}};
    end else begin
      node_config <= hold_config;
      limit <= hold_limit;
    end
  end

  // Ready from the first copy after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
    end else if (load) begin
      core_ready <= 1'b1;
    end
  end

endmodule
