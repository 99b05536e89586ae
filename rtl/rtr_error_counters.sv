// Error counters

module rtr_error_counters
  import rtr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [NUM_PORTS-1:0]    error_discard,
  input  logic [NUM_PORTS-1:0][1:0] error_marks,
  input  logic [NUM_PORTS-1:0]    error_overflow,
  input  logic [NUM_PORTS-1:0]    error_credit,
  input  logic                    counter_request,
  input  logic [4:0]              counter_select,
  output logic                    counter_ack,
  output logic [COUNTER_BITS-1:0] snapshot,
  output logic                    snapshot_error
);

  localparam int KINDS = 4;

  logic [KINDS-1:0][NUM_PORTS-1:0][1:0] error_amount;
  logic [NUM_PORTS*KINDS-1:0][COUNTER_BITS-1:0] counts;
  logic request_seen;
  logic fresh;
  logic load;
  logic snapshot_clk;

  // Order the kinds as their register offsets
  // A marks count can step by two, when one flit cuts a packet short and has wrong marks itself.
  always_comb begin
    for (int port = 0; port < NUM_PORTS; port++) begin
      error_amount[0][port] = {1'b0, error_discard[port]};
      error_amount[1][port] = error_marks[port];
      error_amount[2][port] = {1'b0, error_overflow[port]};
      error_amount[3][port] = {1'b0, error_credit[port]};
    end
  end

  // Saturating counters
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
      logic counter_clk;
      logic [COUNTER_BITS-1:0] count;
      logic [COUNTER_BITS:0] sum;

      rtr_clock_gate u_gate (
        .clk(clk),
        .enable((|error_amount[kind][port]) | rst),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
      );

      assign sum = {1'b0, count} + (COUNTER_BITS+1)'(error_amount[kind][port]);

      always_ff @(posedge counter_clk) begin
        if (rst) begin
          count <= '0;
        end else if (sum[COUNTER_BITS]) begin
          count <= '1;
        end else begin
          count <= sum[COUNTER_BITS-1:0];
        end
      end

      assign counts[port * KINDS + kind] = count;
    end
  end

  // Bring the read request across from pclk. The select is held while the
  // request is up, and the snapshot is held while the acknowledge is up, so
  // both sides take the other's data as qualified.
  rtr_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst(rst),
    .async_in(counter_request),
    .sync_out(request_seen)
  );

  assign load = request_seen & ~counter_ack;

  // Acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_ack <= 1'b0;
    end else begin
      counter_ack <= request_seen;
    end
  end

  // Mark the snapshot as an error from a reset until the first load after
  // it. The synchroniser resets to 1 to force that load, so that a read
  // caught by the reset ends with an error even when pclk misses the short
  // drop of core_ready or still sees the acknowledge from before.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b1;
    end else if (load) begin
      fresh <= 1'b0;
    end
  end

  // Snapshot of the selected count
  rtr_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(load | rst),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot <= '0;
      snapshot_error <= 1'b1;
    end else begin
      snapshot <= counts[counter_select];
      snapshot_error <= fresh;
    end
  end

endmodule
