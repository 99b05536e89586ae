// Error counters

module rtr_error_counters
  import rtr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic [NUM_PORTS-1:0]    error_discard,
  input  logic [NUM_PORTS-1:0]    error_marks,
  input  logic [NUM_PORTS-1:0]    error_overflow,
  input  logic [NUM_PORTS-1:0]    error_credit,
  input  logic                    counter_request,
  input  logic [4:0]              counter_select,
  output logic                    counter_ack,
  output logic [COUNTER_BITS-1:0] snapshot,
  output logic                    snapshot_error
);

  localparam int KINDS = 4;

  logic [KINDS-1:0][NUM_PORTS-1:0] error_pulse;
  logic [NUM_PORTS*KINDS-1:0][COUNTER_BITS-1:0] counts;
  logic request_seen;
  logic fresh;
  logic load;
  logic snapshot_clk;

  // Order the kinds as their register offsets
  assign error_pulse = {error_credit, error_overflow, error_marks, error_discard};

  // Saturating counters
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    for (genvar kind = 0; kind < KINDS; kind++) begin : g_kind
      logic counter_clk;
      logic [COUNTER_BITS-1:0] count;

      rtr_clock_gate u_gate (
        .clk(clk),
        .enable(error_pulse[kind][port] | rst),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (rst) begin
          count <= '0;
        end else if (~&count) begin
          count <= count + 1'b1;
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
