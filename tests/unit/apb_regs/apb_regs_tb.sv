// APB register unit testbench

module apb_regs_tb
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4
);

  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic prst;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  node_config_t node_config;
  credit_limit_t [NUM_PORTS-1:0] limit;
  logic core_ready;
  logic [NUM_PORTS-1:0] error_discard = '0;
  logic [NUM_PORTS-1:0][1:0] error_marks = '0;
  logic [NUM_PORTS-1:0] error_overflow = '0;
  logic [NUM_PORTS-1:0] error_credit = '0;

  int failures = 0;
  logic [31:0] read_data;
  logic read_error;
  int read_waits;

  rtr_apb_regs #(.NUM_VCS(NUM_VCS)) dut (.*);

  // Clocks, asynchronous to each other
  always #5 pclk = ~pclk;
  always #0.588 clk = ~clk;

  // Model the APB reset synchroniser
  // presetn is asserted at once and released through two flops of pclk.
  logic [1:0] apb_reset_pclk = 2'b11;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_reset_pclk <= 2'b11;
    end else begin
      apb_reset_pclk <= {apb_reset_pclk[0], 1'b0};
    end
  end

  assign prst = apb_reset_pclk[1];

  // Name the scenario in reports
  string section_name = "start-up";
  string phase = "";
  int fired[string];

  task automatic section(input string name);
    section_name = name;
    phase = "";
    $display("apb_regs: %s", name);
  endtask

  function automatic string raised(input logic [2:0] view, input string name2, input string name1,
                                   input string name0);
    string names = "";
    if (view[2] === 1'b1) names = {names, " ", name2};
    if (view[1] === 1'b1) names = {names, " ", name1};
    if (view[0] === 1'b1) names = {names, " ", name0};
    return names;
  endfunction

  task automatic qualified_change(input int number, input string data_name, input string qualifiers,
                                  input realtime when);
    string key;
    key = $sformatf("%s, property %0d", section_name, number);
    failures++;
    fired[key]++;
    if (fired[key] <= 3) begin
      $display("  FAIL qualified data: %s changed at %0.3f ns while up:%s (%s%s)", data_name, when, qualifiers,
               section_name, phase);
    end
  endtask

  // Check qualified data against its qualifiers
  // Sample 1 ps after every edge of either clock. Data that differs from the
  // last sample changed at the last edge, when the qualifiers still showed
  // the last sample's values.
  localparam int HOLD_BITS = $bits(node_config_t) + NUM_PORTS * $bits(credit_limit_t);

  logic [COUNTER_BITS:0] snapshot_last;
  logic [2:0] counter_ack_last;
  logic [4:0] select_last;
  logic [2:0] counter_request_last;
  logic [HOLD_BITS-1:0] hold_last;
  logic [2:0] copy_request_last;
  realtime edge_last;

  always @(posedge clk or posedge pclk) begin
    logic [COUNTER_BITS:0] snapshot_now;
    logic [HOLD_BITS-1:0] hold_now;
    #0.001;
    snapshot_now = {dut.u_error_counters.snapshot, dut.u_error_counters.snapshot_error};
    hold_now = {dut.hold_config, dut.hold_limit};

    if (snapshot_now !== snapshot_last && (|counter_ack_last) === 1'b1) begin
      qualified_change(1, "snapshot/snapshot_error", raised(counter_ack_last, "counter_ack",
                       "u_counter_ack_sync.first_stage", "counter_ack_seen"), edge_last);
    end
    if (dut.counter_select !== select_last && (|counter_request_last) === 1'b1) begin
      qualified_change(2, "counter_select", raised(counter_request_last, "counter_request",
                       "u_error_counters.u_request_sync.first_stage", "u_error_counters.request_seen"), edge_last);
    end
    if (hold_now !== hold_last && (|copy_request_last) === 1'b1) begin
      qualified_change(3, "hold_config/hold_limit", raised(copy_request_last, "copy_request",
                       "u_config_shadow.u_request_sync.first_stage", "u_config_shadow.request_seen"), edge_last);
    end

    snapshot_last = snapshot_now;
    counter_ack_last = {dut.counter_ack, dut.u_counter_ack_sync.first_stage, dut.counter_ack_seen};
    select_last = dut.counter_select;
    counter_request_last = {dut.counter_request, dut.u_error_counters.u_request_sync.first_stage,
                            dut.u_error_counters.request_seen};
    hold_last = hold_now;
    copy_request_last = {dut.copy_request, dut.u_config_shadow.u_request_sync.first_stage,
                         dut.u_config_shadow.request_seen};
    edge_last = $realtime - 0.001;
  end

  // Check counter read outcomes at the pins
  // A read ends with PSLVERR and PRDATA 0, or without PSLVERR and with a
  // count that the counter held at some instant between setup and completion.
  // Counts stop being collected when the core reset rises, because a read
  // that the reset reaches before it completes must end with PSLVERR.
  logic read_armed = 1'b0;
  logic read_open = 1'b0;
  logic read_reset;
  logic [4:0] read_index;
  logic [COUNTER_BITS-1:0] read_held[$];
  int counter_reads = 0;
  int counter_read_errors = 0;

  task automatic read_outcome();
    logic legal = 1'b0;
    string held = "";
    counter_reads++;
    if (apb_pslverr === 1'b1) begin
      counter_read_errors++;
      legal = apb_prdata === 32'h0;
    end else if (apb_pslverr === 1'b0) begin
      foreach (read_held[i]) begin
        if (apb_prdata === {16'b0, read_held[i]}) legal = 1'b1;
      end
    end
    if (!legal) begin
      foreach (read_held[i]) held = {held, $sformatf(" %h", read_held[i])};
      $display("  FAIL counter read outcome at %0.3f ns: PSLVERR %b PRDATA %h, counts during the access:%s (%s%s)",
               $realtime, apb_pslverr, apb_prdata, held, section_name, phase);
      failures++;
    end
  endtask

  // Close a read when it completes, or drop it when PSEL falls first
  // PSEL falls before PREADY only when an APB reset cuts the transfer short.
  always @(negedge pclk) begin
    if (read_open && apb_psel && apb_penable && apb_pready) begin
      read_outcome();
      read_open = 1'b0;
    end else if (read_open && !apb_psel) begin
      read_open = 1'b0;
    end
    if (apb_psel && !apb_penable && !apb_pwrite && apb_paddr[1:0] == 2'b00 && apb_paddr[11:7] == 5'b00010
        && apb_paddr[6:4] != 3'd7) begin
      read_armed = 1'b1;
      read_index = apb_paddr[6:2];
    end
  end

  // Open the read at its setup edge
  always @(posedge pclk) begin
    if (read_armed) begin
      read_armed = 1'b0;
      read_open = 1'b1;
      read_reset = rst;
      read_held.delete();
      if (!rst) begin
        read_held.push_back(dut.u_error_counters.counts[read_index]);
      end
    end
  end

  always @(posedge rst) begin
    read_reset = 1'b1;
  end

  // Collect the counts held during the read
  always @(dut.u_error_counters.counts) begin
    if (read_open && !read_reset) begin
      read_held.push_back(dut.u_error_counters.counts[read_index]);
    end
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $fatal(1);
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("  FAIL %s: got %h, expected %h", what, seen, expected);
      failures++;
    end
  endtask

  // Run one APB transfer, counting wait states
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error, output int waits);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 1000) begin
        $display("  FAIL: transfer at %h never completes", address);
        $fatal(1);
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int waits;
    apb(1'b1, address, data, unused, error, waits);
    check($sformatf("write %h error", address), 32'(error), 0);
    check($sformatf("write %h waits", address), waits, 0);
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    int waits;
    apb(1'b1, address, data, unused, error, waits);
    check($sformatf("write %h refused", address), 32'(error), 1);
    check($sformatf("write %h refused data", address), unused, 0);
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    apb(1'b0, address, '0, read_data, read_error, read_waits);
    check($sformatf("read %h error", address), 32'(read_error), 0);
    check($sformatf("read %h", address), read_data, expected);
  endtask

  task automatic read_refused(input logic [11:0] address);
    apb(1'b0, address, '0, read_data, read_error, read_waits);
    check($sformatf("read %h refused", address), 32'(read_error), 1);
    check($sformatf("read %h data", address), read_data, 0);
  endtask

  task automatic commit();
    write_ok(12'h030, 32'h0000_0001);
  endtask

  task automatic wait_copied();
    int polls = 0;
    do begin
      apb(1'b0, 12'h00c, '0, read_data, read_error, read_waits);
      polls++;
    end while (read_data[1:0] != 2'b01 && polls < 100);
    check("STATUS after copy", read_data, 32'h1);
  endtask

  task automatic pulse(ref logic [NUM_PORTS-1:0] error, input int port, input int times);
    repeat (times) begin
      @(posedge clk);
      #0.1;
      error[port] = 1'b1;
      @(posedge clk);
      #0.1;
      error[port] = 1'b0;
    end
  endtask

  function automatic logic [11:0] counter_address(input int port, input int kind);
    return 12'(12'h100 + 16 * port + 4 * kind);
  endfunction

  function automatic logic [31:0] packed_node(input node_config_t value);
    return {12'b0, value.node_z, 4'b0, value.node_y, 4'b0, value.node_x};
  endfunction

  task automatic check_shadow(input logic [31:0] node, input logic [31:0] size, input logic [31:0] dateline,
                              input int port, input logic [31:0] port_limit);
    check("shadow node", {12'b0, node_config.node_z, 4'b0, node_config.node_y, 4'b0, node_config.node_x}, node);
    check("shadow size", {11'b0, node_config.size_z, 3'b0, node_config.size_y, 3'b0, node_config.size_x}, size);
    check("shadow dateline", {12'b0, node_config.dateline_z, 4'b0, node_config.dateline_y, 4'b0, node_config.dateline_x},
          dateline);
    check("shadow limit", {19'b0, limit[port].reserved, 1'b0, limit[port].total}, port_limit);
  endtask

  task automatic release_resets();
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    @(posedge clk);
    #0.1;
    rst = 1'b0;
  endtask

  // Add a known amount to one counter
  task automatic fill(ref logic [NUM_PORTS-1:0] error, input int port, input int amount);
    @(posedge clk);
    #0.1;
    error[port] = 1'b1;
    repeat (amount) @(posedge clk);
    #0.1;
    error[port] = 1'b0;
  endtask

  // Assert the core reset between edges and release it just after an edge
  task automatic core_reset(input real offset, input int width);
    #(offset);
    rst = 1'b1;
    repeat (width) @(posedge clk);
    #0.1;
    rst = 1'b0;
  endtask

  // Read DISCARD of input 3, holding 0x00FF, across a core reset
  // The read before it selects another counter, so that a select loaded in
  // the wrong phase shows as a change.
  task automatic read_through_core_reset(input bit from_ack, input int delay, input real offset, input int width);
    logic [31:0] data;
    logic error;
    int waits;
    string start = from_ack ? "counter_ack rises" : "the transfer starts";
    phase = $sformatf(", reset %0d cycles and %0.2f ns after %s, %0d cycles wide", delay, offset, start, width);
    read_expect(counter_address(0, 1), 32'h0);
    fork
      apb(1'b0, counter_address(3, 0), '0, data, error, waits);
      begin
        if (from_ack) begin
          @(posedge dut.counter_ack);
        end else begin
          @(posedge pclk);
        end
        repeat (delay) @(posedge clk);
        core_reset(offset, width);
      end
    join

    // Read again once the core is ready
    repeat (4) @(posedge pclk);
    wait_copied();
    fill(error_discard, 3, 255);
    read_expect(counter_address(3, 0), 32'h00ff);
  endtask

  // Read the same counter across an APB reset
  task automatic read_through_apb_reset(input int delay, input real offset, input int width);
    logic [31:0] data;
    logic error;
    int waits;
    phase = $sformatf(", APB reset %0d cycles and %0.2f ns after the transfer starts, %0d cycles wide", delay,
                      offset, width);
    read_expect(counter_address(0, 1), 32'h0);
    fork
      begin
        fork
          apb(1'b0, counter_address(3, 0), '0, data, error, waits);
        join_none
        @(posedge pclk);
        repeat (delay) @(posedge clk);
        #(offset);
        presetn = 1'b0;
        repeat (width) @(posedge pclk);
        disable fork;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        presetn = 1'b1;
      end
    join
    read_expect(counter_address(3, 0), 32'h00ff);
  endtask

  // Commit a new NODE across a core reset
  task automatic copy_through_core_reset(input int delay, input real offset, input int width,
                                         input logic [3:0] node);
    phase = $sformatf(", reset %0d cycles and %0.2f ns after copy_request rises, %0d cycles wide", delay, offset,
                      width);
    fork
      begin
        write_ok(12'h000, {28'b0, node});
        commit();
      end
      begin
        @(posedge dut.copy_request);
        repeat (delay) @(posedge clk);
        core_reset(offset, width);
      end
    join

    // Expect the new NODE from the start-up copy
    repeat (4) @(posedge pclk);
    wait_copied();
    check_shadow({28'b0, node}, 32'h0010_1010, 32'h000f_0707, 6, 32'h0540);
    read_expect(counter_address(3, 0), 32'h0);
  endtask

  // Commit NODE 6 over NODE 5 across an APB reset
  task automatic copy_through_apb_reset(input int delay, input real offset, input int width);
    phase = "";
    write_ok(12'h004, 32'h0010_1010);
    write_ok(12'h000, 32'h0000_0005);
    commit();
    wait_copied();
    check("shadow node before the APB reset", packed_node(node_config), 32'h5);

    phase = $sformatf(", APB reset %0d cycles and %0.2f ns after copy_request rises, %0d cycles wide", delay,
                      offset, width);
    fork
      begin
        fork
          begin
            write_ok(12'h000, 32'h0000_0006);
            commit();
          end
        join_none
        @(posedge dut.copy_request);
        repeat (delay) @(posedge clk);
        #(offset);
        presetn = 1'b0;
        repeat (width) @(posedge pclk);
        disable fork;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        presetn = 1'b1;
      end
    join

    // Accept the old copy or the new one, never the reset values
    if (packed_node(node_config) != 32'h5 && packed_node(node_config) != 32'h6) begin
      $display("  FAIL APB reset in copy%s: node %h", phase, packed_node(node_config));
      failures++;
    end
    check("shadow size after APB reset in copy",
          {11'b0, node_config.size_z, 3'b0, node_config.size_y, 3'b0, node_config.size_x}, 32'h0010_1010);
    check("core_ready through APB reset in copy", 32'(core_ready), 1);
    read_expect(12'h000, 32'h0);
    read_expect(counter_address(3, 0), 32'h00ff);
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    int waits;
    int reads_before;
    int errors_before;
    real offsets[4] = '{0.1, 0.35, 0.65, 0.95};
    int core_widths[3] = '{6, 9, 30};
    int apb_widths[2] = '{5, 8};
    int copies = 0;

    // Start from both resets
    section("reset and start-up copy");
    release_resets();
    wait_copied();
    check("core_ready", 32'(core_ready), 1);
    check_shadow(32'h0, 32'h00100808, 32'h000f0707, 0, 32'h0540);

    section("reset values");
    read_expect(12'h000, 32'h0);
    read_expect(12'h004, 32'h00100808);
    read_expect(12'h008, 32'h000f0707);
    for (int port = 0; port < NUM_PORTS; port++) begin
      read_expect(12'(12'h010 + 4 * port), 32'h0540);
    end
    for (int port = 0; port < NUM_PORTS; port++) begin
      for (int kind = 0; kind < 4; kind++) begin
        read_expect(counter_address(port, kind), 32'h0);
      end
    end

    section("writes reach the core only with COMMIT");
    write_ok(12'h000, 32'hfff3_f2f1);
    write_ok(12'h004, 32'h0004_0a03);
    write_ok(12'h008, 32'h0003_0902);
    write_ok(12'h01c, 32'h0000_0c30);
    read_expect(12'h000, 32'h0003_0201);
    read_expect(12'h004, 32'h0004_0a03);
    read_expect(12'h008, 32'h0003_0902);
    read_expect(12'h01c, 32'h0000_0c30);
    read_expect(12'h00c, 32'h1);
    repeat (20) @(posedge pclk);
    check_shadow(32'h0, 32'h00100808, 32'h000f0707, 3, 32'h0540);
    write_ok(12'h030, 32'hffff_fffe);
    read_expect(12'h030, 32'h0);
    read_expect(12'h00c, 32'h1);
    repeat (20) @(posedge pclk);
    check_shadow(32'h0, 32'h00100808, 32'h000f0707, 3, 32'h0540);
    commit();
    read_expect(12'h00c, 32'h3);
    wait_copied();
    check_shadow(32'h0003_0201, 32'h0004_0a03, 32'h0003_0902, 3, 32'h0c30);

    section("COMMIT during a copy sends one more copy");
    write_ok(12'h000, 32'h0000_0001);
    commit();
    write_ok(12'h000, 32'h0000_0002);
    commit();
    read_expect(12'h00c, 32'h3);
    wait_copied();
    check("node after two commits", packed_node(node_config), 32'h2);
    write_ok(12'h000, 32'h0003_0201);
    commit();
    wait_copied();

    section("refused accesses");
    write_refused(12'h004, 32'h0004_0a00);
    write_refused(12'h004, 32'h0011_0a03);
    write_refused(12'h004, 32'h0004_1103);
    write_refused(12'h010, 32'h0000_0440);
    write_refused(12'h010, 32'h0000_0541);
    write_refused(12'h010, {19'b0, 5'd8, 1'b0, 7'(8 * NUM_VCS - 1)});
    write_refused(12'h00c, 32'h0000_0003);
    write_refused(12'h100, 32'h0000_0001);
    write_refused(12'h02c, 32'h0000_0001);
    write_refused(12'h034, 32'h0000_0001);
    write_refused(12'h031, 32'h0000_0001);
    read_refused(12'h02c);
    read_refused(12'h034);
    read_refused(12'h001);
    read_refused(12'h170);
    read_refused(12'h17c);
    read_refused(12'h200);
    read_expect(12'h004, 32'h0004_0a03);
    read_expect(12'h010, 32'h0540);
    write_ok(12'h010, {19'b0, 5'd8, 1'b0, 7'(8 * NUM_VCS)});
    read_expect(12'h010, {19'b0, 5'd8, 1'b0, 7'(8 * NUM_VCS)});
    write_ok(12'h010, 32'h0000_0540);

    section("NODE writes against SIZE");
    for (int shift = 0; shift < 24; shift += 8) begin
      logic [31:0] node;
      logic [31:0] size;
      logic [31:0] edge_node;
      logic [4:0] ring;
      node = 32'h0003_0201;
      size = 32'h0004_0a03;
      ring = size[shift+:5];

      // Refuse a coordinate at the size and above it
      edge_node = node;
      edge_node[shift+:4] = 4'(ring);
      write_refused(12'h000, edge_node);
      read_expect(12'h000, node);
      edge_node[shift+:4] = 4'(ring + 1);
      write_refused(12'h000, edge_node);
      read_expect(12'h000, node);
      edge_node[shift+:4] = 4'd15;
      write_refused(12'h000, edge_node);
      read_expect(12'h000, node);
      read_expect(12'h004, size);

      // Accept the last coordinate of the ring
      edge_node[shift+:4] = 4'(ring - 1);
      write_ok(12'h000, edge_node);
      read_expect(12'h000, edge_node);
      write_ok(12'h000, node);
    end

    section("SIZE writes against NODE");
    write_ok(12'h004, 32'h0010_1010);
    write_ok(12'h000, 32'h000b_0a09);
    for (int shift = 0; shift < 24; shift += 8) begin
      logic [31:0] size;
      logic [31:0] edge_size;
      logic [3:0] coordinate;
      size = 32'h0010_1010;
      coordinate = 4'(32'h000b_0a09 >> shift);

      // Refuse a size at the coordinate and below it
      edge_size = size;
      edge_size[shift+:5] = {1'b0, coordinate};
      write_refused(12'h004, edge_size);
      read_expect(12'h004, size);
      edge_size[shift+:5] = {1'b0, coordinate} - 5'd1;
      write_refused(12'h004, edge_size);
      read_expect(12'h004, size);
      edge_size[shift+:5] = 5'd1;
      write_refused(12'h004, edge_size);
      read_expect(12'h004, size);
      read_expect(12'h000, 32'h000b_0a09);

      // Accept a size one above the coordinate
      edge_size[shift+:5] = {1'b0, coordinate} + 5'd1;
      write_ok(12'h004, edge_size);
      read_expect(12'h004, edge_size);
      write_ok(12'h004, size);
    end

    // Send the result to the core, then take the earlier values back
    commit();
    wait_copied();
    check_shadow(32'h000b_0a09, 32'h0010_1010, 32'h0003_0902, 3, 32'h0c30);
    write_ok(12'h000, 32'h0003_0201);
    write_ok(12'h004, 32'h0004_0a03);
    commit();
    wait_copied();
    check_shadow(32'h0003_0201, 32'h0004_0a03, 32'h0003_0902, 3, 32'h0c30);

    section("error counters");
    pulse(error_discard, 2, 3);
    pulse(error_credit, 6, 5);
    pulse(error_overflow, 0, 1);
    read_expect(counter_address(2, 0), 32'd3);
    if (read_waits < 2 || read_waits > 8) begin
      $display("  FAIL counter read waits %0d", read_waits);
      failures++;
    end
    $display("  counter read took %0d wait states", read_waits);
    read_expect(counter_address(6, 3), 32'd5);
    read_expect(counter_address(0, 2), 32'd1);
    read_expect(counter_address(2, 1), 32'd0);
    @(posedge clk);
    #0.1;
    error_marks[4] = 2'd2;
    repeat (3) @(posedge clk);
    #0.1;
    error_marks[4] = 2'd1;
    @(posedge clk);
    #0.1;
    error_marks[4] = 2'd0;
    read_expect(counter_address(4, 1), 32'd7);
    @(posedge clk);
    #0.1;
    error_marks[5] = 2'd2;
    repeat (40000) @(posedge clk);
    #0.1;
    error_marks[5] = 2'd0;
    read_expect(counter_address(5, 1), 32'd65535);

    section("counter read while the core is in reset");
    @(posedge clk);
    #0.1;
    rst = 1'b1;
    repeat (2) @(posedge pclk);
    read_refused(counter_address(5, 1));
    apb(1'b0, 12'h00c, '0, data, error, waits);
    check("STATUS in core reset", data[0], 0);
    read_expect(12'h000, 32'h0003_0201);
    @(posedge clk);
    #0.1;
    rst = 1'b0;
    wait_copied();
    check("core_ready after core reset", 32'(core_ready), 1);
    check_shadow(32'h0003_0201, 32'h0004_0a03, 32'h0003_0902, 3, 32'h0c30);
    read_expect(counter_address(5, 1), 32'd0);

    section("core reset during each phase of a counter read");
    for (int delay = 0; delay < 70; delay++) begin
      fork
        apb(1'b0, counter_address(2, 0), '0, data, error, waits);
        begin
          @(posedge pclk);
          repeat (delay) @(posedge clk);
          #0.1;
          rst = 1'b1;
          repeat (5) @(posedge clk);
          #0.1;
          rst = 1'b0;
        end
      join
      if (!(error && data == 0) && !(!error && data == 2)) begin
        $display("  FAIL core reset after %0d cycles: error %b data %h", delay, error, data);
        failures++;
      end
      repeat (4) @(posedge pclk);
      wait_copied();
      pulse(error_discard, 2, 2);
      read_expect(counter_address(2, 0), 32'd2);
    end

    section("core reset during each phase of a copy");
    write_ok(12'h004, 32'h0004_0a10);
    for (int delay = 0; delay < 100; delay++) begin
      fork
        begin
          write_ok(12'h000, 32'(delay % 16));
          commit();
        end
        begin
          @(posedge pclk);
          repeat (delay) @(posedge clk);
          #0.1;
          rst = 1'b1;
          repeat (3) @(posedge clk);
          #0.1;
          rst = 1'b0;
        end
      join
      repeat (4) @(posedge pclk);
      wait_copied();
      check("node after core reset in copy", packed_node(node_config), 32'(delay % 16));
    end

    section("APB reset during each phase of a copy");
    write_ok(12'h000, 32'h0000_0005);
    commit();
    wait_copied();
    for (int delay = 0; delay < 100; delay++) begin
      fork
        begin
          write_ok(12'h000, 32'h0000_0006);
          commit();
        end
      join_none
      @(posedge pclk);
      repeat (delay) @(posedge clk);
      #0.1;
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      disable fork;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      presetn = 1'b1;
      if (packed_node(node_config) != 32'h5 && packed_node(node_config) != 32'h6) begin
        $display("  FAIL APB reset after %0d cycles: node %h", delay, packed_node(node_config));
        failures++;
      end
      read_expect(12'h000, 32'h0);
      repeat (10) @(posedge pclk);
      check("core ready after APB reset", 32'(core_ready), 1);
      write_ok(12'h000, 32'h0000_0005);
      commit();
      wait_copied();
      check("node after APB reset", packed_node(node_config), 32'h5);
    end

    section("APB reset alone keeps the shadow");
    write_ok(12'h000, 32'h0000_0007);
    commit();
    wait_copied();
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1;
    presetn = 1'b1;
    read_expect(12'h000, 32'h0);
    apb(1'b0, 12'h00c, '0, data, error, waits);
    check("STATUS after APB reset", data, 32'h1);
    repeat (40) @(posedge pclk);
    check("node kept after APB reset", packed_node(node_config), 32'h7);
    write_ok(12'h000, 32'h0000_0002);
    write_ok(12'h004, 32'h0004_0a03);
    repeat (40) @(posedge pclk);
    check("node kept until COMMIT", packed_node(node_config), 32'h7);
    commit();
    wait_copied();
    check_shadow(32'h2, 32'h0004_0a03, 32'h000f0707, 0, 32'h0540);

    section("access in the first cycle after the APB reset");
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    fork
      begin
        #1;
        presetn = 1'b1;
      end
      apb(1'b0, 12'h004, '0, data, error, waits);
    join
    check("first read data", data, 32'h00100808);
    check("first read error", 32'(error), 0);
    $display("  first access after reset took %0d wait states", waits);

    section("APB reset during a counter read");
    pulse(error_discard, 2, 2);
    for (int delay = 0; delay < 8; delay++) begin
      fork
        apb(1'b0, counter_address(2, 0), '0, data, error, waits);
      join_none
      repeat (delay + 1) @(posedge pclk);
      #1;
      presetn = 1'b0;
      repeat (3) @(posedge pclk);
      disable fork;
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      presetn = 1'b1;
      read_expect(counter_address(2, 0), 32'd2);
    end

    section("SIZE first, then NODE beyond the reset size");
    @(posedge pclk);
    #1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1;
    presetn = 1'b1;
    read_expect(12'h000, 32'h0);
    read_expect(12'h004, 32'h0010_0808);
    write_refused(12'h000, 32'h0000_090c);
    read_expect(12'h000, 32'h0);
    write_ok(12'h004, 32'h0010_0a0d);
    write_ok(12'h000, 32'h0000_090c);
    read_expect(12'h000, 32'h0000_090c);
    read_expect(12'h004, 32'h0010_0a0d);
    commit();
    wait_copied();
    check_shadow(32'h0000_090c, 32'h0010_0a0d, 32'h000f0707, 0, 32'h0540);

    section("core reset at each phase of a counter read, from its start");
    reads_before = counter_reads;
    errors_before = counter_read_errors;
    fill(error_discard, 3, 255);
    for (int delay = 0; delay <= 40; delay++) begin
      foreach (offsets[step]) begin
        foreach (core_widths[width]) begin
          read_through_core_reset(1'b0, delay, offsets[step], core_widths[width]);
        end
      end
    end
    $display("  %0d counter reads, %0d ended with PSLVERR", counter_reads - reads_before,
             counter_read_errors - errors_before);

    section("core reset at each phase of a counter read, from its acknowledge");
    reads_before = counter_reads;
    errors_before = counter_read_errors;
    for (int delay = 0; delay <= 60; delay++) begin
      foreach (offsets[step]) begin
        foreach (core_widths[width]) begin
          read_through_core_reset(1'b1, delay, offsets[step], core_widths[width]);
        end
      end
    end
    $display("  %0d counter reads, %0d ended with PSLVERR", counter_reads - reads_before,
             counter_read_errors - errors_before);

    section("APB reset at each phase of a counter read");
    reads_before = counter_reads;
    errors_before = counter_read_errors;
    for (int delay = 0; delay <= 80; delay++) begin
      foreach (offsets[step]) begin
        foreach (apb_widths[width]) begin
          read_through_apb_reset(delay, offsets[step], apb_widths[width]);
        end
      end
    end
    $display("  %0d counter reads, %0d ended with PSLVERR", counter_reads - reads_before,
             counter_read_errors - errors_before);

    section("core reset at each phase of a copy, from its request");
    write_ok(12'h004, 32'h0010_1010);
    for (int delay = 0; delay <= 60; delay++) begin
      foreach (offsets[step]) begin
        foreach (core_widths[width]) begin
          copy_through_core_reset(delay, offsets[step], core_widths[width], 4'(copies % 15 + 1));
          copies++;
        end
      end
    end

    section("APB reset at each phase of a copy, from its request");
    fill(error_discard, 3, 255);
    for (int delay = 0; delay <= 60; delay++) begin
      foreach (offsets[step]) begin
        foreach (apb_widths[width]) begin
          copy_through_apb_reset(delay, offsets[step], apb_widths[width]);
        end
      end
    end
    phase = "";

    foreach (fired[key]) begin
      $display("apb_regs: %s: qualified data changed %0d times", key, fired[key]);
    end

    if (failures == 0) begin
      $display("apb_regs: PASS");
    end else begin
      $display("apb_regs: FAIL (%0d checks)", failures);
    end
    $finish;
  end

endmodule
