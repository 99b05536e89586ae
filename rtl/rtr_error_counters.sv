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
  logic stale;
  logic load;
  logic snapshot_clk;
  logic reset_first;
  logic reset_late;

  // Take the core reset through two flops. Its assertion is asynchronous,
  // and a load on that edge could catch the counts half cleared.
  always_ff @(posedge clk) begin
    reset_first <= rst;
    reset_late <= reset_first;
  end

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
        .enable((|error_amount[kind][port]) | reset_late),
        .test_enable(scan_en),
        .gated_clk(counter_clk)
      );

      assign sum = {1'b0, count} + (COUNTER_BITS+1)'(error_amount[kind][port]);

      always_ff @(posedge counter_clk) begin
        if (reset_late) begin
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
  // request is up. The snapshot changes only at a load, and the next load
  // waits for a new request, which pclk raises only once it has seen the
  // acknowledge fall. The handshake flops have no reset. They follow the
  // request, which the APB reset clears, so a core reset never drops an
  // acknowledge that pclk can still see.
  rtr_sync u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .async_in(counter_request),
    .sync_out(request_seen)
  );

  // Take one snapshot for each request, outside a core reset
  assign load = request_seen & ~counter_ack & ~reset_late;

  // Acknowledge
  always_ff @(posedge clk) begin
    counter_ack <= load | (counter_ack & request_seen);
  end

  // Mark the snapshot as an error when a core reset came while its request
  // was up. The reset only sets this flag, so the snapshot and its error bit
  // change at a load alone.
  always_ff @(posedge clk) begin
    if (reset_late) begin
      stale <= 1'b1;
    end else if (~request_seen) begin
      stale <= 1'b0;
    end
  end

  // Snapshot of the selected count
  rtr_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counts[counter_select];
    snapshot_error <= stale;
  end

endmodule
