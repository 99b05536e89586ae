// APB registers

module rtr_apb_regs
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic                          pclk,
  input  logic                          prst,
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  // Bits outside the register fields are ignored on writes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,

  output node_config_t                  node_config,
  output credit_limit_t [NUM_PORTS-1:0] limit,
  output logic                          core_ready,

  input  logic [NUM_PORTS-1:0]          error_discard,
  input  logic [NUM_PORTS-1:0][1:0]     error_marks,
  input  logic [NUM_PORTS-1:0]          error_overflow,
  input  logic [NUM_PORTS-1:0]          error_credit
);

  // Register words
  localparam logic [9:0] WORD_NODE = 10'h000;
  localparam logic [9:0] WORD_SIZE = 10'h001;
  localparam logic [9:0] WORD_DATELINE = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_LIMIT_FIRST = 10'h004;
  localparam logic [9:0] WORD_LIMIT_LAST = 10'h00a;
  localparam logic [9:0] WORD_COMMIT = 10'h00c;
  localparam logic [4:0] WORD_COUNTER_BLOCK = 5'b00010;

  logic [1:0] settle;
  logic live;
  logic core_ready_seen;
  logic copy_ack;
  logic copy_ack_seen;
  logic counter_ack;
  logic counter_ack_seen;
  logic [COUNTER_BITS-1:0] snapshot;
  logic snapshot_error;

  logic [3:0] node_x;
  logic [3:0] node_y;
  logic [3:0] node_z;
  logic [4:0] size_x;
  logic [4:0] size_y;
  logic [4:0] size_z;
  logic [3:0] dateline_x;
  logic [3:0] dateline_y;
  logic [3:0] dateline_z;
  credit_limit_t [NUM_PORTS-1:0] limit_value;
  node_config_t config_value;

  logic serve;
  logic [9:0] word;
  logic aligned;
  logic hit_node;
  logic hit_size;
  logic hit_dateline;
  logic hit_status;
  logic hit_limit;
  logic hit_commit;
  logic hit_counter;
  logic unmapped;
  logic [2:0] limit_port;
  logic node_ok;
  logic size_ok;
  logic limit_ok;
  logic [4:0] write_size_x;
  logic [4:0] write_size_y;
  logic [4:0] write_size_z;
  logic [6:0] write_total;
  logic [4:0] write_reserved;
  logic [7:0] reserved_sum;
  logic write_error;
  logic write_ok;
  logic commit;
  logic counter_read;
  logic config_read;
  logic access_error;
  logic [31:0] read_value;
  logic copy_busy;

  logic counter_request;
  logic [4:0] counter_select;
  logic counter_idle;
  logic counter_start;
  logic counter_retry;
  logic counter_done;
  logic counter_abort;

  logic copy_request;
  logic copy_pending;
  logic copy_idle;
  logic copy_start;
  node_config_t hold_config;
  credit_limit_t [NUM_PORTS-1:0] hold_limit;

  logic node_clk;
  logic size_clk;
  logic dateline_clk;
  logic hold_clk;

  // Hold off accesses and copies for two cycles after the APB reset, until
  // the synchronisers below hold samples taken after it. The clk side drops
  // any old acknowledge within a few clk cycles, well inside this time.
  always_ff @(posedge pclk) begin
    if (prst) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign live = settle[1];

  // Synchronisers from clk. Each carries one independent level: the core's
  // ready state (low while it is in reset or waiting for a copy) and the two
  // acknowledges.
  rtr_sync u_ready_sync (
    .clk(pclk),
    .rst(prst),
    .async_in(core_ready),
    .sync_out(core_ready_seen)
  );

  rtr_sync u_copy_ack_sync (
    .clk(pclk),
    .rst(prst),
    .async_in(copy_ack),
    .sync_out(copy_ack_seen)
  );

  rtr_sync u_counter_ack_sync (
    .clk(pclk),
    .rst(prst),
    .async_in(counter_ack),
    .sync_out(counter_ack_seen)
  );

  // Serve a transfer in its setup cycle, or later in its access phase when
  // the reset or a counter handshake still in progress held it back
  assign serve = live & apb_psel & (~apb_penable | (~apb_pready & ~counter_request));

  // Decode
  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign hit_node = aligned & (word == WORD_NODE);
  assign hit_size = aligned & (word == WORD_SIZE);
  assign hit_dateline = aligned & (word == WORD_DATELINE);
  assign hit_status = aligned & (word == WORD_STATUS);
  assign hit_limit = aligned & (word >= WORD_LIMIT_FIRST) & (word <= WORD_LIMIT_LAST);
  assign hit_commit = aligned & (word == WORD_COMMIT);
  assign hit_counter = aligned & (word[9:5] == WORD_COUNTER_BLOCK) & (word[4:2] != 3'd7);
  assign unmapped = ~(hit_node | hit_size | hit_dateline | hit_status | hit_limit | hit_commit | hit_counter);
  assign limit_port = 3'(word - WORD_LIMIT_FIRST);

  // Check written values
  assign write_size_x = apb_pwdata[4:0];
  assign write_size_y = apb_pwdata[12:8];
  assign write_size_z = apb_pwdata[20:16];
  assign node_ok = ({1'b0, apb_pwdata[3:0]} < size_x)
                 & ({1'b0, apb_pwdata[11:8]} < size_y)
                 & ({1'b0, apb_pwdata[19:16]} < size_z);

  // A size above the node coordinate is never 0, so the same compare refuses a size of 0
  assign size_ok = (write_size_x > {1'b0, node_x}) & (write_size_x <= 5'd16)
                 & (write_size_y > {1'b0, node_y}) & (write_size_y <= 5'd16)
                 & (write_size_z > {1'b0, node_z}) & (write_size_z <= 5'd16);

  assign write_total = apb_pwdata[6:0];
  assign write_reserved = apb_pwdata[12:8];
  assign reserved_sum = 8'(NUM_VCS) * {3'b000, write_reserved};
  assign limit_ok = (write_reserved >= 5'(MAX_LENGTH)) & (write_total <= 7'(SLOTS))
                  & (reserved_sum <= {1'b0, write_total});

  assign write_error = hit_status | hit_counter | (hit_node & ~node_ok) | (hit_size & ~size_ok) | (hit_limit & ~limit_ok);

  // Classify the transfer
  assign write_ok = serve & apb_pwrite & ~unmapped & ~write_error;
  assign commit = write_ok & hit_commit & apb_pwdata[0];
  assign counter_read = serve & ~apb_pwrite & hit_counter;
  assign config_read = serve & ~apb_pwrite & ~unmapped & ~hit_counter;
  assign access_error = serve & (unmapped | (apb_pwrite & write_error) | (counter_read & ~core_ready_seen));

  // Counter read handshake, four-phase
  assign counter_idle = ~counter_request & ~counter_ack_seen;
  assign counter_start = counter_read & core_ready_seen & counter_idle;
  assign counter_retry = counter_read & core_ready_seen & ~counter_idle;
  assign counter_done = counter_request & counter_ack_seen & core_ready_seen;
  assign counter_abort = counter_request & ~core_ready_seen;

  always_ff @(posedge pclk) begin
    if (prst) begin
      counter_request <= 1'b0;
    end else if (counter_start) begin
      counter_request <= 1'b1;
    end else if (counter_done | counter_abort) begin
      counter_request <= 1'b0;
    end
  end

  // Keep the select through an APB reset, since the core can still take a
  // snapshot with it in the clk cycles after the request falls
  always_ff @(posedge pclk) begin
    if (counter_start) begin
      counter_select <= word[4:0];
    end
  end

  // Read data
  // A copy counts as busy from the cycle in which it starts, since a start-up copy can start in
  // the cycle in which a finished copy's handshake goes idle.
  assign copy_busy = copy_start | copy_pending | copy_request | copy_ack_seen;

  always_comb begin
    read_value = '0;
    if (hit_node) begin
      read_value[3:0] = node_x;
      read_value[11:8] = node_y;
      read_value[19:16] = node_z;
    end
    if (hit_size) begin
      read_value[4:0] = size_x;
      read_value[12:8] = size_y;
      read_value[20:16] = size_z;
    end
    if (hit_dateline) begin
      read_value[3:0] = dateline_x;
      read_value[11:8] = dateline_y;
      read_value[19:16] = dateline_z;
    end
    if (hit_status) begin
      read_value[0] = core_ready_seen;
      read_value[1] = copy_busy;
    end
    if (hit_limit) begin
      read_value[6:0] = limit_value[limit_port].total;
      read_value[12:8] = limit_value[limit_port].reserved;
    end
  end

  // APB response
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= live & ~counter_start & ~counter_retry
                  & ~(counter_request & ~counter_done & ~counter_abort);
      apb_pslverr <= access_error | counter_abort | (counter_done & snapshot_error);
      if (config_read) begin
        apb_prdata <= read_value;
      end else if (counter_done & ~snapshot_error) begin
        apb_prdata <= {16'b0, snapshot};
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // Configuration registers
  rtr_clock_gate u_node_gate (
    .clk(pclk),
    .enable((write_ok & hit_node) | prst),
    .test_enable(scan_en),
    .gated_clk(node_clk)
  );

  always_ff @(posedge node_clk) begin
    if (prst) begin
      node_x <= CONFIG_DEFAULT.node_x;
      node_y <= CONFIG_DEFAULT.node_y;
      node_z <= CONFIG_DEFAULT.node_z;
    end else begin
      node_x <= apb_pwdata[3:0];
      node_y <= apb_pwdata[11:8];
      node_z <= apb_pwdata[19:16];
    end
  end

  rtr_clock_gate u_size_gate (
    .clk(pclk),
    .enable((write_ok & hit_size) | prst),
    .test_enable(scan_en),
    .gated_clk(size_clk)
  );

  always_ff @(posedge size_clk) begin
    if (prst) begin
      size_x <= CONFIG_DEFAULT.size_x;
      size_y <= CONFIG_DEFAULT.size_y;
      size_z <= CONFIG_DEFAULT.size_z;
    end else begin
      size_x <= write_size_x;
      size_y <= write_size_y;
      size_z <= write_size_z;
    end
  end

  rtr_clock_gate u_dateline_gate (
    .clk(pclk),
    .enable((write_ok & hit_dateline) | prst),
    .test_enable(scan_en),
    .gated_clk(dateline_clk)
  );

  always_ff @(posedge dateline_clk) begin
    if (prst) begin
      dateline_x <= CONFIG_DEFAULT.dateline_x;
      dateline_y <= CONFIG_DEFAULT.dateline_y;
      dateline_z <= CONFIG_DEFAULT.dateline_z;
    end else begin
      dateline_x <= apb_pwdata[3:0];
      dateline_y <= apb_pwdata[11:8];
      dateline_z <= apb_pwdata[19:16];
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_limit
    logic limit_clk;
    credit_limit_t value;

    rtr_clock_gate u_gate (
      .clk(pclk),
      .enable((write_ok & hit_limit & (limit_port == 3'(port))) | prst),
      .test_enable(scan_en),
      .gated_clk(limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (prst) begin
        value <= LIMIT_DEFAULT;
      end else begin
        value.total <= write_total;
        value.reserved <= write_reserved;
      end
    end

    assign limit_value[port] = value;
  end

  assign config_value = {node_x, node_y, node_z, size_x, size_y, size_z, dateline_x, dateline_y, dateline_z};

  // Copy handshake, four-phase. A copy starts after a COMMIT write, and
  // whenever the core is not ready, which covers its request after a core reset.
  // A COMMIT written while a copy is in flight leaves one more copy pending.
  assign copy_idle = ~copy_request & ~copy_ack_seen;
  assign copy_start = live & copy_idle & (copy_pending | ~core_ready_seen);

  always_ff @(posedge pclk) begin
    if (prst) begin
      copy_pending <= 1'b0;
    end else begin
      copy_pending <= commit | (copy_pending & ~copy_start);
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      copy_request <= 1'b0;
    end else if (copy_start) begin
      copy_request <= 1'b1;
    end else if (copy_ack_seen) begin
      copy_request <= 1'b0;
    end
  end

  // Hold register. It loads only when a copy starts and has no reset, because
  // the core can still be loading its shadow from it in the few clk cycles
  // after an APB reset drops the request.
  rtr_clock_gate u_hold_gate (
    .clk(pclk),
    .enable(copy_start),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_config <= config_value;
    hold_limit <= limit_value;
  end

  // Core side
  rtr_config_shadow u_config_shadow (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .copy_request(copy_request),
    .hold_config(hold_config),
    .hold_limit(hold_limit),
    .copy_ack(copy_ack),
    .node_config(node_config),
    .limit(limit),
    .core_ready(core_ready)
  );

  rtr_error_counters u_error_counters (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .error_discard(error_discard),
    .error_marks(error_marks),
    .error_overflow(error_overflow),
    .error_credit(error_credit),
    .counter_request(counter_request),
    .counter_select(counter_select),
    .counter_ack(counter_ack),
    .snapshot(snapshot),
    .snapshot_error(snapshot_error)
  );

endmodule
