// Quercus-RTR top-level testbench

`timescale 1ns/1ps

module quercus_rtr_tb;

  import rtr_model_pkg::*;
  import rtr_tb_pkg::*;

  localparam int NUM_VCS = 4;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam int APB_WAIT_LIMIT = 12;

  // Flits per cycle that every output must carry under uniform traffic
  localparam real UNIFORM_RATE = 0.6;

  // clocks and resets
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real period_ns;
  int cycle;

  // link pins, indexed by port number
  logic [6:0] rx_valid;
  logic [6:0] rx_head;
  logic [6:0] rx_tail;
  logic [6:0][1:0] rx_vc;
  logic [6:0][127:0] rx_data;
  wire [6:0] rx_credit;
  wire [6:0][1:0] rx_credit_vc;
  wire [6:0] rx_ready;
  wire [6:0] tx_valid;
  wire [6:0] tx_head;
  wire [6:0] tx_tail;
  wire [6:0][1:0] tx_vc;
  wire [6:0][127:0] tx_data;
  logic [6:0] tx_credit;
  logic [6:0][1:0] tx_credit_vc;
  logic [6:0] tx_ready;

  // APB
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  // test ports
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // Copy the class-driven pins in module processes
  // The class writes rst_n, presetn and scan_mode. Verilator 5.046 was seen to evaluate a continuous assignment fed
  // only from class writes once at time 0 (case gatesim_class_writes), which froze the netlist's reset bypass term.
  // A plain always @(x) copy was reduced to the same form, so each copy is a forever loop in an initial block.
  logic rst_n_pin;
  logic presetn_pin;
  logic scan_mode_pin;

  initial begin
    rst_n_pin = rst_n;
    forever @(rst_n) rst_n_pin = rst_n;
  end

  initial begin
    presetn_pin = presetn;
    forever @(presetn) presetn_pin = presetn;
  end

  initial begin
    scan_mode_pin = scan_mode;
    forever @(scan_mode) scan_mode_pin = scan_mode;
  end

  quercus_rtr dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .pclk(pclk),
    .presetn(presetn_pin),
    .xp_rx_valid(rx_valid[0]),
    .xp_rx_head(rx_head[0]),
    .xp_rx_tail(rx_tail[0]),
    .xp_rx_vc(rx_vc[0]),
    .xp_rx_data(rx_data[0]),
    .xp_rx_credit(rx_credit[0]),
    .xp_rx_credit_vc(rx_credit_vc[0]),
    .xp_rx_ready(rx_ready[0]),
    .xp_tx_valid(tx_valid[0]),
    .xp_tx_head(tx_head[0]),
    .xp_tx_tail(tx_tail[0]),
    .xp_tx_vc(tx_vc[0]),
    .xp_tx_data(tx_data[0]),
    .xp_tx_credit(tx_credit[0]),
    .xp_tx_credit_vc(tx_credit_vc[0]),
    .xp_tx_ready(tx_ready[0]),
    .xm_rx_valid(rx_valid[1]),
    .xm_rx_head(rx_head[1]),
    .xm_rx_tail(rx_tail[1]),
    .xm_rx_vc(rx_vc[1]),
    .xm_rx_data(rx_data[1]),
    .xm_rx_credit(rx_credit[1]),
    .xm_rx_credit_vc(rx_credit_vc[1]),
    .xm_rx_ready(rx_ready[1]),
    .xm_tx_valid(tx_valid[1]),
    .xm_tx_head(tx_head[1]),
    .xm_tx_tail(tx_tail[1]),
    .xm_tx_vc(tx_vc[1]),
    .xm_tx_data(tx_data[1]),
    .xm_tx_credit(tx_credit[1]),
    .xm_tx_credit_vc(tx_credit_vc[1]),
    .xm_tx_ready(tx_ready[1]),
    .yp_rx_valid(rx_valid[2]),
    .yp_rx_head(rx_head[2]),
    .yp_rx_tail(rx_tail[2]),
    .yp_rx_vc(rx_vc[2]),
    .yp_rx_data(rx_data[2]),
    .yp_rx_credit(rx_credit[2]),
    .yp_rx_credit_vc(rx_credit_vc[2]),
    .yp_rx_ready(rx_ready[2]),
    .yp_tx_valid(tx_valid[2]),
    .yp_tx_head(tx_head[2]),
    .yp_tx_tail(tx_tail[2]),
    .yp_tx_vc(tx_vc[2]),
    .yp_tx_data(tx_data[2]),
    .yp_tx_credit(tx_credit[2]),
    .yp_tx_credit_vc(tx_credit_vc[2]),
    .yp_tx_ready(tx_ready[2]),
    .ym_rx_valid(rx_valid[3]),
    .ym_rx_head(rx_head[3]),
    .ym_rx_tail(rx_tail[3]),
    .ym_rx_vc(rx_vc[3]),
    .ym_rx_data(rx_data[3]),
    .ym_rx_credit(rx_credit[3]),
    .ym_rx_credit_vc(rx_credit_vc[3]),
    .ym_rx_ready(rx_ready[3]),
    .ym_tx_valid(tx_valid[3]),
    .ym_tx_head(tx_head[3]),
    .ym_tx_tail(tx_tail[3]),
    .ym_tx_vc(tx_vc[3]),
    .ym_tx_data(tx_data[3]),
    .ym_tx_credit(tx_credit[3]),
    .ym_tx_credit_vc(tx_credit_vc[3]),
    .ym_tx_ready(tx_ready[3]),
    .zp_rx_valid(rx_valid[4]),
    .zp_rx_head(rx_head[4]),
    .zp_rx_tail(rx_tail[4]),
    .zp_rx_vc(rx_vc[4]),
    .zp_rx_data(rx_data[4]),
    .zp_rx_credit(rx_credit[4]),
    .zp_rx_credit_vc(rx_credit_vc[4]),
    .zp_rx_ready(rx_ready[4]),
    .zp_tx_valid(tx_valid[4]),
    .zp_tx_head(tx_head[4]),
    .zp_tx_tail(tx_tail[4]),
    .zp_tx_vc(tx_vc[4]),
    .zp_tx_data(tx_data[4]),
    .zp_tx_credit(tx_credit[4]),
    .zp_tx_credit_vc(tx_credit_vc[4]),
    .zp_tx_ready(tx_ready[4]),
    .zm_rx_valid(rx_valid[5]),
    .zm_rx_head(rx_head[5]),
    .zm_rx_tail(rx_tail[5]),
    .zm_rx_vc(rx_vc[5]),
    .zm_rx_data(rx_data[5]),
    .zm_rx_credit(rx_credit[5]),
    .zm_rx_credit_vc(rx_credit_vc[5]),
    .zm_rx_ready(rx_ready[5]),
    .zm_tx_valid(tx_valid[5]),
    .zm_tx_head(tx_head[5]),
    .zm_tx_tail(tx_tail[5]),
    .zm_tx_vc(tx_vc[5]),
    .zm_tx_data(tx_data[5]),
    .zm_tx_credit(tx_credit[5]),
    .zm_tx_credit_vc(tx_credit_vc[5]),
    .zm_tx_ready(tx_ready[5]),
    .inj_valid(rx_valid[6]),
    .inj_head(rx_head[6]),
    .inj_tail(rx_tail[6]),
    .inj_vc(rx_vc[6]),
    .inj_data(rx_data[6]),
    .inj_credit(rx_credit[6]),
    .inj_credit_vc(rx_credit_vc[6]),
    .inj_ready(rx_ready[6]),
    .ej_valid(tx_valid[6]),
    .ej_head(tx_head[6]),
    .ej_tail(tx_tail[6]),
    .ej_vc(tx_vc[6]),
    .ej_data(tx_data[6]),
    .ej_credit(tx_credit[6]),
    .ej_credit_vc(tx_credit_vc[6]),
    .ej_ready(tx_ready[6]),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode_pin),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  rtr_scoreboard board;
  rtr_sender senders[NUM_PORTS];
  rtr_receiver receivers[NUM_PORTS];
  string test_name;
  int seed;
  bit running;
  int presetn_low;
  bit apb_fresh;
  int apb_max_waits;
  int apb_resets;
  int core_resets;
  bit apb_just_committed;
  int reset_low_cycles;

  // Run clk from the period that the run asks for
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Sample the outputs and drive the inputs in the middle of every cycle
  always @(negedge clk) begin
    bit credit;
    logic [1:0] credit_vc;
    flit_t flit;
    if (running) begin
      board.cycle = cycle;
      for (int p = 0; p < NUM_PORTS; p++) begin
        receivers[p].step(tx_valid[p], tx_head[p], tx_tail[p], tx_vc[p], tx_data[p], credit, credit_vc);
        tx_credit[p] = credit;
        tx_credit_vc[p] = credit_vc;
        tx_ready[p] = receivers[p].ready;
      end
      check_ready();
      for (int i = 0; i < NUM_PORTS; i++) begin
        if (board.checking && !board.credits_allowed && rx_credit[i] !== 1'b0)
          board.fail($sformatf("input %0d returned a credit while the core is in reset", i));
        flit = senders[i].step(board.credits_allowed && rx_credit[i] === 1'b1, rx_credit_vc[i],
                               rst_n === 1'b1 && rx_ready[i] === 1'b1);
        rx_valid[i] = flit.valid;
        rx_head[i] = flit.head;
        rx_tail[i] = flit.tail;
        rx_vc[i] = flit.vc;
        rx_data[i] = flit.data;
      end
    end
  end

  // Check the input ready pins
  function automatic void check_ready();
    reset_low_cycles = rst_n ? 0 : reset_low_cycles + 1;
    if (!board.checking)
      return;
    if (rx_ready !== '0 && rx_ready !== '1)
      board.fail($sformatf("input ready pins disagree (%b)", rx_ready));
    if (reset_low_cycles >= 2 && rx_ready !== '0)
      board.fail($sformatf("input ready pins read %b in the core reset", rx_ready));
    if (rx_ready === '1 && !board.inputs_ready) begin
      board.inputs_ready = 1;
      board.ready_rise_cycle = cycle;
    end else if (rx_ready === '0 && board.inputs_ready) begin
      board.inputs_ready = 0;
      if (rst_n && reset_low_cycles == 0 && board.ready_rise_cycle >= 0)
        board.fail("input ready pins fell without a core reset");
    end
  endfunction

  // Hold apb_pready low through an APB reset
  always @(negedge pclk) begin
    if (running) begin
      presetn_low = presetn ? 0 : presetn_low + 1;
      if (board.checking && presetn_low >= 2 && apb_pready !== 1'b0)
        board.fail("apb_pready is not low while presetn is low");
    end
  end

  // Stop a run that hangs
  // The errors run gets longer, because driving one error counter to its ceiling takes 66,535 cycles alone.
  initial begin
    string name = "";
    void'($value$plusargs("test=%s", name));
    #((name == "errors") ? 160000 : 80000);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

  // One APB transfer at a time, run by a single process so that every caller stays small
  bit apb_request;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_value;
  logic [31:0] apb_result_data;
  bit apb_result_error;
  int apb_result_waits;
  bit apb_result_aborted;
  int apb_result_start_cycle;
  int apb_result_end_cycle;

  initial begin
    apb_request = 0;
    forever begin
      wait (apb_request);
      apb_result_data = '0;
      apb_result_error = 0;
      apb_result_waits = 0;
      apb_result_aborted = 0;
      @(negedge pclk);
      if (!presetn)
        apb_result_aborted = 1;
      else begin
        apb_result_start_cycle = cycle;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_value;
        @(negedge pclk);
        apb_penable = 1'b1;
        while (presetn && apb_pready !== 1'b1 && apb_result_waits <= APB_WAIT_LIMIT) begin
          @(negedge pclk);
          if (presetn)
            apb_result_waits++;
        end

        // An APB reset abandons the transfer
        if (!presetn) begin
          apb_result_aborted = 1;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end else begin
          if (apb_result_waits > APB_WAIT_LIMIT)
            board.fail($sformatf("APB access to %h never completed", apb_request_address));
          apb_result_end_cycle = cycle;
          apb_result_data = apb_prdata;
          apb_result_error = apb_pslverr;
          if (apb_result_waits > apb_max_waits)
            apb_max_waits = apb_result_waits;
          @(negedge pclk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
      end
      apb_request = 0;
    end
  end

  // Bench procedures, kept as class methods so that the simulator does not inline them at every call
  class rtr_bench;

    // Register map
    function automatic int limit_port(logic [11:0] address);
      if (address >= REG_LIMIT && address < REG_LIMIT + 12'(4 * NUM_PORTS) && address[1:0] == 2'b00)
        return int'(address - REG_LIMIT) / 4;
      return -1;
    endfunction

    function automatic bit counter_address(logic [11:0] address);
      return address >= REG_DISCARD && address < REG_DISCARD + 12'(16 * NUM_PORTS) && address[1:0] == 2'b00;
    endfunction

    function automatic bit address_listed(logic [11:0] address);
      return address inside {REG_NODE, REG_SIZE, REG_DATELINE, REG_STATUS, REG_COMMIT} || limit_port(address) >= 0
             || counter_address(address);
    endfunction

    function automatic bit write_refused(logic [11:0] address, logic [31:0] value);
      if (address == REG_DATELINE || address == REG_COMMIT)
        return 0;
      if (address == REG_NODE)
        return !node_legal(value, board.registers.registers);
      if (address == REG_SIZE)
        return !size_legal(value, board.registers.registers);
      if (limit_port(address) >= 0)
        return !limit_legal(value, NUM_VCS);
      return 1;
    endfunction

    function automatic logic [31:0] expected_register(logic [11:0] address);
      if (address == REG_NODE)
        return node_register(board.registers.registers);
      if (address == REG_SIZE)
        return size_register(board.registers.registers);
      if (address == REG_DATELINE)
        return dateline_register(board.registers.registers);
      if (limit_port(address) >= 0)
        return limit_register(board.registers.register_limit[limit_port(address)]);
      return '0;
    endfunction

    function automatic int expected_counter(logic [11:0] address);
      int port = int'(address - REG_DISCARD) / 16;
      int count;
      case (address[3:2])
        2'd0: count = board.framing[port].discard_count;
        2'd1: count = board.framing[port].marks_count;
        2'd2: count = board.framing[port].overflow_count;
        default: count = receivers[port].credit_errors;
      endcase
      return (count > COUNTER_MAX) ? COUNTER_MAX : count;
    endfunction

    function automatic string counter_name(logic [11:0] address);
      string kinds[4] = '{"DISCARD", "MARKS", "OVERFLOW", "CREDIT"};
      return $sformatf("%s of port %0d", kinds[address[3:2]], int'(address - REG_DISCARD) / 16);
    endfunction

    // Model a register write
    function automatic void apply_write(logic [11:0] address, logic [31:0] value);
      board.registers.write(address, value);
      if (address == REG_COMMIT && value[0])
        for (int p = 0; p < NUM_PORTS; p++)
          receivers[p].add_limit(board.registers.sent_limit[p]);
    endfunction

    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] value,
                                output logic [31:0] read_data, output bit error, output int waits, output bit aborted);
      wait (!apb_request);
      apb_request_write = write;
      apb_request_address = address;
      apb_request_value = value;
      apb_request = 1;
      wait (!apb_request);
      read_data = apb_result_data;
      error = apb_result_error;
      waits = apb_result_waits;
      aborted = apb_result_aborted;
    endtask

    // Allow wait states only on the first access after an APB reset and on counter reads that go to the core
    function automatic void check_waits(logic [11:0] address, bit write, bit error, int waits, bit core_reset_during);
      if (apb_fresh) begin
        apb_fresh = 0;
        return;
      end
      if (!write && counter_address(address) && (!error || core_reset_during))
        return;
      if (waits != 0 && write)
        board.fail($sformatf("APB write of %h took %0d wait states (pslverr %0d)", address, waits, error));
      else if (waits != 0)
        board.fail($sformatf("APB read of %h took %0d wait states (pslverr %0d)", address, waits, error));
    endfunction

    task automatic reg_write(logic [11:0] address, logic [31:0] value);
      logic [31:0] read_data;
      bit error;
      int waits;
      bit aborted;
      bit refused = write_refused(address, value);
      int resets = apb_resets;
      apb_just_committed = 0;
      apb_transfer(1'b1, address, value, read_data, error, waits, aborted);
      if (aborted)
        return;
      check_waits(address, 1'b1, error, waits, 1'b0);
      if (error != refused)
        board.fail($sformatf("write of %h to %h: pslverr %0d, expected %0d", value, address, error, refused));
      // Drop a write that completed just before an APB reset, which has cleared it again
      if (!refused && resets == apb_resets)
        apply_write(address, value);
      apb_just_committed = address == REG_COMMIT && value[0] && resets == apb_resets;
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value, output bit error, output bit aborted);
      int waits;
      bit committed = apb_just_committed;
      int resets = core_resets;
      apb_just_committed = 0;
      apb_transfer(1'b0, address, '0, value, error, waits, aborted);
      if (aborted)
        return;
      check_waits(address, 1'b0, error, waits, resets != core_resets);
      if (error && value != '0)
        board.fail($sformatf("refused read of %h returned %h", address, value));

      // A copy takes several pclk cycles, so a STATUS read straight after a COMMIT still finds it pending
      if (address == REG_STATUS && committed && !aborted && !value[1])
        board.fail("STATUS shows no copy pending straight after a COMMIT write");
    endtask

    // Read a configuration register, or an unlisted offset, and compare
    task automatic check_register(logic [11:0] address);
      logic [31:0] value;
      bit error;
      bit aborted;
      reg_read(address, value, error, aborted);
      if (aborted)
        return;
      if (error == address_listed(address))
        board.fail($sformatf("read of %h: pslverr %0d", address, error));
      else if (!error && value != expected_register(address))
        board.fail($sformatf("read of %h returned %h, expected %h", address, value, expected_register(address)));
    endtask

    task automatic read_status(output bit ready, output bit busy);
      logic [31:0] value;
      bit error;
      bit aborted;
      reg_read(REG_STATUS, value, error, aborted);
      if (error || value[31:2] != '0)
        board.fail($sformatf("STATUS read returned %h with pslverr %0d", value, error));
      ready = value[0];
      busy = value[1];
    endtask

    task automatic check_counter(logic [11:0] address);
      logic [31:0] value;
      bit error;
      bit aborted;
      reg_read(address, value, error, aborted);
      if (aborted)
        board.fail($sformatf("read of %s abandoned", counter_name(address)));
      else if (error)
        board.fail($sformatf("read of %s refused", counter_name(address)));
      else if (value != 32'(expected_counter(address)))
        board.fail($sformatf("%s reads %0d, expected %0d", counter_name(address), value, expected_counter(address)));
    endtask

    task automatic check_counters();
      string expected = "";
      for (int p = 0; p < NUM_PORTS; p++)
        for (int k = 0; k < 4; k++)
          if (expected_counter(REG_DISCARD + 12'(16 * p + 4 * k)) != 0)
            expected = {expected, $sformatf(", %s %0d", counter_name(REG_DISCARD + 12'(16 * p + 4 * k)),
                                            expected_counter(REG_DISCARD + 12'(16 * p + 4 * k)))};
      $display("  cycle %0d: reading the error counters, all 0%s", cycle, expected);
      for (int p = 0; p < NUM_PORTS; p++)
        for (int k = 0; k < 4; k++)
          check_counter(REG_DISCARD + 12'(16 * p + 4 * k));
    endtask

    // Wait for the core to hold the latest configuration
    task automatic wait_copy();
      bit ready;
      bit busy;
      for (int poll = 0; poll < 50; poll++) begin
        read_status(ready, busy);
        if (ready && !busy) begin
          board.registers.landed();
          board.configuration = board.registers.shadow;
          return;
        end
      end
      board.fail("STATUS did not show a ready core with the configuration copied");
    endtask

    task automatic commit();
      reg_write(REG_COMMIT, 32'h0000_0001);
    endtask

    // Write NODE and SIZE in an order that the registers accept
    // SIZE goes first when the new node lies outside the sizes held. When the new sizes are also at or below the
    // node held, the node first moves to the lower coordinate of each dimension, which lies inside both rings.
    task automatic write_node_size(node_config_t configuration);
      logic [31:0] node = node_register(configuration);
      logic [31:0] size = size_register(configuration);
      node_config_t between = board.registers.registers;
      if (!node_legal(node, board.registers.registers) && !size_legal(size, board.registers.registers)) begin
        for (int d = 0; d < 3; d++)
          if (configuration.node[d] < between.node[d])
            between.node[d] = configuration.node[d];
        $display("  NODE through (%0d, %0d, %0d) on its way from (%0d, %0d, %0d) of %0d x %0d x %0d", between.node[0],
                 between.node[1], between.node[2], board.registers.registers.node[0], board.registers.registers.node[1],
                 board.registers.registers.node[2], board.registers.registers.size[0], board.registers.registers.size[1],
                 board.registers.registers.size[2]);
        reg_write(REG_NODE, node_register(between));
      end
      if (node_legal(node, board.registers.registers)) begin
        reg_write(REG_NODE, node);
        reg_write(REG_SIZE, size);
      end else begin
        reg_write(REG_SIZE, size);
        reg_write(REG_NODE, node);
      end
      if (board.registers.registers.node != configuration.node || board.registers.registers.size != configuration.size)
        board.fail($sformatf("bench: NODE and SIZE did not take node (%0d, %0d, %0d) of %0d x %0d x %0d",
                             configuration.node[0], configuration.node[1], configuration.node[2], configuration.size[0],
                             configuration.size[1], configuration.size[2]));
    endtask

    task automatic set_config(node_config_t configuration);
      write_node_size(configuration);
      reg_write(REG_DATELINE, dateline_register(configuration));
      commit();
      wait_copy();
    endtask

    task automatic set_limit(int port, int total, int reserved);
      limit_t limit;
      limit.total = 7'(total);
      limit.reserved = 5'(reserved);
      reg_write(REG_LIMIT + 12'(4 * port), limit_register(limit));
    endtask

    // Traffic control
    function automatic bit drained();
      if (board.undelivered() != 0)
        return 0;
      for (int p = 0; p < NUM_PORTS; p++)
        if (senders[p].busy() || senders[p].outstanding() != 0 || receivers[p].held() != 0)
          return 0;
      return 1;
    endfunction

    task automatic wait_drain(int timeout, string what);
      int waited = 0;
      while (!drained()) begin
        @(negedge clk);
        waited++;
        if (waited > timeout) begin
          board.fail($sformatf("%s: traffic did not drain in %0d cycles (%0d packets undelivered)", what, timeout,
                               board.undelivered()));
          for (int p = 0; p < NUM_PORTS; p++)
            $display("  port %0d: sender busy %0d outstanding %0d, receiver holds %0d", p, senders[p].busy(),
                     senders[p].outstanding(), receivers[p].held());
          return;
        end
      end
      repeat (4)
        @(negedge clk);
    endtask

    // Wait until no flit has left for the given number of cycles
    task automatic wait_quiet(int cycles, int timeout);
      int last = board.delivered_flits;
      int still = 0;
      for (int waited = 0; waited < timeout && still < cycles; waited++) begin
        @(negedge clk);
        if (board.delivered_flits == last)
          still++;
        else begin
          still = 0;
          last = board.delivered_flits;
        end
      end
      if (still < cycles)
        board.fail("traffic did not settle");
    endtask

    task automatic wait_cycles(int cycles);
      repeat (cycles)
        @(negedge clk);
    endtask

    function automatic void generate_traffic(int port, int output_port, int length, int vc, int input_class);
      senders[port].generate_output = output_port;
      senders[port].generate_length = length;
      senders[port].generate_vc = vc;
      senders[port].generate_class = input_class;
      senders[port].generate_on = 1;
    endfunction

    function automatic void stop_traffic();
      for (int p = 0; p < NUM_PORTS; p++)
        senders[p].generate_on = 0;
    endfunction

    function automatic void set_credit_delay(int low, int high);
      for (int p = 0; p < NUM_PORTS; p++)
        receivers[p].set_delay(low, high);
    endfunction

    // Measure flits per cycle on every output over a window
    task automatic measure(int window, output real rates[NUM_PORTS]);
      for (int p = 0; p < NUM_PORTS; p++)
        receivers[p].window_flits = 0;
      board.window_start = cycle + 1;
      board.window_end = board.window_start + window;
      while (cycle <= board.window_end)
        @(negedge clk);
      for (int p = 0; p < NUM_PORTS; p++)
        rates[p] = real'(receivers[p].window_flits) / real'(window);
      board.window_start = -1;
    endtask

    // Resets
    task automatic wait_ready();
      bit ready;
      bit busy;
      for (int poll = 0; poll < 100; poll++) begin
        read_status(ready, busy);
        if (ready && !busy) begin
          $display("  cycle %0d: core ready", cycle);
          return;
        end
      end
      board.fail("core did not become ready");
    endtask

    task automatic start_up();
      rst_n = 1'b0;
      presetn = 1'b0;
      wait_cycles(4);
      board.checking = 1;
      repeat (3)
        @(negedge pclk);
      presetn = 1'b1;
      apb_fresh = 1;
      wait_cycles(2);
      rst_n = 1'b1;
      board.outputs_allowed = 1;
      board.credits_allowed = 1;
      $display("  cycle %0d: resets released", cycle);
      wait_ready();
      if (!board.inputs_ready)
        board.fail("STATUS shows a ready core while the input ready pins read 0");
    endtask

    // Drop every packet inside the router from the expectations
    function automatic void core_reset_bookkeeping();
      for (int p = 0; p < NUM_PORTS; p++) begin
        receivers[p].link_reset();
        receivers[p].credit_errors = 0;
        senders[p].link_reset();
        board.framing[p].restart();
        board.framing[p].clear_counts();
        for (int v = 0; v < MAX_VCS; v++) begin
          board.last_tail_cycle[p][v] = -1;
          board.open_packet[p][v] = null;
        end
      end
      board.order.clear();
      foreach (board.packets[id])
        if (board.packets[id].sent && board.packets[id].expect_delivery && !board.packets[id].delivered) begin
          board.packets[id].expect_delivery = 0;
          board.expected_packets--;
        end
    endfunction

    // Pulse rst_n with the router idle
    task automatic core_reset_pulse(int cycles);
      @(negedge clk);
      core_reset_now(cycles);
    endtask

    // Pulse rst_n from this instant
    task automatic core_reset_now(int cycles);
      rst_n = 1'b0;
      core_resets++;
      apb_just_committed = 0;
      board.checking = 0;
      board.credits_allowed = 0;
      core_reset_bookkeeping();
      wait_cycles(2);
      board.checking = 1;
      board.outputs_allowed = 0;
      wait_cycles(cycles - 2);
      rst_n = 1'b1;
      board.registers.send();
      board.outputs_allowed = 1;
      board.credits_allowed = 1;
    endtask

    task automatic apb_reset_pulse();
      @(negedge pclk);
      presetn = 1'b0;
      apb_resets++;
      apb_just_committed = 0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      board.registers.apb_reset();
      repeat (3)
        @(negedge pclk);
      presetn = 1'b1;
      apb_fresh = 1;
    endtask

    // Each packet alone, every input to every output
    task automatic test_zero_load();
      rtr_packet packet;
      int length;
      $display("zero_load: one packet at a time from every input to every output");
      board.exact_latency = 1;
      for (int round = 0; round < 2; round++)
        for (int i = 0; i < NUM_PORTS; i++) begin
          for (int o = 0; o < NUM_PORTS; o++) begin
            length = (round == 0) ? (i + o) % MAX_LENGTH + 1 : board.random.between(1, MAX_LENGTH);
            packet = board.packet_to(i, o, length, board.random.below(NUM_VCS), 0);
            senders[i].send(packet);
            wait_drain(200, "zero-load packet");
          end
          $display("  round %0d input %0d: largest head latency so far %0d", round, i, board.max_head_latency);
        end
      board.exact_latency = 0;
      $display("FIGURE head_latency_cycles %0d", board.max_head_latency);
    endtask

    // Every input to its own output at full rate
    task automatic run_permutation(int shift, int length, int vc, int input_class, inout real lowest);
      real rates[NUM_PORTS];
      real phase_lowest = 2.0;
      for (int i = 0; i < NUM_PORTS; i++)
        generate_traffic(i, (i + shift) % NUM_PORTS, length, vc, input_class);
      wait_cycles(100);
      measure(400, rates);
      stop_traffic();
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (rates[p] < phase_lowest)
          phase_lowest = rates[p];
        if (rates[p] < 1.0)
          board.fail($sformatf("permutation shift %0d: output %0d carried %.4f flit per cycle", shift, p, rates[p]));
      end
      if (phase_lowest < lowest)
        lowest = phase_lowest;
      $display("  shift %0d, length %0d, VC %0d: lowest output rate %.4f", shift, length, vc, phase_lowest);
      wait_drain(2000, "permutation");
    endtask

    task automatic test_permutation();
      real lowest = 2.0;
      $display("permutation: every input sends each packet to a different output");
      run_permutation(1, 1, 0, 0, lowest);
      run_permutation(2, 0, -1, -1, lowest);
      run_permutation(4, 5, -1, 0, lowest);
      run_permutation(6, 2, 3, 1, lowest);
      run_permutation(3, 1, -1, 1, lowest);
      $display("FIGURE permutation_rate %.4f", lowest);
    endtask

    // Saturating uniform random traffic, the power workload
    task automatic test_uniform();
      real rates[NUM_PORTS];
      real mean = 0.0;
      real lowest = 2.0;
      int lowest_port = 0;
      realtime window_start_ns;
      realtime window_end_ns;
      $display("uniform: every input offers a flit whenever it has credit, outputs drawn uniformly");
      for (int i = 0; i < NUM_PORTS; i++)
        generate_traffic(i, -1, 0, -1, -1);
      wait_cycles(300);
      window_start_ns = $realtime;
      measure(2000, rates);
      window_end_ns = $realtime;
      stop_traffic();
      for (int p = 0; p < NUM_PORTS; p++) begin
        $display("  output %0d: %.4f flit per cycle", p, rates[p]);
        mean += rates[p] / NUM_PORTS;
        if (rates[p] < lowest) begin
          lowest = rates[p];
          lowest_port = p;
        end
        if (rates[p] < UNIFORM_RATE)
          board.fail($sformatf("uniform traffic: output %0d carried %.4f flit per cycle, below %.2f", p, rates[p],
                               UNIFORM_RATE));
      end
      $display("  mean %.4f, lowest %.4f on output %0d", mean, lowest, lowest_port);
      $display("FIGURE uniform_rate %.4f", mean);
      $display("FIGURE uniform_lowest_rate %.4f", lowest);
      $display("FIGURE uniform_window_start_ns %.1f", window_start_ns);
      $display("FIGURE uniform_window_end_ns %.1f", window_end_ns);
      wait_drain(3000, "uniform");
    endtask

    // Interleaved VCs, gaps inside packets and uneven credit return
    task automatic test_interleave();
      rtr_packet packet;
      $display("interleave: uniform traffic with VCs interleaved on every link and idle cycles inside packets");
      for (int i = 0; i < NUM_PORTS; i++) begin
        senders[i].interleave = 1;
        senders[i].gap_percent = 15;
        generate_traffic(i, -1, 0, -1, -1);
      end
      set_credit_delay(1, 12);
      receivers[PORT_ZP].interval = 3;
      receivers[PORT_LOCAL].interval = 2;
      wait_cycles(1500);
      $display("  cycle %0d: %0d packets delivered", cycle, board.delivered_packets);
      stop_traffic();
      wait_drain(3000, "interleave");
      receivers[PORT_ZP].interval = 1;
      receivers[PORT_LOCAL].interval = 1;
      set_credit_delay(1, 1);

      // let each head leave before its body flits arrive, then send them back to back
      for (int round = 0; round < 8; round++) begin
        for (int i = 0; i < NUM_PORTS; i++) begin
          packet = board.packet_to(i, (i + round + 1) % NUM_PORTS, 2 + round % 4, round % NUM_VCS, 0);
          senders[i].send_split(packet, round % 3 + 5);
        end
        wait_drain(300, "late body flits");
      end
      $display("  body flits arriving behind a head that has already left");

      // interleave two packets on injection
      for (int round = 0; round < 4; round++) begin
        int discards = board.framing[PORT_LOCAL].discard_count;
        int marks = board.framing[PORT_LOCAL].marks_count;
        rtr_packet first = board.packet_to(PORT_LOCAL, round, 2, 0, 0);
        rtr_packet second = board.packet_to(PORT_LOCAL, (round % 2 == 0) ? round : round + 2, 1, round < 2 ? 1 : 2,
                                            round < 2 ? 0 : 1);
        if (round % 2 == 0)
          script_order(PORT_LOCAL, '{first, second, first});
        else begin
          senders[PORT_LOCAL].script_packet(first);
          script_gap(PORT_LOCAL, 1);
          senders[PORT_LOCAL].script_packet(second);
          script_gap(PORT_LOCAL, 2);
          senders[PORT_LOCAL].script_packet(first);
        end
        wait_drain(300, "interleaved injection");
        check_delivered("interleaved injection", '{first, second});
        if (board.framing[PORT_LOCAL].discard_count != discards || board.framing[PORT_LOCAL].marks_count != marks)
          board.fail("model: interleaved injection counted an error");
        check_counter(REG_DISCARD + 12'(16 * PORT_LOCAL));
        check_counter(REG_MARKS + 12'(16 * PORT_LOCAL));
      end
      $display("  injection interleaved a 1-flit packet inside a 2-flit one, both intact, no error counted");
    endtask

    // A long packet behind a stream of one-flit packets at a congested output
    task automatic test_congestion();
      int interval = 8;
      int bound = (NUM_PORTS - 1 + MAX_LENGTH) * interval + 2 * HEAD_LATENCY + 10;
      rtr_packet packet;
      int waited;
      node_config_t configuration = CONFIG_DEFAULT;
      $display("congestion: 5-flit packets behind one-flit packets to X+ with slow credit return");
      receivers[PORT_XP].stalled = 1;
      for (int i = PORT_YP; i <= PORT_LOCAL; i++)
        generate_traffic(i, PORT_XP, 1, -1, 0);
      wait_quiet(40, 2000);
      $display("  cycle %0d: X+ downstream holds %0d flits", cycle, receivers[PORT_XP].held());
      receivers[PORT_XP].check_full(0, 1);
      receivers[PORT_XP].interval = interval;
      receivers[PORT_XP].stalled = 0;
      for (int n = 0; n < 4; n++) begin
        wait_cycles(30 + 7 * n);
        packet = board.packet_to(PORT_XM, PORT_XP, MAX_LENGTH, n % 2, 0);
        senders[PORT_XM].send(packet);
        waited = 0;
        while (!packet.delivered && waited < bound + 100) begin
          @(negedge clk);
          waited++;
        end
        if (!packet.delivered || packet.out_cycle[0] - packet.offer_cycle[0] > bound)
          board.fail($sformatf("5-flit packet %0d waited %0d cycles at the congested output, bound %0d", packet.id,
                               packet.delivered ? packet.out_cycle[0] - packet.offer_cycle[0] : waited, bound));
        else
          $display("  5-flit packet %0d left after %0d cycles (bound %0d)", packet.id,
                   packet.out_cycle[0] - packet.offer_cycle[0], bound);
      end
      stop_traffic();
      receivers[PORT_XP].interval = 1;
      wait_drain(3000, "congestion");

      // hold class 1 for room on every output and check that class 0 still leaves at once
      configuration.node = '{5'd3, 5'd3, 5'd3};
      set_config(configuration);
      for (int o = 0; o < PORT_LOCAL; o++) begin
        receivers[o].stalled = 1;
        fill_output(o, o ^ 1, 1, 54);
        wait_quiet(30, 1000);
        receivers[o].check_full(1, 1);
        for (int v = 2; v < NUM_VCS; v++) begin
          senders[o ^ 1].send(board.packet_to(o ^ 1, o, MAX_LENGTH, v, 1));
          senders[o].send(board.packet_to(o, o, MAX_LENGTH, v, 1));
        end
        wait_cycles(20);
        for (int n = 0; n < 4; n++) begin
          packet = board.packet_to(PORT_LOCAL, o, 2, -1, 0);
          senders[PORT_LOCAL].send(packet);
          waited = 0;
          while (!packet.delivered && waited < 40) begin
            @(negedge clk);
            waited++;
          end
          if (!packet.delivered || packet.out_cycle[0] - packet.offer_cycle[0] > HEAD_LATENCY + 2)
            board.fail($sformatf("output %0d held a class 0 packet for %0d cycles while class 1 lacked room", o,
                                 packet.delivered ? packet.out_cycle[0] - packet.offer_cycle[0] : waited));
        end
        receivers[o].stalled = 0;
        wait_drain(1000, "class 1 held");
      end
      $display("  class 0 kept moving on every output while class 1 waited for room");

      // stream from every input to one output and check that the grants go round all inputs
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int i = 0; i < NUM_PORTS; i++)
          generate_traffic(i, o, 1, -1, 0);
        wait_cycles(40);
        receivers[o].head_inputs.delete();
        receivers[o].record_heads = 1;
        wait_cycles(70);
        receivers[o].record_heads = 0;
        stop_traffic();
        for (int k = 0; k + NUM_PORTS <= receivers[o].head_inputs.size(); k++) begin
          bit [NUM_PORTS-1:0] inputs = '0;
          for (int n = k; n < k + NUM_PORTS; n++)
            inputs[receivers[o].head_inputs[n]] = 1'b1;
          if (inputs != '1) begin
            board.fail($sformatf("output %0d granted %0d packets in a row without serving every waiting input (%b)", o,
                                 NUM_PORTS, inputs));
            break;
          end
        end
        wait_drain(1000, "hot spot");
      end
      set_config(CONFIG_DEFAULT);
      $display("  every output served all seven inputs in turn under a hot spot");
      held_packet_case();
      hold_matrix();
      hold_against_rivals(PORT_LOCAL, PORT_ZM, 0, 3, '{PORT_XP, PORT_XM, PORT_YP, PORT_YM});
      hold_against_rivals(PORT_YM, PORT_YP, 1, 7, '{PORT_XP, PORT_XM, PORT_ZP, PORT_ZM});
      serve_release();
      class_turn();
      congested_uniform();
    endtask

    // Uniform traffic on slow credits
    task automatic congested_uniform();
      node_config_t configuration = CONFIG_DEFAULT;
      int nodes[3] = '{3, 0, 15};
      int worst = 0;
      foreach (nodes[n]) begin
        configuration.node = '{5'(nodes[n]), 5'(nodes[n] % 8), 5'(nodes[n] % 8)};
        set_config(configuration);
        for (int o = 0; o < NUM_PORTS; o++)
          receivers[o].interval = 3 + o % 3;
        for (int i = 0; i < NUM_PORTS; i++)
          generate_traffic(i, -1, 0, -1, -1);
        wait_cycles(800);
        stop_traffic();
        for (int o = 0; o < NUM_PORTS; o++)
          receivers[o].interval = 1;
        wait_drain(3000, "congested uniform traffic");
      end
      foreach (board.packets[id])
        if (board.packets[id].delivered && board.packets[id].out_cycle[0] - board.packets[id].arrival[0] > worst)
          worst = board.packets[id].out_cycle[0] - board.packets[id].arrival[0];
      set_config(CONFIG_DEFAULT);
      $display("  uniform traffic with slow credits on every output drained, largest head latency %0d cycles", worst);
    endtask

    // Hold a packet while one-flit rivals of its class have room
    // The held packet waits alone long enough for the turn to reach it, so the class is held before any rival
    // arrives. Its input sends nothing else meanwhile, so the hold must be set in cycles that follow no head read
    // at that input.
    task automatic hold_against_rivals(int holder, int output_port, int output_class, int node_y, int rival_inputs[$]);
      node_config_t configuration = CONFIG_DEFAULT;
      rtr_packet held;
      rtr_packet packet;
      rtr_packet rivals[$];
      occupancy_t base;
      int waited = 0;
      configuration.node = '{5'd3, 5'(node_y), 5'd3};
      set_config(configuration);

      // fill the class and queue the held packet
      receivers[output_port].stalled = 1;
      fill_output(output_port, PORT_XM, 0, 54);
      wait_output_quiet(output_port, 20, 1000);
      receivers[output_port].check_full(output_class, 1);
      held = board.packet_to(holder, output_port, MAX_LENGTH, 0, 0);
      if (held.route.output_class != 1'(output_class))
        board.fail($sformatf("bench: input %0d reaches output %0d in class %0d, not %0d", holder, output_port,
                             held.route.output_class, output_class));
      senders[holder].send(held);
      wait_cycles(20);

      // queue rivals on both class 0 VCs of the other inputs
      receivers[output_port].start_record(base);
      foreach (rival_inputs[n])
        for (int v = 0; v < 2; v++) begin
          packet = board.packet_to(rival_inputs[n], output_port, 1, v, 0);
          if (packet.route.output_class != 1'(output_class))
            board.fail($sformatf("bench: rival from input %0d reaches output %0d in class %0d", rival_inputs[n],
                                 output_port, packet.route.output_class));
          rivals.push_back(packet);
          senders[rival_inputs[n]].send(packet);
        end
      wait_cycles(20);

      // free two slots, which gives a rival room but not the held packet
      receivers[output_port].release_budget = 2;
      while (receivers[output_port].release_budget > 0 && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (!receivers[output_port].sure_room(output_class, 1)
          || receivers[output_port].sure_room(output_class, MAX_LENGTH))
        board.fail($sformatf("bench: output %0d should have room for one flit of class %0d and not for %0d",
                             output_port, output_class, MAX_LENGTH));
      wait_cycles(40);
      foreach (receivers[output_port].head_cycles[k])
        if (receivers[output_port].head_classes[k] == output_class)
          board.fail($sformatf("output %0d granted a class %0d packet of input %0d while the class was held for packet %0d",
                               output_port, output_class, receivers[output_port].head_inputs[k], held.id));

      // return the credits and check that the held packet leaves first
      receivers[output_port].stalled = 0;
      waited = 0;
      while (!held.delivered && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      receivers[output_port].record_heads = 0;
      if (!held.delivered)
        board.fail($sformatf("held packet %0d did not leave output %0d", held.id, output_port));
      foreach (rivals[k])
        if (rivals[k].out_cycle[0] >= 0 && rivals[k].out_cycle[0] < held.out_cycle[0])
          board.fail($sformatf("rival %0d of input %0d VC %0d left output %0d before the held packet %0d", rivals[k].id,
                               rivals[k].input_port, rivals[k].vc, output_port, held.id));
      wait_drain(2000, "hold against rivals");
      set_config(CONFIG_DEFAULT);
      $display("  class %0d of output %0d held for packet %0d of input %0d: %0d rivals with room waited, the held packet left first",
               output_class, output_port, held.id, holder, rivals.size());
    endtask

    // Start another VC of an input in the cycle after its held one-flit packet is granted
    // The input streams one-flit packets on its next VC to another output, one head in every cycle, so the held
    // packet's grant must take exactly one cycle out of the stream. Each held packet takes the one slot that its
    // credit freed, which leaves the ejection full again for the next VC.
    task automatic serve_release();
      node_config_t configuration = CONFIG_DEFAULT;
      int output_port = PORT_LOCAL;
      int stream_port;
      int stream_vc;
      rtr_packet held;
      occupancy_t base;
      occupancy_t stream_base;
      int release_cycle;
      int room;
      int left;
      int next_head;
      bit streaming;
      int waited;
      int followed;
      configuration.node = '{5'd3, 5'd3, 5'd3};
      set_config(configuration);
      for (int p = 0; p < NUM_PORTS; p++) begin
        followed = 0;
        stream_port = (p < PORT_LOCAL) ? (2 * (p / 2) + 2) % PORT_LOCAL : PORT_XP;

        // fill the ejection in class 0
        receivers[output_port].stalled = 1;
        fill_output(output_port, (p + 1) % NUM_PORTS, 0, 54);
        wait_output_quiet(output_port, 20, 1000);
        receivers[output_port].check_full(0, 1);
        for (int v = 0; v < NUM_VCS; v++) begin
          stream_vc = (v + 1) % NUM_VCS;

          // queue a one-flit packet that lacks room, then the stream
          receivers[output_port].start_record(base);
          held = board.packet_to(p, output_port, 1, v, vc_class(v, NUM_VCS));
          senders[p].send(held);
          wait_cycles(20);
          generate_traffic(p, stream_port, 1, stream_vc, vc_class(stream_vc, NUM_VCS));
          wait_cycles(40);
          receivers[stream_port].start_record(stream_base);

          // return one credit, which gives the held packet room
          release_cycle = cycle;
          receivers[output_port].release_budget = 1;
          waited = 0;
          while (!held.delivered && waited < 100) begin
            @(negedge clk);
            waited++;
          end
          wait_cycles(10);
          receivers[output_port].record_heads = 0;
          receivers[stream_port].record_heads = 0;
          stop_traffic();

          // check the held grant and the next head of the stream
          room = receivers[output_port].room_credit(base, release_cycle, 0, 1);
          left = held.out_cycle[0];
          streaming = 0;
          next_head = -1;
          foreach (receivers[stream_port].head_cycles[k]) begin
            if (receivers[stream_port].head_cycles[k] == left - 1)
              streaming = 1;
            if (receivers[stream_port].head_cycles[k] > left && next_head < 0)
              next_head = receivers[stream_port].head_cycles[k];
          end
          if (!held.delivered)
            board.fail($sformatf("one-flit packet %0d held on input %0d VC %0d did not leave the ejection", held.id, p, v));
          else if (room < 0 || left != room + 2 + READY_LATENCY - 1)
            board.fail($sformatf("one-flit packet %0d held on input %0d VC %0d left %0d cycles after the credit that made its room, not %0d",
                                 held.id, p, v, left - room, 2 + READY_LATENCY - 1));
          else if (!streaming)
            board.fail($sformatf("bench: input %0d sent no head to output %0d in the cycle before its held packet left", p,
                                 stream_port));
          else if (next_head != left + 1)
            board.fail($sformatf("input %0d started VC %0d again %0d cycles after its held packet %0d on VC %0d, not 1", p,
                                 stream_vc, next_head - left, held.id, v));
          else
            followed++;
          wait_quiet(10, 500);
        end
        receivers[output_port].stalled = 0;
        wait_drain(2000, "serve release");
        $display("  input %0d: %0d of %0d held one-flit packets left at once, with the next VC's stream a cycle behind",
                 p, followed, NUM_VCS);
      end
      set_config(CONFIG_DEFAULT);
    endtask

    // Give an idle output's next grant to the class that did not take its last packet
    task automatic class_turn();
      node_config_t configuration = CONFIG_DEFAULT;
      rtr_packet previous;
      rtr_packet offered[2];
      int expected;
      configuration.node = '{5'd3, 5'd3, 5'd3};
      set_config(configuration);
      for (int o = 0; o < PORT_LOCAL; o++)
        for (int last = 0; last < 2; last++) begin
          previous = (last == 0) ? board.packet_to(PORT_LOCAL, o, 1, 0, 0) : board.packet_to(o ^ 1, o, 1, 2, 1);
          senders[previous.input_port].send(previous);
          wait_drain(200, "class turn");

          // offer both classes in one cycle
          offered[0] = board.packet_to(PORT_LOCAL, o, 2, 0, 0);
          offered[1] = board.packet_to(o ^ 1, o, 2, 2, 1);
          if (previous.route.output_class != last || offered[0].route.output_class != 0
              || offered[1].route.output_class != 1)
            board.fail($sformatf("bench: output %0d is not reached in the class intended", o));
          script_order(PORT_LOCAL, '{offered[0], offered[0]});
          script_order(o ^ 1, '{offered[1], offered[1]});
          wait_drain(200, "class turn");
          expected = 1 - last;
          if (offered[0].arrival[0] != offered[1].arrival[0])
            board.fail($sformatf("bench: the two classes reached output %0d in different cycles", o));
          else if (offered[expected].out_cycle[0] > offered[last].out_cycle[0])
            board.fail($sformatf("output %0d sent class %0d first after a class %0d packet, with both classes waiting", o,
                                 last, last));
        end
      set_config(CONFIG_DEFAULT);
      $display("  every torus output gave its next packet to the class that did not send the last one");
    endtask

    // Hold one packet for room against rivals
    task automatic hold_one(int holder, int vc, int output_port, int feeder, int rivals[$], inout int worst);
      int interval = 6;
      rtr_packet held = board.packet_to(holder, output_port, MAX_LENGTH, vc, vc_class(vc, NUM_VCS));
      int output_class = int'(held.route.output_class);
      int stream_vc;
      int passed[NUM_PORTS];
      occupancy_t base;
      int release_cycle;
      int room;
      int waited = 0;
      receivers[output_port].stalled = 1;
      fill_output(output_port, feeder, output_class, 54);
      wait_output_quiet(output_port, 20, 1000);
      receivers[output_port].check_full(output_class, 1);
      receivers[output_port].start_record(base);
      foreach (rivals[k])
        generate_traffic(rivals[k], output_port, 1, -1, output_class);
      senders[holder].send(held);
      for (int n = 0; n < 120; n++) begin
        stream_vc = (vc + 1 + n % (NUM_VCS - 1)) % NUM_VCS;
        senders[holder].send(board.packet_to(holder, (output_port + 1) % NUM_PORTS, 1, stream_vc,
                                             vc_class(stream_vc, NUM_VCS)));
      end
      wait_cycles(30);

      // return credits slowly
      release_cycle = cycle;
      receivers[output_port].interval = interval;
      receivers[output_port].stalled = 0;
      while (!held.delivered && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      receivers[output_port].record_heads = 0;
      stop_traffic();

      // check the stated grant bound
      room = receivers[output_port].room_credit(base, release_cycle, output_class, MAX_LENGTH);
      if (!held.delivered)
        board.fail($sformatf("packet %0d held on input %0d VC %0d for output %0d class %0d did not leave", held.id,
                             holder, vc, output_port, output_class));
      else if (room < 0)
        board.fail($sformatf("packet %0d held on input %0d VC %0d left output %0d without room", held.id, holder, vc,
                             output_port));
      else if (held.out_cycle[0] > room + 2 + HOLD_GRANT_CYCLES + READY_LATENCY - 1)
        board.fail($sformatf("packet %0d held on input %0d VC %0d for output %0d class %0d left %0d cycles after the credit that made its room",
                             held.id, holder, vc, output_port, output_class, held.out_cycle[0] - room));

      // Its input carries only one-flit packets besides it, so it is free when the room shows and must grant it at once.
      else if (held.out_cycle[0] != room + 2 + READY_LATENCY - 1)
        board.fail($sformatf("packet %0d held on input %0d VC %0d for output %0d left %0d cycles after the credit that made its room, not %0d",
                             held.id, holder, vc, output_port, held.out_cycle[0] - room, 2 + READY_LATENCY - 1));
      else if (held.out_cycle[0] - room > worst)
        worst = held.out_cycle[0] - room;
      for (int p = 0; p < NUM_PORTS; p++)
        passed[p] = 0;
      foreach (receivers[output_port].head_cycles[k])
        if (receivers[output_port].head_cycles[k] < held.out_cycle[0] && receivers[output_port].head_classes[k] == output_class)
          passed[receivers[output_port].head_inputs[k]]++;
      for (int p = 0; p < NUM_PORTS; p++)
        if (passed[p] > 1)
          board.fail($sformatf("input %0d passed packet %0d, held on input %0d VC %0d, %0d times at output %0d", p, held.id,
                               holder, vc, passed[p], output_port));
      receivers[output_port].interval = 1;
      wait_drain(2000, "held packet");
    endtask

    // Hold a packet on every VC of every input, in both classes
    // Class 0 is tested where the packet turns, and class 1 where it leaves over a dateline, at a node that sits on
    // the dateline of X+, Y- and Z+ for half the cases and of X-, Y+ and Z- for the other half.
    task automatic hold_matrix();
      node_config_t configuration = CONFIG_DEFAULT;
      int worst = 0;
      int output_port;
      int rivals[$];
      int crossing[2][3] = '{'{PORT_XP, PORT_YM, PORT_ZP}, '{PORT_XM, PORT_YP, PORT_ZM}};
      configuration.node = '{5'd3, 5'd3, 5'd3};
      set_config(configuration);
      for (int offset = 0; offset < 2; offset++)
        for (int p = 0; p < NUM_PORTS; p++)
          for (int v = 0; v < NUM_VCS; v++) begin
            output_port = (p == PORT_LOCAL) ? (v + 2 * offset) % NUM_PORTS : (2 * (p / 2) + 2 + v + offset) % NUM_PORTS;
            if (p < PORT_LOCAL && output_port / 2 == p / 2)
              output_port = PORT_LOCAL;
            rivals = '{(p + 2) % NUM_PORTS, (p + 3) % NUM_PORTS, (p + 4) % NUM_PORTS};
            hold_one(p, v, output_port, (p + 1) % NUM_PORTS, rivals, worst);
          end
      for (int half = 0; half < 2; half++) begin
        configuration.node = (half == 0) ? '{5'd15, 5'd0, 5'd7} : '{5'd0, 5'd7, 5'd0};
        set_config(configuration);
        for (int p = 0; p < NUM_PORTS; p++)
          for (int v = 0; v < NUM_VCS; v++)
            if ((p + v) % 2 == half) begin
              output_port = crossing[half][(p + v / 2) % 3];
              rivals = '{(p + 2) % NUM_PORTS, (p + 3) % NUM_PORTS, (p + 4) % NUM_PORTS};
              hold_one(p, v, output_port, (p + 1) % NUM_PORTS, rivals, worst);
            end
      end
      set_config(CONFIG_DEFAULT);
      $display("  a packet held on every VC of every input, in both classes, left at most %0d cycles after the credit that made its room",
               worst);
    endtask

    // Hold a 5-flit packet at X+
    task automatic held_packet_case();
      int interval = 8;
      int bound = (NUM_PORTS - 1 + MAX_LENGTH) * interval + 2 * HEAD_LATENCY + MAX_LENGTH + 10;
      int outputs[3] = '{PORT_YP, PORT_ZM, PORT_LOCAL};
      rtr_packet held;
      rtr_packet packet;
      rtr_packet others[$];
      rtr_packet class_one[$];
      int passed[NUM_PORTS];
      occupancy_t base;
      int release_cycle;
      int room;
      int waited = 0;
      int moved = 0;
      int worst = 0;
      $display("  a 5-flit packet held for room against one-flit packets of five inputs");
      receivers[PORT_XP].stalled = 1;
      for (int i = PORT_YP; i <= PORT_LOCAL; i++)
        generate_traffic(i, PORT_XP, 1, -1, 0);
      wait_quiet(40, 2000);
      receivers[PORT_XP].check_full(0, 1);
      receivers[PORT_XP].start_record(base);

      // queue the held packet and a stream
      held = board.packet_to(PORT_XM, PORT_XP, MAX_LENGTH, 0, 0);
      senders[PORT_XM].send(held);
      for (int n = 0; n < 24; n++) begin
        packet = board.packet_to(PORT_XM, outputs[n % 3], board.random.between(1, MAX_LENGTH), 1 + n % 3,
                                 vc_class(1 + n % 3, NUM_VCS));
        others.push_back(packet);
        senders[PORT_XM].send(packet);
      end

      // class 1 packets for X+ from the X+ input, which keep their class in X
      for (int n = 0; n < 2; n++) begin
        packet = board.packet_to(PORT_XP, PORT_XP, MAX_LENGTH, 2 + n, 1);
        class_one.push_back(packet);
        senders[PORT_XP].send(packet);
      end
      wait_cycles(60);
      if (held.out_cycle[0] >= 0)
        board.fail("the 5-flit packet left X+ with no credit returned");

      // return credits slowly
      release_cycle = cycle;
      receivers[PORT_XP].interval = interval;
      receivers[PORT_XP].stalled = 0;
      while (!held.delivered && waited < bound + 100) begin
        @(negedge clk);
        waited++;
      end
      receivers[PORT_XP].record_heads = 0;
      stop_traffic();
      if (!held.delivered || held.out_cycle[0] - release_cycle > bound)
        board.fail($sformatf("held packet %0d left %0d cycles after the credits resumed, bound %0d", held.id,
                             held.delivered ? held.out_cycle[0] - release_cycle : waited, bound));

      // check the stated grant bound
      room = receivers[PORT_XP].room_credit(base, release_cycle, 0, MAX_LENGTH);
      if (held.delivered && (room < 0 || held.out_cycle[0] > room + 2 + HOLD_GRANT_CYCLES + READY_LATENCY - 1))
        board.fail($sformatf("held packet %0d left %0d cycles after the credit that made its room", held.id,
                             held.out_cycle[0] - room));

      // count the passes
      for (int p = 0; p < NUM_PORTS; p++)
        passed[p] = 0;
      foreach (receivers[PORT_XP].head_cycles[k])
        if (receivers[PORT_XP].head_cycles[k] < held.out_cycle[0] && receivers[PORT_XP].head_classes[k] == 0)
          passed[receivers[PORT_XP].head_inputs[k]]++;
      for (int p = 0; p < NUM_PORTS; p++)
        if (passed[p] > 1)
          board.fail($sformatf("input %0d passed the held packet %0d times at X+", p, passed[p]));

      // check the other VCs and class
      foreach (others[k])
        if (others[k].delivered && others[k].out_cycle[0] < held.out_cycle[0]) begin
          moved++;
          if (others[k].out_cycle[0] - others[k].arrival[0] > worst)
            worst = others[k].out_cycle[0] - others[k].arrival[0];
        end
      if (moved == 0)
        board.fail("the held packet's input sent nothing on its other VCs while the packet waited");
      if (worst > HEAD_LATENCY + 3 * MAX_LENGTH)
        board.fail($sformatf("a packet on another VC of the held packet's input waited %0d cycles", worst));
      foreach (class_one[k])
        if (!class_one[k].delivered || class_one[k].out_cycle[0] - class_one[k].arrival[0] > HEAD_LATENCY + MAX_LENGTH + 2)
          board.fail($sformatf("class 1 packet %0d at X+ was held with the class 0 packet", class_one[k].id));
      $display("  held packet %0d left %0d cycles after the credits resumed (bound %0d) and %0d after its room, passed once by %0d inputs",
               held.id, held.out_cycle[0] - release_cycle, bound, held.out_cycle[0] - room,
               (passed[PORT_YP] + passed[PORT_YM] + passed[PORT_ZP] + passed[PORT_ZM] + passed[PORT_LOCAL]));
      $display("  meanwhile its input sent %0d packets on its other VCs (largest head latency %0d), class 1 not held",
               moved, worst);
      receivers[PORT_XP].interval = 1;
      wait_drain(3000, "held packet");
    endtask

    // Time the ready after a core reset
    task automatic ready_after_reset(output int cycles);
      int release_cycle;
      int waited = 0;
      core_reset_pulse(80);
      release_cycle = cycle;
      while (!board.inputs_ready && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      cycles = board.inputs_ready ? board.ready_rise_cycle - release_cycle : -1;
      wait_copy();
    endtask

    // Check the first ready cycle
    function automatic void check_first_accepted(int ready_cycle);
      bit found[NUM_PORTS];
      for (int p = 0; p < NUM_PORTS; p++)
        found[p] = 0;
      foreach (board.packets[id])
        if (board.packets[id].offer_cycle[0] == ready_cycle) begin
          found[board.packets[id].input_port] = 1;
          if (!board.packets[id].delivered)
            board.fail($sformatf("packet %0d, offered on input %0d in the first ready cycle, was not delivered", id,
                                 board.packets[id].input_port));
        end
      for (int p = 0; p < NUM_PORTS; p++)
        if (!found[p])
          board.fail($sformatf("input %0d offered nothing in its first ready cycle", p));
    endfunction

    // Core reset alone in mid-traffic
    task automatic test_core_reset();
      node_config_t configuration = CONFIG_DEFAULT;
      rtr_packet packet;
      logic [31:0] value;
      bit error;
      bit aborted;
      bit ready;
      bit busy;
      int release_cycle;
      int waited;
      int functional_ready;
      int bypassed_ready;
      $display("core_reset: rst_n alone in mid-traffic");
      configuration.node = '{5'd4, 5'd1, 5'd3};
      set_config(configuration);
      set_credit_delay(10, 14);
      for (int i = 0; i < NUM_PORTS; i++)
        generate_traffic(i, -1, 0, -1, -1);
      wait_cycles(300);

      // reset with probes on every input
      $display("  cycle %0d: rst_n low with %0d packets in the router", cycle, board.undelivered());
      rst_n = 1'b0;
      board.checking = 0;
      board.credits_allowed = 0;
      core_reset_bookkeeping();
      for (int p = 0; p < NUM_PORTS; p++) begin
        receivers[p].stale_allowed = '0;
        receivers[p].stale_counted = 0;
        receivers[p].set_delay(1, 1);
        senders[p].probe = 1;
        generate_traffic(p, (p + 1) % NUM_PORTS, 1, 0, 0);
      end
      wait_cycles(2);
      board.checking = 1;
      board.outputs_allowed = 0;

      // Return the class 0 credits left from before the reset while it is low, where the router ignores them.
      // The class 1 ones wait for the release, because no class 1 packet is granted before they are all counted as errors.
      wait_cycles(4);
      for (int p = 0; p < NUM_PORTS; p++)
        receivers[p].stale_allowed = 4'b0011;

      // check that the APB side keeps working
      check_register(REG_NODE);
      check_register(REG_LIMIT);
      read_status(ready, busy);
      if (ready)
        board.fail("STATUS shows core_ready during the core reset");
      reg_read(REG_MARKS, value, error, aborted);
      if (!error)
        board.fail("a counter read during the core reset was not refused");
      wait_cycles(40);

      // release, then return the class 1 credits left from before the reset, each a CREDIT error
      for (int p = 0; p < NUM_PORTS; p++)
        receivers[p].stale_allowed = '0;
      rst_n = 1'b1;
      board.registers.send();
      release_cycle = cycle;
      board.outputs_allowed = 1;
      board.credits_allowed = 1;
      $display("  cycle %0d: rst_n released", cycle);
      wait_cycles(5);
      for (int p = 0; p < NUM_PORTS; p++) begin
        receivers[p].stale_counted = 1;
        receivers[p].stale_allowed = 4'b1100;
      end
      waited = 0;
      while (!board.inputs_ready && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (!board.inputs_ready)
        board.fail("the inputs did not become ready after the core reset");
      $display("  cycle %0d: every input ready %0d cycles after the release, probe flits before it dropped", cycle,
               board.ready_rise_cycle - release_cycle);

      wait_cycles(200);
      stop_traffic();
      wait_drain(2000, "after the core reset");
      check_first_accepted(board.ready_rise_cycle);
      for (int p = 0; p < NUM_PORTS; p++)
        senders[p].probe = 0;
      read_status(ready, busy);
      if (!ready || busy)
        board.fail($sformatf("STATUS after the core reset: ready %0d busy %0d", ready, busy));

      // run uniform traffic on the counts left by the reset
      for (int i = 0; i < NUM_PORTS; i++)
        generate_traffic(i, -1, 0, -1, -1);
      wait_cycles(400);
      stop_traffic();
      wait_drain(2000, "uniform after the core reset");
      check_counters();

      // reset the core at each phase of a configuration copy, then route with the new node
      for (int phase = 0; phase < 12; phase++) begin
        configuration.node = '{5'(phase % 5), 5'(phase % 3), 5'(phase % 8)};
        fork
          begin
            reg_write(REG_NODE, node_register(configuration));
            commit();
          end
          begin
            repeat (phase)
              @(negedge pclk);
            core_reset_pulse(20);
          end
        join
        wait_copy();
        for (int i = 0; i < NUM_PORTS; i++)
          for (int n = 0; n < 3; n++)
            senders[i].send(board.packet_to(i, board.random.below(NUM_PORTS), board.random.between(1, MAX_LENGTH), -1,
                                            board.random.below(2)));
        wait_drain(500, "after a core reset during a copy");
      end
      $display("  core reset at every phase of a copy, routing as node (%0d, %0d, %0d) afterwards",
               board.configuration.node[0], board.configuration.node[1], board.configuration.node[2]);

      // reset the core at each phase of a counter read
      for (int phase = 0; phase < 10; phase++) begin
        int count_before;
        packet = board.packet_to(PORT_XM, PORT_LOCAL, 2, 1, 0);
        packet.tail_mark[1] = 0;
        senders[PORT_XM].send(packet);
        wait_drain(200, "marks before a counter read");
        count_before = board.framing[PORT_XM].marks_count;
        fork
          begin
            reg_read(REG_MARKS + 12'(16 * PORT_XM), value, error, aborted);
            if (!aborted && !error && value != 32'(count_before))
              board.fail($sformatf("MARKS of X- read %0d around a core reset, expected %0d or pslverr", value, count_before));
          end
          begin
            repeat (phase)
              @(negedge pclk);
            core_reset_pulse(20);
          end
        join
        wait_copy();
        check_counter(REG_MARKS + 12'(16 * PORT_XM));
      end
      $display("  core reset at every phase of a counter read");

      // start-up copy without COMMIT
      configuration = board.registers.shadow;
      configuration.node = '{5'd11, 5'd2, 5'd6};
      reg_write(REG_NODE, node_register(configuration));
      read_status(ready, busy);
      if (busy)
        board.fail("STATUS shows a copy pending after a write without COMMIT");
      route_everywhere("NODE written without COMMIT");
      core_reset_pulse(20);
      wait_copy();
      if (board.configuration.node != configuration.node)
        board.fail("model: the start-up copy did not carry NODE");
      route_everywhere("after the start-up copy");
      $display("  NODE written without COMMIT stayed out of the core until its reset, then arrived with the start-up copy");

      // core reset in scan mode
      ready_after_reset(functional_ready);
      scan_mode = 1'b1;
      ready_after_reset(bypassed_ready);
      scan_mode = 1'b0;
      if (functional_ready < 0 || bypassed_ready < 0 || bypassed_ready >= functional_ready)
        board.fail($sformatf("inputs ready %0d cycles after a core reset with scan_mode at 1, %0d with it at 0",
                             bypassed_ready, functional_ready));
      $display("  inputs ready %0d cycles after a core reset's release, %0d with the synchronisers bypassed in scan mode",
               functional_ready, bypassed_ready);
    endtask

    // Core reset during a COMMIT copy, STATUS read back to back
    // The COMMIT and the reads drive the APB pins here rather than through the shared driver, which leaves an idle
    // cycle between transfers. A gap in copy_busy can last one pclk cycle, so it is caught only by reads every second
    // cycle with the reset's start swept over both phases.
    task automatic copy_reset_case(real start_ns, int length, node_config_t configuration, inout int not_ready_reads,
                                   inout int busy_reads);
      string what = $sformatf("rst_n low %0d cycles from %s", length, commit_time(start_ns));
      logic [31:0] value;
      bit ready;
      bit busy;
      int first_not_ready = 0;
      bit returned = 0;
      bit gap = 0;
      reg_write(REG_NODE, node_register(configuration));
      wait (!apb_request);

      // time the reset from the COMMIT's setup, whose transfer ends 1.5 pclk cycles later
      @(negedge pclk);
      fork
        begin
          #(1.5 * PCLK_PERIOD_NS + start_ns);
          core_reset_now(length);
        end
        begin
          // write 1 to COMMIT
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = 1'b1;
          apb_paddr = REG_COMMIT;
          apb_pwdata = 32'h0000_0001;
          @(negedge pclk);
          apb_penable = 1'b1;
          if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
            board.fail($sformatf("%s: COMMIT write gave pready %b pslverr %b", what, apb_pready, apb_pslverr));
          apply_write(REG_COMMIT, 32'h0000_0001);
          @(negedge pclk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;

          // read STATUS until core_ready returns after reading 0
          for (int read = 1; read <= 40; read++) begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = 1'b0;
            apb_paddr = REG_STATUS;
            @(negedge pclk);
            apb_penable = 1'b1;
            value = apb_prdata;
            if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || value[31:2] != '0)
              board.fail($sformatf("%s: STATUS read %0d returned %h with pready %b pslverr %b", what, read, value,
                                   apb_pready, apb_pslverr));
            ready = value[0];
            busy = value[1];
            if (read == 1 && !busy)
              board.fail($sformatf("%s: STATUS read 1, straight after the COMMIT, returned copy_busy 0", what));
            if (!ready) begin
              not_ready_reads++;
              busy_reads += busy;
              if (first_not_ready == 0)
                first_not_ready = read;
              else if (!busy) begin
                board.fail($sformatf("%s: STATUS read %0d returned core_ready 0 and copy_busy 0, after read %0d had returned core_ready 0",
                                     what, read, first_not_ready));
                gap = 1;
                break;
              end
            end else if (first_not_ready > 0) begin
              returned = 1;
              break;
            end
          end
          @(negedge pclk);
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          // A reset shorter than a pclk cycle can end before the synchroniser samples core_ready low
          if (first_not_ready == 0)
            $display("  %s: no STATUS read returned core_ready 0, so copy_busy was not judged", what);
          else if (!returned && !gap)
            board.fail($sformatf("%s: core_ready did not read 1 again within 40 STATUS reads", what));
        end
      join

      // wait for the start-up copy and route with the new node
      wait_copy();
      if (board.configuration.node != configuration.node)
        board.fail($sformatf("model: the start-up copy after %s did not carry NODE", what));
      for (int i = 0; i < NUM_PORTS; i++)
        senders[i].send(board.packet_to(i, board.random.below(NUM_PORTS), board.random.between(1, MAX_LENGTH), -1,
                                        board.random.below(2)));
      wait_drain(500, $sformatf("after a %s", what));
    endtask

    function automatic string commit_time(real start_ns);
      if (start_ns < 0.0)
        return $sformatf("%.1f ns before the COMMIT ended", -start_ns);
      return $sformatf("%.1f ns after the COMMIT ended", start_ns);
    endfunction

    task automatic test_copy_reset();
      node_config_t configuration = CONFIG_DEFAULT;
      int lengths[2] = '{4, 20};
      real delays[5] = '{0.6, 2.6, 4.6, 6.6, 8.6};
      int number = 0;
      int not_ready_reads;
      int busy_reads;
      int judged_reads = 0;
      real first_ns;
      real last_ns;
      $display("copy_reset: core reset during a COMMIT copy, copy_busy read back to back until the start-up copy lands");
      foreach (lengths[l])
        for (int offset = -1; offset <= 4; offset++) begin
          not_ready_reads = 0;
          busy_reads = 0;
          foreach (delays[d]) begin
            configuration.node = '{5'(number % 5), 5'(number % 3), 5'(number % 8)};
            copy_reset_case(offset * PCLK_PERIOD_NS + delays[d], lengths[l], configuration, not_ready_reads, busy_reads);
            number++;
          end
          first_ns = offset * PCLK_PERIOD_NS + delays[0];
          last_ns = offset * PCLK_PERIOD_NS + delays[$size(delays) - 1];
          $display("  cycle %0d: rst_n low %0d cycles from %.1f to %s, %0d STATUS reads with core_ready 0, %0d with copy_busy 1",
                   cycle, lengths[l], (first_ns < 0.0) ? -first_ns : first_ns, commit_time(last_ns), not_ready_reads,
                   busy_reads);
          judged_reads += not_ready_reads;
        end
      if (judged_reads == 0)
        board.fail("copy_reset: no STATUS read of the sweep returned core_ready 0");
      for (int p = 0; p < NUM_PORTS; p++)
        receivers[p].commit_limit();
      $display("  routing as node (%0d, %0d, %0d) after the last start-up copy", board.configuration.node[0],
               board.configuration.node[1], board.configuration.node[2]);
    endtask

    // Fill the ejection to its limits
    task automatic check_ejection_limit(string what);
      int waited = 0;
      receivers[PORT_LOCAL].stalled = 1;
      fill_output(PORT_LOCAL, PORT_LOCAL, 0, 40);
      wait_output_quiet(PORT_LOCAL, 30, 2000);
      receivers[PORT_LOCAL].check_full(0, 1);
      $display("  %s: ejection holds %0d flits, limits %0d/%0d in the shadow", what, receivers[PORT_LOCAL].held(),
               board.registers.shadow_limit[PORT_LOCAL].total, board.registers.shadow_limit[PORT_LOCAL].reserved);
      receivers[PORT_LOCAL].stalled = 0;
      while ((senders[PORT_LOCAL].busy() || senders[PORT_LOCAL].outstanding() != 0 || receivers[PORT_LOCAL].held() != 0)
             && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= 2000)
        board.fail($sformatf("%s: the ejection did not drain", what));
    endtask

    // APB reset in mid-traffic
    task automatic apb_reset_shadow();
      node_config_t configuration = board.registers.shadow;
      bit ready;
      bit busy;
      stop_traffic();
      wait_drain(3000, "before the ejection limit");
      set_limit(PORT_LOCAL, 30, 5);
      commit();
      wait_copy();
      receivers[PORT_LOCAL].commit_limit();

      // pulse presetn while the ejection fills
      for (int i = 0; i < PORT_LOCAL; i++)
        generate_traffic(i, (i + 1) % PORT_LOCAL, 0, -1, -1);
      wait_cycles(100);
      receivers[PORT_LOCAL].stalled = 1;
      fill_output(PORT_LOCAL, PORT_LOCAL, 0, 10);
      wait_cycles(20);
      apb_reset_pulse();
      $display("  cycle %0d: presetn pulsed with node (%0d, %0d, %0d) and ejection limits 30/5 in the shadow", cycle,
               configuration.node[0], configuration.node[1], configuration.node[2]);
      check_register(REG_NODE);
      check_register(REG_LIMIT + 12'(4 * PORT_LOCAL));
      read_status(ready, busy);
      if (!ready || busy)
        board.fail($sformatf("STATUS after the APB reset: ready %0d busy %0d", ready, busy));
      receivers[PORT_LOCAL].stalled = 0;
      check_ejection_limit("registers at reset values");

      // restore the registers
      write_node_size(configuration);
      reg_write(REG_DATELINE, dateline_register(configuration));
      read_status(ready, busy);
      if (busy)
        board.fail("STATUS shows a copy pending after writes without COMMIT");
      check_ejection_limit("NODE, SIZE and DATELINE restored");
      for (int p = 0; p < PORT_LOCAL; p++)
        set_limit(p, 64, 5);
      set_limit(PORT_LOCAL, 30, 5);
      check_ejection_limit("every LIMIT restored");
      commit();
      wait_copy();
      check_ejection_limit("after COMMIT");
      stop_traffic();
      wait_drain(3000, "APB reset in mid-traffic");
      set_limit(PORT_LOCAL, 64, 5);
      commit();
      wait_copy();
      receivers[PORT_LOCAL].commit_limit();
      $display("  the core kept its node and ejection limits from before the APB reset until the COMMIT");
    endtask

    // APB reset alone during the copy and the counter-read handshakes
    task automatic test_apb_reset();
      node_config_t configuration = CONFIG_DEFAULT;
      logic [31:0] value;
      bit error;
      bit aborted;
      bit ready;
      bit busy;
      rtr_packet packet;
      $display("apb_reset: presetn alone during each phase of the copy and counter-read handshakes");
      configuration.node = '{5'd0, 5'd5, 5'd2};
      set_config(configuration);

      // make a known count on input Y- and output Z+
      for (int n = 0; n < 3; n++) begin
        packet = board.packet_to(PORT_YM, n * 2, 3, n, 0);
        packet.tail_mark[2] = 0;
        senders[PORT_YM].send(packet);
      end
      wait_drain(200, "marks");
      receivers[PORT_ZP].spurious_credit(1);
      receivers[PORT_ZP].spurious_credit(2);
      wait_cycles(10);
      set_credit_delay(1, 3);
      for (int i = 0; i < NUM_PORTS; i++)
        generate_traffic(i, -1, 0, -1, -1);

      // reset during a configuration write, its COMMIT and the copy
      for (int phase = 0; phase < 11; phase++) begin
        fork
          begin
            reg_write(REG_NODE, node_register(configuration));
            commit();
          end
          begin
            repeat (phase)
              @(negedge pclk);
            apb_reset_pulse();
            check_register(REG_NODE);
          end
        join
        check_register(REG_SIZE);
        check_register(REG_DATELINE);
        for (int p = 0; p < NUM_PORTS; p++)
          check_register(REG_LIMIT + 12'(4 * p));
        read_status(ready, busy);
        if (!ready || busy)
          board.fail($sformatf("STATUS after an APB reset at phase %0d: ready %0d busy %0d", phase, ready, busy));
        reg_write(REG_NODE, node_register(configuration));
        commit();
        wait_copy();
        $display("  copy phase %0d: registers at reset values, core still routing as node (%0d, %0d, %0d)", phase,
                 configuration.node[0], configuration.node[1], configuration.node[2]);
      end

      // reset during a counter read
      for (int phase = 0; phase < 10; phase++) begin
        fork
          begin
            reg_read(REG_MARKS + 12'(16 * PORT_YM), value, error, aborted);
            if (!aborted && (error || value != 32'd3))
              board.fail($sformatf("MARKS of Y- read %0d with pslverr %0d around an APB reset", value, error));
          end
          begin
            repeat (phase)
              @(negedge pclk);
            apb_reset_pulse();
            check_counter(REG_MARKS + 12'(16 * PORT_YM));
          end
        join
        check_counter(REG_CREDIT + 12'(16 * PORT_ZP));
      end
      $display("  counter reads complete after an APB reset at every phase");

      // APB reset in scan mode
      reg_write(REG_DATELINE, 32'h0001_0203);
      scan_mode = 1'b1;
      apb_reset_pulse();
      scan_mode = 1'b0;
      check_register(REG_DATELINE);
      check_register(REG_NODE);
      $display("  an APB reset with scan_mode at 1 returned the registers to their reset values");
      reg_write(REG_NODE, node_register(configuration));
      commit();
      wait_copy();
      apb_reset_shadow();
    endtask

    // Build a malformed packet with the given length field and flit count
    function automatic rtr_packet raw_packet(int port, int vc, int length_field, int flits, logic [11:0] destination);
      rtr_packet packet = board.make_packet(port, destination, 1, vc, 0);
      packet.length = length_field;
      packet.flit_count = flits;
      packet.flit[0][14:12] = 3'(length_field);
      for (int k = 0; k < MAX_FLITS; k++) begin
        packet.head_mark[k] = (k == 0);
        packet.tail_mark[k] = (k == flits - 1);
      end
      return packet;
    endfunction

    task automatic send_and_drain(int port, rtr_packet packet, string what);
      rtr_packet good;
      senders[port].send(packet);
      good = board.packet_to(port, board.random.below(NUM_PORTS), board.random.between(1, MAX_LENGTH), packet.vc, 0);
      senders[port].send(good);
      wait_drain(300, what);
      if (!good.delivered)
        board.fail($sformatf("%s: the good packet behind it was not delivered", what));
      $display("  %s on input %0d", what, port);
    endtask

    // Cut a packet with a second head
    function automatic rtr_packet cut_packet(rtr_packet packet, int k, int output_port, int length);
      rtr_packet second = board.packet_to(packet.input_port, output_port, length, packet.vc, 0);
      for (int n = 0; n < length; n++) begin
        packet.flit[k + n] = second.flit[n];
        packet.head_mark[k + n] = second.head_mark[n];
        packet.tail_mark[k + n] = second.tail_mark[n];
      end
      packet.flit_count = k + length;
      return second;
    endfunction

    // Script a flit order
    function automatic void script_order(int port, rtr_packet order[$]);
      senders[port].script_packets(order);
    endfunction

    function automatic void script_gap(int port, int cycles);
      senders[port].script_gap(cycles);
    endfunction

    // Check delivery
    function automatic void check_delivered(string what, rtr_packet packets[$]);
      foreach (packets[k])
        if (!packets[k].delivered)
          board.fail($sformatf("%s: packet %0d from input %0d was not delivered", what, packets[k].id,
                               packets[k].input_port));
    endfunction

    // Check a MARKS step
    task automatic check_marks(int port, int marks_before, int added, string what);
      if (board.framing[port].marks_count != marks_before + added)
        board.fail($sformatf("model: %s counted %0d in MARKS, expected %0d", what,
                             board.framing[port].marks_count - marks_before, added));
      check_counter(REG_MARKS + 12'(16 * port));
    endtask

    // Fill a whole input buffer
    task automatic fill_input_buffer(int input_port, int output_port, string what);
      int waited = 0;
      receivers[output_port].ready = 0;
      wait_cycles(READY_LATENCY + 2);
      for (int v = 0; v < NUM_VCS; v++)
        for (int n = 0; n < 4; n++)
          senders[input_port].send(board.packet_to(input_port, output_port, (n < 3) ? MAX_LENGTH : 1, v,
                                                   vc_class(v, NUM_VCS)));
      while (senders[input_port].busy() && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(10);
      check_counter(REG_OVERFLOW + 12'(16 * input_port));
      receivers[output_port].ready = 1;
      wait_drain(2000, what);
      $display("  %s: input %0d stored all %0d slots behind a partner that was not ready", what, input_port,
               BUFFER_SLOTS);
    endtask

    // Early and missing tails
    task automatic short_packets();
      rtr_packet bad;
      rtr_packet good;
      rtr_packet other;
      rtr_packet second;
      int marks_before;

      // early tail among good packets
      marks_before = board.framing[PORT_XP].marks_count;
      bad = board.packet_to(PORT_XP, PORT_YP, MAX_LENGTH, 1, 0);
      bad.flit_count = 3;
      bad.tail_mark[2] = 1;
      other = board.packet_to(PORT_XP, PORT_ZM, 4, 0, 0);
      good = board.packet_to(PORT_XP, PORT_ZP, 3, 1, 0);
      script_order(PORT_XP, '{bad, other, bad, other, bad, other, other});
      script_gap(PORT_XP, 8);
      script_order(PORT_XP, '{good, good, good});
      wait_drain(300, "early tail");
      check_delivered("early tail", '{bad, other, good});
      check_marks(PORT_XP, marks_before, 1, "an early tail");
      $display("  early tail on flit 3 of 5 left with 2 filler flits, MARKS counted once, the packets around it intact");

      // early tail after the head left
      marks_before = board.framing[PORT_XM].marks_count;
      bad = board.packet_to(PORT_XM, PORT_LOCAL, MAX_LENGTH, 2, 1);
      bad.flit_count = 3;
      bad.tail_mark[2] = 1;
      good = board.packet_to(PORT_XM, PORT_LOCAL, 2, 2, 1);
      senders[PORT_XM].script_packet(bad);
      script_gap(PORT_XM, 8);
      senders[PORT_XM].script_packet(bad);
      script_gap(PORT_XM, 8);
      senders[PORT_XM].script_packet(bad);
      script_gap(PORT_XM, 10);
      script_order(PORT_XM, '{good, good});
      wait_drain(300, "late early tail");
      check_delivered("late early tail", '{bad, good});
      check_marks(PORT_XM, marks_before, 1, "an early tail behind a head that has left");
      $display("  early tail arriving after the head left: fillers followed at once, MARKS counted once");

      // missing tail
      marks_before = board.framing[PORT_YM].marks_count;
      bad = board.packet_to(PORT_YM, PORT_XM, 4, 2, 0);
      second = cut_packet(bad, 2, PORT_LOCAL, 2);
      good = board.packet_to(PORT_YM, PORT_ZP, MAX_LENGTH, 2, 0);
      script_order(PORT_YM, '{bad, bad, bad, bad});
      script_gap(PORT_YM, 5);
      script_order(PORT_YM, '{good, good, good, good, good});
      wait_drain(300, "missing tail");
      check_delivered("missing tail", '{bad, second, good});
      check_marks(PORT_YM, marks_before, 1, "a missing tail");
      $display("  missing tail: the packet left with 2 filler flits, the flit with the head mark started its own packet");

      // early tails that would use up the buffer if their unused slots were not freed
      for (int n = 0; n < 30; n++) begin
        bad = board.packet_to(PORT_ZM, PORT_XP, MAX_LENGTH, n % NUM_VCS, 0);
        bad.flit_count = 2;
        bad.tail_mark[1] = 1;
        senders[PORT_ZM].send(bad);
      end
      wait_drain(1000, "repeated early tails");
      fill_input_buffer(PORT_ZM, PORT_XP, "after 30 early tails");
    endtask

    // Short packets on every VC
    task automatic short_packets_everywhere();
      rtr_packet packet;
      for (int i = 0; i < NUM_PORTS; i++)
        for (int v = 0; v < NUM_VCS; v++) begin
          packet = board.packet_to(i, (i + v + 1) % NUM_PORTS, MAX_LENGTH, v, vc_class(v, NUM_VCS));
          packet.flit_count = 3;
          packet.tail_mark[2] = 1;
          senders[i].send(packet);
          packet = board.packet_to(i, (i + v + 2) % NUM_PORTS, 4, v, vc_class(v, NUM_VCS));
          void'(cut_packet(packet, 2, (i + v + 3) % NUM_PORTS, 1));
          senders[i].send(packet);
          senders[i].send(board.packet_to(i, (i + v + 4) % NUM_PORTS, 2, v, vc_class(v, NUM_VCS)));
        end
      wait_drain(2000, "short packets on every VC");
      check_counters();
      $display("  an early and a missing tail on every VC of every input, each counted once in MARKS");
    endtask

    // Count OVERFLOW past 2048
    task automatic overflow_count();
      rtr_packet packet;
      int waited = 0;
      receivers[PORT_XP].ready = 0;
      wait_cycles(READY_LATENCY + 2);
      for (int v = 0; v < NUM_VCS; v++)
        for (int n = 0; n < 4; n++)
          senders[PORT_YM].send(board.packet_to(PORT_YM, PORT_XP, (n < 3) ? MAX_LENGTH : 1, v, vc_class(v, NUM_VCS)));
      for (int n = 0; n < 420; n++) begin
        packet = board.packet_to(PORT_YM, PORT_XP, MAX_LENGTH, n % NUM_VCS, 0);
        packet.ignore_room = 1;
        packet.overflow = 1;
        senders[PORT_YM].send(packet);
      end
      while (senders[PORT_YM].busy() && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(10);
      check_counter(REG_OVERFLOW + 12'(16 * PORT_YM));
      receivers[PORT_XP].ready = 1;
      wait_drain(2000, "overflow count");
      $display("  OVERFLOW of input %0d read %0d after 420 packets found its buffer full", PORT_YM,
               board.framing[PORT_YM].overflow_count);
    endtask

    // Credits that meet
    task automatic credit_collision();
      rtr_packet bad;
      int received;
      int waited = 0;
      receivers[PORT_YM].ready = 0;
      wait_cycles(READY_LATENCY + 2);
      for (int n = 0; n < 8; n++)
        senders[PORT_ZP].send(board.packet_to(PORT_ZP, PORT_YM, MAX_LENGTH, n % 2, 0));
      while (senders[PORT_ZP].busy() && waited < 500) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(10);
      received = senders[PORT_ZP].credits_received;
      senders[PORT_ZP].credit_backlog = 0;

      // discard during the reads
      receivers[PORT_YM].ready = 1;
      wait_cycles(READY_LATENCY + 2);
      bad = raw_packet(PORT_ZP, 2, MAX_LENGTH, MAX_LENGTH, 12'h009);
      repeat (MAX_LENGTH)
        senders[PORT_ZP].script_packet(bad);
      wait_drain(1000, "credits that meet");
      if (senders[PORT_ZP].credits_received - received != 8 * MAX_LENGTH + MAX_LENGTH)
        board.fail($sformatf("input %0d returned %0d credits for 40 read and 5 discarded flits", PORT_ZP,
                             senders[PORT_ZP].credits_received - received));
      if (senders[PORT_ZP].credit_backlog == 0)
        board.fail("bench: no two credits of the Z+ input fell due in one cycle");
      check_counter(REG_DISCARD + 12'(16 * PORT_ZP));
      $display("  %0d credits returned for 40 read and 5 discarded flits, at most %0d waiting at once",
               senders[PORT_ZP].credits_received - received, senders[PORT_ZP].credit_backlog);
      fill_input_buffer(PORT_ZP, PORT_YM, "after the credits met");
    endtask

    task automatic test_errors();
      node_config_t configuration = CONFIG_DEFAULT;
      rtr_packet packet;
      rtr_packet pair[2];
      rtr_packet fill[$];
      $display("errors: malformed flits, wrong marks, overflow and extra credits");

      // heads that must be discarded with their bodies
      send_and_drain(PORT_XP, raw_packet(PORT_XP, 1, 0, 3, 12'h010), "length 0");
      send_and_drain(PORT_XM, raw_packet(PORT_XM, 0, 6, 6, 12'h001), "length 6");
      send_and_drain(PORT_YP, raw_packet(PORT_YP, 2, 7, 1, 12'h100), "length 7");
      send_and_drain(PORT_YM, raw_packet(PORT_YM, 3, 2, 2, 12'h008), "destination x 8 of 8");
      send_and_drain(PORT_ZP, raw_packet(PORT_ZP, 0, 1, 1, 12'h0C0), "destination y 12 of 8");
      configuration.size = '{5'd10, 5'd8, 5'd8};
      set_config(configuration);
      send_and_drain(PORT_ZM, raw_packet(PORT_ZM, 1, 3, 3, 12'hC00), "destination z 12 of 10");
      send_and_drain(PORT_ZM, raw_packet(PORT_ZM, 2, 2, 2, 12'hA00), "destination z 10 of 10");
      configuration = CONFIG_DEFAULT;
      set_config(configuration);
      packet = raw_packet(PORT_LOCAL, 2, 2, 1, 12'h001);
      packet.head_mark[0] = 0;
      send_and_drain(PORT_LOCAL, packet, "body flit where a head is due");

      // wrong marks on packets that are still delivered
      packet = board.packet_to(PORT_XP, PORT_YP, 3, 0, 0);
      packet.tail_mark[0] = 1;
      send_and_drain(PORT_XP, packet, "tail mark on a 3-flit head");
      packet = board.packet_to(PORT_XM, PORT_ZM, 3, 1, 0);
      void'(cut_packet(packet, 1, PORT_LOCAL, 2));
      send_and_drain(PORT_XM, packet, "head mark on a body flit, starting a 2-flit packet");
      packet = board.packet_to(PORT_XM, PORT_ZM, 3, 1, 0);
      packet.head_mark[1] = 1;
      packet.flit[1][14:12] = 3'd0;
      send_and_drain(PORT_XM, packet, "head mark on a body flit that is no good head");
      packet = board.packet_to(PORT_YP, PORT_LOCAL, 2, 2, 0);
      packet.tail_mark[1] = 0;
      send_and_drain(PORT_YP, packet, "no tail mark on the last flit");
      packet = board.packet_to(PORT_YM, PORT_XP, 4, 3, 0);
      packet.tail_mark[1] = 1;
      send_and_drain(PORT_YM, packet, "tail mark on a middle flit");
      packet = board.packet_to(PORT_ZP, PORT_XM, 3, 0, 0);
      void'(cut_packet(packet, 1, PORT_YM, 1));
      send_and_drain(PORT_ZP, packet, "head and tail marks on a middle flit, starting a 1-flit packet");
      packet = board.packet_to(PORT_ZM, PORT_YM, 1, 1, 0);
      packet.tail_mark[0] = 0;
      send_and_drain(PORT_ZM, packet, "no tail mark on a 1-flit packet");
      packet = board.packet_to(PORT_LOCAL, PORT_ZP, 5, 3, 1);
      void'(cut_packet(packet, 4, PORT_XM, 1));
      packet.tail_mark[4] = 0;
      send_and_drain(PORT_LOCAL, packet, "head mark and no tail mark on the last flit, starting a 1-flit packet");

      // short packets and credits
      short_packets();
      short_packets_everywhere();
      credit_collision();
      overflow_count();

      // a bad packet interleaved with a good one on another VC of the same input
      pair[0] = raw_packet(PORT_LOCAL, 0, 0, 3, 12'h002);
      pair[1] = board.packet_to(PORT_LOCAL, PORT_XP, 3, 1, 0);
      for (int k = 0; k < 3; k++) begin
        senders[PORT_LOCAL].script.push_back(pair[0]);
        senders[PORT_LOCAL].script.push_back(pair[1]);
      end
      wait_drain(300, "interleaved bad packet");
      if (!pair[1].delivered)
        board.fail("the good packet interleaved with a bad one was not delivered");
      $display("  bad packet interleaved with a good one on input %0d", PORT_LOCAL);

      // fill the Z+ downstream, then overrun the Y+ input buffer behind it
      receivers[PORT_ZP].stalled = 1;
      for (int n = 0; n < 54; n++)
        senders[PORT_ZM].send(board.packet_to(PORT_ZM, PORT_ZP, 1, -1, 0));
      wait_quiet(30, 1000);
      receivers[PORT_ZP].check_full(0, 1);
      for (int n = 0; n < 12; n++) begin
        packet = board.packet_to(PORT_YP, PORT_ZP, 5, n % 4, 0);
        packet.ignore_room = 1;
        senders[PORT_YP].send(packet);
      end
      packet = board.packet_to(PORT_YP, PORT_ZP, 5, 0, 0);
      packet.ignore_room = 1;
      packet.overflow = 1;
      senders[PORT_YP].send(packet);
      packet = board.packet_to(PORT_YP, PORT_ZP, 1, 1, 0);
      packet.ignore_room = 1;
      senders[PORT_YP].send(packet);
      while (senders[PORT_YP].busy())
        @(negedge clk);
      pair[0] = board.packet_to(PORT_YP, PORT_ZP, 3, 2, 0);
      pair[1] = board.packet_to(PORT_YP, PORT_ZP, 1, 3, 0);
      pair[1].overflow = 1;
      senders[PORT_YP].script.push_back(pair[0]);
      senders[PORT_YP].script.push_back(pair[1]);
      senders[PORT_YP].script.push_back(pair[0]);
      senders[PORT_YP].script.push_back(pair[0]);
      wait_quiet(30, 1000);
      receivers[PORT_ZP].stalled = 0;
      wait_drain(1000, "overflow");
      $display("  overflow of the Y+ input buffer, %0d flits counted", board.framing[PORT_YP].overflow_count);

      // a body flit where a head is due, on every VC of every input
      for (int i = 0; i < NUM_PORTS; i++)
        for (int v = 0; v < NUM_VCS; v++) begin
          packet = raw_packet(i, v, 1, 1, 12'h000);
          packet.head_mark[0] = 0;
          senders[i].send(packet);
        end
      wait_drain(300, "body flits on every VC");
      $display("  body flits where a head is due on every VC of every input");

      // overrun every input buffer behind a full downstream
      overrun_inputs();

      // credits for VCs whose count is 0, a different number on every output
      for (int p = 0; p < NUM_PORTS; p++)
        for (int n = 0; n <= p; n++)
          receivers[p].spurious_credit((p + n) % NUM_VCS);
      wait_cycles(20);
      check_counters();

      // good traffic still flows
      for (int i = 0; i < NUM_PORTS; i++)
        generate_traffic(i, -1, 0, -1, -1);
      wait_cycles(400);
      stop_traffic();
      wait_drain(3000, "good traffic after the errors");

      counter_ceiling(PORT_ZM);
    endtask

    // Drive the CREDIT count of one output past its ceiling with a credit in every cycle, reading it all along.
    // Every read meets an event in its cycles, so it must return a count that stood at some instant of the
    // access: at least the errors whose credits were on the pins before it started, and at most those by its end.
    task automatic counter_ceiling(int port);
      logic [11:0] address = REG_CREDIT + 12'(16 * port);
      int extra = 1000;
      int low;
      int high;
      int climbing = 0;
      int crossing = 0;
      int held = 0;
      int next_report = 8192;
      logic [31:0] value;
      bit error;
      bit aborted;
      $display("  cycle %0d: a spurious credit on output %0d in every cycle, %0d past the ceiling of %s", cycle, port,
               extra, counter_name(address));
      receivers[port].spurious_stream(port % NUM_VCS, COUNTER_MAX + extra - receivers[port].credit_errors);

      // read while the credits stream in
      while (receivers[port].stream_left > 0) begin
        reg_read(address, value, error, aborted);
        low = receivers[port].stream_count(apb_result_start_cycle - 1);
        high = receivers[port].stream_count(apb_result_end_cycle);
        low = (low > COUNTER_MAX) ? COUNTER_MAX : low;
        high = (high > COUNTER_MAX) ? COUNTER_MAX : high;
        if (aborted || error)
          board.fail($sformatf("read of %s during the credit stream: pslverr %0d, abandoned %0d", counter_name(address),
                               error, aborted));
        else if (int'(value) < low || int'(value) > high)
          board.fail($sformatf("%s read %0d during cycles %0d to %0d, expected %0d to %0d", counter_name(address), value,
                               apb_result_start_cycle, apb_result_end_cycle, low, high));
        if (low == COUNTER_MAX)
          held++;
        else if (high == COUNTER_MAX)
          crossing++;
        else
          climbing++;
        if (int'(value) >= next_report) begin
          $display("  cycle %0d: %s reads %0d", cycle, counter_name(address), value);
          next_report += 8192;
        end
      end
      if (climbing == 0 || crossing == 0 || held == 0)
        board.fail($sformatf("bench: %0d reads below the ceiling, %0d across it and %0d at it", climbing, crossing, held));

      // read once the stream has stopped
      wait_cycles(10);
      check_counter(address);
      $display("  %s held at %0d over %0d errors: %0d reads below the ceiling, %0d across it, %0d at it, each in the range of its access",
               counter_name(address), COUNTER_MAX, receivers[port].credit_errors, climbing, crossing, held);
    endtask

    // Fill the downstream of output i+1 from input i, then send packets from input i regardless of room
    task automatic overrun_inputs();
      rtr_packet packet;
      int stored[NUM_PORTS];
      int lengths[$] = '{5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 5, 4, 3, 5, 1, 2, 1};
      for (int i = 0; i < NUM_PORTS; i++) begin
        receivers[(i + 1) % NUM_PORTS].stalled = 1;
        for (int n = 0; n < 60; n++)
          senders[i].send(board.packet_to(i, (i + 1) % NUM_PORTS, 1, 0, 0));
      end
      wait_quiet(30, 2000);

      // Work out which packets find too few free slots, since nothing leaves these inputs now.
      // Once 1 to 4 slots are free, a 5-flit packet that overflows carries a head mark on its third flit, where a
      // one-flit packet starts that fits.
      for (int i = 0; i < NUM_PORTS; i++) begin
        bit cut = 0;
        stored[i] = 60 - receivers[(i + 1) % NUM_PORTS].held();
        foreach (lengths[k]) begin
          if (!cut && BUFFER_SLOTS - stored[i] inside {[1:4]}) begin
            packet = board.packet_to(i, (i + 1) % NUM_PORTS, MAX_LENGTH, k % NUM_VCS, 0);
            packet.ignore_room = 1;
            packet.overflow = 1;
            void'(cut_packet(packet, 2, (i + 2) % NUM_PORTS, 1));
            stored[i] += 1;
            senders[i].send(packet);
            cut = 1;
          end
          packet = board.packet_to(i, (i + 1) % NUM_PORTS, lengths[k], k % NUM_VCS, 0);
          packet.ignore_room = 1;
          packet.overflow = (BUFFER_SLOTS - stored[i] < lengths[k]);
          if (!packet.overflow)
            stored[i] += lengths[k];
          senders[i].send(packet);
        end
      end
      for (int i = 0; i < NUM_PORTS; i++)
        while (senders[i].busy())
          @(negedge clk);
      wait_cycles(10);
      for (int p = 0; p < NUM_PORTS; p++) begin
        board.check_blocked(p);
        receivers[p].stalled = 0;
      end
      wait_drain(3000, "overrun");
      $display("  every input buffer overrun, overflow counts %0d %0d %0d %0d %0d %0d %0d", board.framing[0].overflow_count,
               board.framing[1].overflow_count, board.framing[2].overflow_count, board.framing[3].overflow_count,
               board.framing[4].overflow_count, board.framing[5].overflow_count, board.framing[6].overflow_count);
    endtask

    // Fill every output of a class, then give it room for one flit less than a waiting packet, then for exactly that packet
    task automatic room_staircase(int vc_class_number);
      rtr_packet waiting[NUM_PORTS];
      int feeder[NUM_PORTS];
      int last = (vc_class_number == 0) ? NUM_PORTS : PORT_LOCAL;
      for (int o = 0; o < last; o++) begin
        feeder[o] = (vc_class_number == 0) ? (o + 1) % NUM_PORTS : o ^ 1;
        receivers[o].stalled = 1;
        fill_output(o, feeder[o], vc_class_number, 54);
      end
      wait_quiet(30, 2000);
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        for (int o = 0; o < last; o++) begin
          receivers[o].release_budget = length - 1;
          waiting[o] = board.packet_to(feeder[o], o, length, -1, vc_class_number);
          senders[feeder[o]].send(waiting[o]);
        end
        wait_quiet(20, 500);
        for (int o = 0; o < last; o++) begin
          board.check_blocked(o);
          receivers[o].release_budget = 1;
        end
        wait_quiet(20, 500);
        for (int o = 0; o < last; o++)
          if (!waiting[o].delivered)
            board.fail($sformatf("output %0d withheld a class %0d packet of length %0d with room for it", o,
                                 vc_class_number, length));
      end
      for (int o = 0; o < last; o++)
        receivers[o].stalled = 0;
      wait_drain(2000, "room staircase");
    endtask

    // Register map, refused writes and limits changed in mid-traffic
    task automatic fill_output(int output_port, int input_port, int input_class, int count, int length = 1);
      for (int n = 0; n < count; n++)
        senders[input_port].send(board.packet_to(input_port, output_port,
                                                 (length > 0) ? length : board.random.between(1, MAX_LENGTH), -1,
                                                 input_class));
    endtask

    // Route from every input
    task automatic route_everywhere(string what);
      for (int i = 0; i < NUM_PORTS; i++)
        for (int o = 0; o < NUM_PORTS; o++)
          senders[i].send(board.packet_to(i, o, board.random.between(1, MAX_LENGTH), -1, board.random.below(2)));
      wait_drain(1000, what);
    endtask

    // Offer two packets to a nearly full ejection
    task automatic ejection_room_pairs();
      rtr_packet single;
      rtr_packet longer;
      for (int room = 2; room <= MAX_LENGTH; room++) begin
        receivers[PORT_LOCAL].stalled = 1;
        fill_output(PORT_LOCAL, PORT_XP, 0, 54);
        wait_output_quiet(PORT_LOCAL, 20, 1000);
        receivers[PORT_LOCAL].release_budget = room;
        wait_cycles(20);
        single = board.packet_to(PORT_YP, PORT_LOCAL, 1, 0, 0);
        longer = board.packet_to(PORT_ZP, PORT_LOCAL, room, 1, 0);
        senders[PORT_YP].script_packet(single);
        for (int k = 0; k < room; k++)
          senders[PORT_ZP].script_packet(longer);
        wait_output_quiet(PORT_LOCAL, 20, 1000);
        if (single.delivered == longer.delivered)
          board.fail($sformatf("ejection with room for %0d flits sent %0d of a one-flit and a %0d-flit packet", room,
                               single.delivered + longer.delivered, room));
        receivers[PORT_LOCAL].stalled = 0;
        wait_drain(2000, "ejection room pairs");
      end
      $display("  ejection with room for 2 to 5 flits took exactly one of two packets offered together");
    endtask

    // Write one dimension of NODE or SIZE, check the refusal that the test expects, and read both back
    task automatic write_dimension(logic [11:0] address, int dimension, int value, bit refused);
      logic [31:0] data = (address == REG_NODE) ? node_register(board.registers.registers)
                                                : size_register(board.registers.registers);
      data[8*dimension +: 5] = 5'(value);
      if (write_refused(address, data) != refused)
        board.fail($sformatf("model: write of %h to %h judged refused %0d, the test expects %0d", data, address,
                             !refused, refused));
      reg_write(address, data);
      check_register(REG_NODE);
      check_register(REG_SIZE);
    endtask

    // Node coordinates kept inside their rings, per dimension
    task automatic node_in_ring();
      node_config_t configuration = CONFIG_DEFAULT;
      int node[3] = '{5, 9, 12};
      string names[3] = '{"x", "y", "z"};

      // sizes at, below and just above a node of 15
      reg_write(REG_SIZE, 32'h0010_1010);
      reg_write(REG_NODE, 32'h000F_0F0F);
      for (int d = 0; d < 3; d++) begin
        write_dimension(REG_SIZE, d, 15, 1);
        write_dimension(REG_SIZE, d, 1, 1);
        write_dimension(REG_SIZE, d, 16, 0);
      end

      // nodes at, beyond and just inside a size of 1
      reg_write(REG_NODE, 32'h0000_0000);
      reg_write(REG_SIZE, 32'h0001_0101);
      for (int d = 0; d < 3; d++) begin
        write_dimension(REG_NODE, d, 1, 1);
        write_dimension(REG_NODE, d, 15, 1);
        write_dimension(REG_NODE, d, 0, 0);
      end

      // one more than the node, then the node on the new size's edge
      reg_write(REG_SIZE, 32'h0010_1010);
      reg_write(REG_NODE, {12'd0, 4'(node[2]), 4'd0, 4'(node[1]), 4'd0, 4'(node[0])});
      for (int d = 0; d < 3; d++) begin
        write_dimension(REG_SIZE, d, node[d], 1);
        write_dimension(REG_SIZE, d, node[d] + 1, 0);
        write_dimension(REG_NODE, d, node[d] + 1, 1);
        write_dimension(REG_NODE, d, node[d] - 1, 0);
        write_dimension(REG_SIZE, d, node[d] - 1, 1);
        write_dimension(REG_SIZE, d, node[d], 0);
        write_dimension(REG_NODE, d, node[d], 1);
        $display("  %s: SIZE %0d and NODE %0d refused, SIZE %0d and NODE %0d accepted, each read back", names[d],
                 node[d] - 1, node[d], node[d], node[d] - 1);
      end

      // a node beyond the reset sizes, refused before SIZE and accepted after it
      reg_write(REG_NODE, 32'h0000_0000);
      reg_write(REG_SIZE, size_register(CONFIG_DEFAULT));
      reg_write(REG_DATELINE, dateline_register(CONFIG_DEFAULT));
      configuration.node = '{5'd14, 5'd9, 5'd11};
      configuration.size = '{5'd16, 5'd16, 5'd12};
      configuration.dateline = '{5'd13, 5'd9, 5'd11};
      reg_write(REG_NODE, node_register(configuration));
      check_register(REG_NODE);
      commit();
      wait_copy();
      route_everywhere("NODE beyond the reset sizes refused");
      reg_write(REG_SIZE, size_register(configuration));
      reg_write(REG_NODE, node_register(configuration));
      reg_write(REG_DATELINE, dateline_register(configuration));
      check_register(REG_NODE);
      check_register(REG_SIZE);
      commit();
      wait_copy();
      if (board.configuration != configuration)
        board.fail("bench: the core did not take node (11, 9, 14) of 12 x 16 x 16");

      // routes at node (11, 9, 14) of 12 x 16 x 16 with datelines (11, 9, 13), as the interface gives them
      route_case(PORT_LOCAL, 0, 12'hE95, PORT_XP, 1);
      route_case(PORT_LOCAL, 1, 12'hE94, PORT_XP, 1);
      route_case(PORT_LOCAL, 0, 12'hE9A, PORT_XM, 0);
      route_case(PORT_XM, 1, 12'hE90, PORT_XP, 1);
      route_case(PORT_XP, 1, 12'hE1B, PORT_YP, 1);
      route_case(PORT_XP, 0, 12'hE2B, PORT_YM, 0);
      route_case(PORT_YM, 1, 12'hF9B, PORT_ZP, 0);
      route_case(PORT_ZP, 1, 12'hD9B, PORT_ZM, 1);
      route_case(PORT_ZM, 1, 12'hE9B, PORT_LOCAL, 0);
      wait_drain(300, "routes at a node beyond the reset sizes");
      route_everywhere("node beyond the reset sizes");
      $display("  NODE (11, 9, 14) refused at the reset sizes, accepted after SIZE 12 x 16 x 16, and routed as written");
      set_config(CONFIG_DEFAULT);
    endtask

    task automatic test_limits();
      logic [11:0] unlisted[$] = '{12'h001, 12'h002, 12'h00E, 12'h02C, 12'h032, 12'h034, 12'h0FC, 12'h102, 12'h170, 12'h17C,
                                   12'h200, 12'hFFC};
      logic [31:0] value;
      bit error;
      bit aborted;
      bit ready;
      bit busy;
      rtr_packet packet;
      node_config_t configuration;
      $display("limits: register map, refused writes and credit limits changed in mid-traffic");

      // reset values and unlisted offsets
      check_register(REG_NODE);
      check_register(REG_SIZE);
      check_register(REG_DATELINE);
      for (int p = 0; p < NUM_PORTS; p++)
        check_register(REG_LIMIT + 12'(4 * p));
      check_counters();
      foreach (unlisted[k]) begin
        check_register(unlisted[k]);
        reg_write(unlisted[k], 32'hFFFF_FFFF);
      end
      reg_write(REG_STATUS, 32'h0000_0003);
      reg_write(REG_DISCARD, 32'h0000_0001);
      reg_write(REG_CREDIT + 12'(16 * PORT_LOCAL), 32'h0000_0001);
      read_status(ready, busy);
      if (!ready || busy)
        board.fail($sformatf("STATUS after refused writes: ready %0d busy %0d", ready, busy));
      $display("  reset values, unlisted offsets and read-only registers checked");

      // legal writes with unused bits set, and refused sizes
      reg_write(REG_SIZE, 32'hFFF0_F0F0);
      check_register(REG_SIZE);
      reg_write(REG_NODE, 32'hFFFF_FFFF);
      check_register(REG_NODE);
      reg_write(REG_DATELINE, 32'hFFF3_F2F1);
      check_register(REG_DATELINE);
      reg_write(REG_SIZE, 32'h0010_0800);
      reg_write(REG_SIZE, 32'h0010_1108);
      reg_write(REG_SIZE, 32'h001F_0808);
      reg_write(REG_SIZE, 32'h0000_0000);
      check_register(REG_SIZE);
      reg_write(REG_NODE, node_register(CONFIG_DEFAULT));
      reg_write(REG_SIZE, size_register(CONFIG_DEFAULT));
      reg_write(REG_DATELINE, dateline_register(CONFIG_DEFAULT));
      check_register(REG_SIZE);
      $display("  NODE, SIZE and DATELINE writes checked");
      node_in_ring();

      // COMMIT register
      check_register(REG_COMMIT);
      configuration = CONFIG_DEFAULT;
      configuration.node = '{5'd9, 5'd6, 5'd2};
      reg_write(REG_NODE, node_register(configuration));
      reg_write(REG_COMMIT, 32'hFFFF_FFFE);
      read_status(ready, busy);
      if (busy)
        board.fail("STATUS shows a copy after a COMMIT write with bit 0 clear");
      route_everywhere("COMMIT with bit 0 clear");
      commit();
      configuration.node = '{5'd12, 5'd1, 5'd5};
      reg_write(REG_NODE, node_register(configuration));
      commit();
      wait_copy();
      if (board.configuration.node != configuration.node)
        board.fail("model: the second COMMIT did not reach the shadow");
      route_everywhere("COMMIT during a copy");
      set_config(CONFIG_DEFAULT);
      $display("  COMMIT reads 0, bit 0 clear sends no copy, a COMMIT during a copy sends one more");

      // legal and refused limits
      for (int p = 0; p < NUM_PORTS; p++) begin
        set_limit(p, 20, 5);
        set_limit(p, 64, 16);
        set_limit(p, 19, 5);
        set_limit(p, 64, 4);
        set_limit(p, 65, 5);
        set_limit(p, 127, 5);
        set_limit(p, 64, 17);
        set_limit(p, 0, 0);
        reg_write(REG_LIMIT + 12'(4 * p), 32'hFFFF_E8A8);
        check_register(REG_LIMIT + 12'(4 * p));
        set_limit(p, 64, 5);
        check_register(REG_LIMIT + 12'(4 * p));
      end
      commit();
      wait_copy();
      for (int p = 0; p < NUM_PORTS; p++)
        receivers[p].commit_limit();
      $display("  LIMIT writes checked on every output");

      // walk the room of every output through each packet length, at a node that crosses no dateline
      configuration = CONFIG_DEFAULT;
      configuration.node = '{5'd3, 5'd3, 5'd3};
      set_config(configuration);
      room_staircase(0);
      room_staircase(1);
      ejection_room_pairs();
      set_config(CONFIG_DEFAULT);
      $display("  every output granted each length exactly when its room allowed, in both classes");

      // fill X+ downstream in both classes with the credits stalled
      receivers[PORT_XP].stalled = 1;
      fill_output(PORT_XP, PORT_LOCAL, 0, 60);
      fill_output(PORT_XP, PORT_XM, 1, 12);
      wait_quiet(40, 2000);
      receivers[PORT_XP].check_full(0, 1);
      receivers[PORT_XP].check_full(1, 1);
      board.check_blocked(PORT_XP);
      $display("  cycle %0d: X+ downstream full with %0d flits under limits 64/5", cycle, receivers[PORT_XP].held());

      // raise reserved while the counts are up, and hold a 3-flit class 1 packet back
      set_limit(PORT_XP, 64, 8);
      commit();
      wait_copy();
      packet = board.packet_to(PORT_XM, PORT_XP, 3, -1, 1);
      senders[PORT_XM].send(packet);
      wait_cycles(150);
      if (packet.out_cycle[0] >= 0)
        board.fail("a packet was granted on new limits while the output's counts were not 0");
      receivers[PORT_XP].stalled = 0;
      wait_drain(2000, "limits 64/8");
      receivers[PORT_XP].commit_limit();

      // refill under the new limits
      receivers[PORT_XP].stalled = 1;
      fill_output(PORT_XP, PORT_LOCAL, 0, 24, 0);
      fill_output(PORT_XP, PORT_XM, 1, 10, 0);
      wait_quiet(40, 2000);
      board.check_blocked(PORT_XP);
      $display("  cycle %0d: X+ downstream full with %0d flits under limits 64/8", cycle, receivers[PORT_XP].held());

      // shrink to reserved slots only while full, then refill
      set_limit(PORT_XP, 24, 6);
      commit();
      wait_copy();
      receivers[PORT_XP].stalled = 0;
      wait_drain(2000, "limits 24/6");
      receivers[PORT_XP].commit_limit();
      receivers[PORT_XP].stalled = 1;
      fill_output(PORT_XP, PORT_LOCAL, 0, 8, 0);
      fill_output(PORT_XP, PORT_XM, 1, 6, 0);
      wait_quiet(40, 2000);
      board.check_blocked(PORT_XP);
      $display("  cycle %0d: X+ downstream full with %0d flits under limits 24/6", cycle, receivers[PORT_XP].held());
      receivers[PORT_XP].stalled = 0;
      wait_drain(2000, "limits 24/6 refill");

      // change every limit in mid-traffic with slow credits
      set_credit_delay(5, 30);
      for (int i = 0; i < NUM_PORTS; i++)
        generate_traffic(i, -1, 0, -1, -1);
      wait_cycles(200);
      for (int p = 0; p < NUM_PORTS; p++)
        set_limit(p, 40 + 3 * p, 5 + p / 2);
      commit();
      wait_copy();
      wait_cycles(300);
      for (int p = 0; p < NUM_PORTS; p++)
        set_limit(p, 64, 5);
      commit();
      wait_copy();
      wait_cycles(200);
      stop_traffic();
      wait_drain(3000, "limits in mid-traffic");
      for (int p = 0; p < NUM_PORTS; p++)
        receivers[p].commit_limit();
      set_credit_delay(1, 1);
      $display("  limits changed on every output in mid-traffic");
    endtask

    // Route compute and the dateline for several nodes and sizes
    task automatic route_case(int port, int input_class, logic [11:0] destination, int output_port, int output_class);
      route_t expected = route(board.configuration, port, input_class, {116'd0, destination});
      if (int'(expected.output_port) != output_port || int'(expected.output_class) != output_class)
        board.fail($sformatf("model: input %0d class %0d to %h gives output %0d class %0d, the specification %0d class %0d",
                             port, input_class, destination, expected.output_port, expected.output_class, output_port,
                             output_class));
      senders[port].send(board.make_packet(port, destination, board.random.between(1, 2),
                                           class_first_vc(input_class, NUM_VCS), input_class));
    endtask

    task automatic test_routing();
      node_config_t configs[$];
      node_config_t configuration;
      logic [11:0] destination;
      int seen[NUM_PORTS][2];
      $display("routing: dimension order and datelines on several nodes and torus sizes");
      for (int p = 0; p < NUM_PORTS; p++)
        for (int c = 0; c < 2; c++)
          seen[p][c] = 0;

      // the interface examples on an 8 x 8 x 16 torus, with X+ to (2, 1, 3) taken as the tie rule gives it
      configuration = CONFIG_DEFAULT;
      configuration.node = '{5'd0, 5'd5, 5'd2};
      set_config(configuration);
      route_case(PORT_LOCAL, 0, 12'h056, PORT_XP, 0);
      route_case(PORT_LOCAL, 1, 12'h057, PORT_XM, 0);
      route_case(PORT_XM, 1, 12'h013, PORT_XP, 1);
      route_case(PORT_XP, 1, 12'h312, PORT_YP, 0);
      route_case(PORT_YP, 0, 12'h052, PORT_LOCAL, 0);
      wait_drain(300, "routing examples");

      // nodes, sizes and datelines
      configs.push_back('{node: '{5'd0, 5'd5, 5'd2}, size: '{5'd16, 5'd8, 5'd8}, dateline: '{5'd15, 5'd7, 5'd7}});
      configs.push_back('{node: '{5'd15, 5'd7, 5'd7}, size: '{5'd16, 5'd8, 5'd8}, dateline: '{5'd15, 5'd7, 5'd7}});
      configs.push_back('{node: '{5'd0, 5'd0, 5'd0}, size: '{5'd16, 5'd8, 5'd8}, dateline: '{5'd15, 5'd7, 5'd7}});
      configs.push_back('{node: '{5'd9, 5'd3, 5'd6}, size: '{5'd16, 5'd8, 5'd8}, dateline: '{5'd8, 5'd2, 5'd6}});
      configs.push_back('{node: '{5'd4, 5'd1, 5'd2}, size: '{5'd5, 5'd2, 5'd3}, dateline: '{5'd4, 5'd1, 5'd2}});
      configs.push_back('{node: '{5'd0, 5'd0, 5'd0}, size: '{5'd5, 5'd2, 5'd3}, dateline: '{5'd4, 5'd1, 5'd2}});
      configs.push_back('{node: '{5'd3, 5'd1, 5'd1}, size: '{5'd5, 5'd2, 5'd3}, dateline: '{5'd9, 5'd15, 5'd3}});
      configs.push_back('{node: '{5'd0, 5'd2, 5'd15}, size: '{5'd1, 5'd4, 5'd16}, dateline: '{5'd0, 5'd1, 5'd15}});
      configs.push_back('{node: '{5'd8, 5'd15, 5'd0}, size: '{5'd16, 5'd16, 5'd16}, dateline: '{5'd7, 5'd15, 5'd15}});
      foreach (configs[n]) begin
        set_config(configs[n]);
        for (int i = 0; i < NUM_PORTS; i++)
          for (int k = 0; k < 24; k++) begin
            int input_class = k % 2;
            for (int d = 0; d < 3; d++)
              destination[4*d +: 4] = 4'(board.random.below(int'(configs[n].size[d])));
            route_case_free(i, input_class, destination, seen);
          end
        wait_drain(3000, "routing");
        $display("  node (%0d, %0d, %0d) of %0d x %0d x %0d, datelines (%0d, %0d, %0d): %0d packets delivered so far",
                 configs[n].node[0], configs[n].node[1], configs[n].node[2], configs[n].size[0], configs[n].size[1],
                 configs[n].size[2], configs[n].dateline[0], configs[n].dateline[1], configs[n].dateline[2],
                 board.delivered_packets);
      end
      for (int p = 0; p < NUM_PORTS; p++)
        $display("  output %0d: %0d packets in class 0, %0d in class 1", p, seen[p][0], seen[p][1]);
      for (int p = 0; p < PORT_LOCAL; p++)
        if (seen[p][0] == 0 || seen[p][1] == 0)
          board.fail($sformatf("bench: output %0d was not reached in both classes", p));
      route_matrix();
      set_config(CONFIG_DEFAULT);
    endtask

    // Route from every input VC
    task automatic route_matrix();
      node_config_t configuration = CONFIG_DEFAULT;
      bit covered[NUM_PORTS][MAX_VCS][NUM_PORTS][2];
      int count = 0;
      rtr_packet packet;
      int nodes[3] = '{3, 0, 15};
      foreach (covered[p, v, o, c])
        covered[p][v][o][c] = 0;
      foreach (nodes[n]) begin
        configuration.node = '{5'(nodes[n]), 5'(nodes[n] % 8), 5'(nodes[n] % 8)};
        set_config(configuration);
        for (int p = 0; p < NUM_PORTS; p++)
          for (int v = 0; v < NUM_VCS; v++)
            for (int o = 0; o < NUM_PORTS; o++) begin
              packet = board.packet_to(p, o, 2, v, vc_class(v, NUM_VCS));
              covered[p][v][o][packet.route.output_class] = 1;
              senders[p].send(packet);
            end
        wait_drain(3000, "every input VC to every output");
      end
      foreach (covered[p, v, o, c])
        count += covered[p][v][o][c];
      $display("  every VC of every input reached every output, %0d input VC, output and class pairs in all", count);
    endtask

    task automatic route_case_free(int port, int input_class, logic [11:0] destination, inout int seen[NUM_PORTS][2]);
      rtr_packet packet = board.make_packet(port, destination, board.random.between(1, 3), -1, input_class);
      seen[packet.route.output_port][packet.route.output_class]++;
      senders[port].send(packet);
    endtask

    // Wait for a quiet output
    task automatic wait_output_quiet(int output_port, int cycles, int timeout);
      int last = receivers[output_port].flits_out;
      int still = 0;
      for (int waited = 0; waited < timeout && still < cycles; waited++) begin
        @(negedge clk);
        if (receivers[output_port].flits_out == last)
          still++;
        else begin
          still = 0;
          last = receivers[output_port].flits_out;
        end
      end
      if (still < cycles)
        board.fail($sformatf("output %0d did not settle", output_port));
    endtask

    // Raise a partner's ready
    task automatic raise_ready(int output_port, string what);
      int waited = 0;
      receivers[output_port].ready = 1;
      @(negedge clk);
      while (receivers[output_port].first_head_cycle < 0 && waited < 80) begin
        @(negedge clk);
        waited++;
      end
      if (receivers[output_port].first_head_cycle < 0)
        board.fail($sformatf("%s: output %0d sent nothing after its partner became ready", what, output_port));
      else if (receivers[output_port].first_head_cycle != receivers[output_port].rule.first_head())
        board.fail($sformatf("%s: output %0d sent its first head %0d cycles after its partner became ready, expected %0d",
                             what, output_port, receivers[output_port].first_head_cycle - receivers[output_port].rise_cycle,
                             receivers[output_port].rule.first_head() - receivers[output_port].rise_cycle));
    endtask

    // Start with partners not ready
    task automatic link_ready_start();
      for (int o = 0; o < NUM_PORTS; o++)
        receivers[o].ready = 0;
      for (int i = 0; i < NUM_PORTS; i++)
        for (int o = 0; o < NUM_PORTS; o++)
          senders[i].send(board.packet_to(i, o, 2, -1, 0));
      start_up();
    endtask

    // Reset a link partner alone
    // A partner back early gets the rest of the packet, which it discards with credits that the output must ignore.
    task automatic partner_reset_case(int output_port, int feeder, int splitter, int total, int reserved, bit back_early);
      rtr_packet split;
      rtr_packet sample = board.packet_to(feeder, output_port, 1, -1, 0);
      int output_class = int'(sample.route.output_class);
      int waited = 0;
      board.packets.delete(sample.id);
      receivers[output_port].stalled = 1;
      fill_output(output_port, feeder, 0, 30);
      wait_output_quiet(output_port, 30, 1000);
      set_limit(output_port, total, reserved);
      commit();
      wait_copy();

      // drop the ready inside a packet
      split = board.packet_to(splitter, output_port, MAX_LENGTH, 1, 0);
      senders[splitter].send_split(split, 20);
      while (split.out_cycle[0] < 0 && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (split.out_cycle[0] < 0)
        board.fail($sformatf("output %0d did not send the split packet %0d", output_port, split.id));
      wait_cycles(2);
      receivers[output_port].ready = 0;
      fill_output(output_port, feeder, 0, 20);
      for (int n = 0; n < 4; n++)
        receivers[output_port].ignored_credit(n % 2);
      if (back_early) begin
        wait_cycles(6);
        raise_ready(output_port, "partner back inside a packet");
        $display("  cycle %0d: output %0d finished packet %0d to a partner back after 6 cycles, first head %0d cycles after its tail",
                 cycle, output_port, split.id, receivers[output_port].first_head_cycle - split.out_cycle[MAX_LENGTH - 1]);
      end else begin
        wait_cycles(60);
        $display("  cycle %0d: output %0d finished packet %0d after its partner's ready fell (%0d packets dropped by the partner)",
                 cycle, output_port, split.id, receivers[output_port].dropped_packets);

        // refill from empty counts
        raise_ready(output_port, "partner ready again");
      end
      if (!split.delivered)
        board.fail($sformatf("output %0d did not finish packet %0d after its partner's ready fell", output_port, split.id));
      wait_output_quiet(output_port, 30, 1000);
      receivers[output_port].check_full(output_class, 1);
      $display("  cycle %0d: output %0d refilled its partner with %0d flits under limits %0d/%0d", cycle, output_port,
               receivers[output_port].held(), total, reserved);
      receivers[output_port].stalled = 0;
      wait_drain(2000, "partner ready again");
      set_limit(output_port, 64, 5);
      commit();
      wait_copy();
      receivers[output_port].commit_limit();
    endtask

    // Ends of a link ready apart
    task automatic test_link_ready();
      int first_ready = board.ready_rise_cycle;
      int release_cycle;
      int waited;
      $display("link_ready: the two ends of each link become ready at different times");
      $display("  cycle %0d: inputs ready with every partner still not ready", first_ready);

      // fill with no partner ready
      wait_cycles(60);
      for (int o = 0; o < NUM_PORTS; o++)
        for (int n = 0; n < 3; n++)
          receivers[o].ignored_credit(n);
      wait_cycles(40);
      $display("  cycle %0d: %0d packets stored, none sent, while no partner is ready", cycle, board.undelivered());

      // make each partner ready in turn
      for (int o = 0; o < NUM_PORTS; o++) begin
        raise_ready(o, "start-up");
        wait_cycles(40);
      end
      wait_drain(2000, "partners ready in turn");
      check_first_accepted(first_ready);
      check_counters();
      $display("  every output sent its first head %0d cycles after its partner became ready, no packet lost",
               READY_LATENCY);

      // partners reset alone
      partner_reset_case(PORT_YP, PORT_XM, PORT_ZP, 24, 6, 0);
      partner_reset_case(PORT_LOCAL, PORT_XP, PORT_YM, 30, 5, 0);
      for (int o = 0; o < NUM_PORTS; o++)
        partner_reset_case(o, (o + 1) % NUM_PORTS, (o + 2) % NUM_PORTS, (o % 2 == 0) ? 24 : 32, (o % 2 == 0) ? 6 : 8, 1);
      check_counters();

      // reset both ends, partners first
      for (int i = 0; i < NUM_PORTS; i++)
        generate_traffic(i, -1, 0, -1, -1);
      wait_cycles(200);
      for (int o = 0; o < NUM_PORTS; o++)
        receivers[o].ready = 0;
      wait_cycles(1);
      rst_n = 1'b0;
      core_resets++;
      board.checking = 0;
      board.credits_allowed = 0;
      stop_traffic();
      core_reset_bookkeeping();
      wait_cycles(2);
      board.checking = 1;
      board.outputs_allowed = 0;
      wait_cycles(20);
      for (int o = 0; o < NUM_PORTS; o++)
        receivers[o].ready = 1;
      for (int i = 0; i < NUM_PORTS; i++)
        for (int n = 0; n < 6; n++)
          senders[i].send(board.packet_to(i, board.random.below(NUM_PORTS), board.random.between(1, MAX_LENGTH), -1,
                                          board.random.below(2)));
      wait_cycles(10);
      rst_n = 1'b1;
      board.registers.send();
      release_cycle = cycle;
      board.outputs_allowed = 1;
      board.credits_allowed = 1;
      waited = 0;
      while (!board.inputs_ready && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (!board.inputs_ready)
        board.fail("the inputs did not become ready after the core reset");
      wait_drain(2000, "both ends reset");
      check_first_accepted(board.ready_rise_cycle);
      check_counters();
      $display("  both ends reset, partners ready first, inputs ready %0d cycles after the release, no packet lost",
               board.ready_rise_cycle - release_cycle);
    endtask

    // Run one test and judge it
    task automatic finish_run();
      stop_traffic();
      for (int p = 0; p < NUM_PORTS; p++) begin
        receivers[p].stalled = 0;
        receivers[p].interval = 1;
        receivers[p].ready = 1;
      end
      wait_drain(5000, "end of the run");
      check_counters();
      $display("  %0d packets and %0d flits delivered, largest APB wait %0d cycles", board.delivered_packets,
               board.delivered_flits, apb_max_waits);
      if (board.failures == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d failures", board.failures);
      $finish;
    endtask


    task automatic run();
      if (test_name == "link_ready")
        link_ready_start();
      else
        start_up();
      case (test_name)
        "link_ready": test_link_ready();
        "zero_load": test_zero_load();
        "permutation": test_permutation();
        "uniform": test_uniform();
        "interleave": test_interleave();
        "congestion": test_congestion();
        "core_reset": begin
          test_core_reset();
          test_copy_reset();
        end
        "copy_reset": test_copy_reset();
        "apb_reset": test_apb_reset();
        "errors": test_errors();
        "limits": test_limits();
        "routing": test_routing();
        default: board.fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask
  endclass

  rtr_bench bench;

  initial begin
    running = 0;
    cycle = 0;
    presetn_low = 0;
    apb_fresh = 0;
    apb_max_waits = 0;
    apb_resets = 0;
    core_resets = 0;
    apb_just_committed = 0;
    reset_low_cycles = 0;
    rst_n = 1'b0;
    presetn = 1'b0;
    rx_valid = '0;
    rx_head = '0;
    rx_tail = '0;
    rx_vc = '0;
    rx_data = '0;
    tx_credit = '0;
    tx_credit_vc = '0;
    tx_ready = '1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    test_name = "uniform";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    board = new(NUM_VCS, seed);
    for (int p = 0; p < NUM_PORTS; p++) begin
      senders[p] = new(board, p);
      receivers[p] = new(board, p);
      board.senders[p] = senders[p];
      board.receivers[p] = receivers[p];
    end
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    running = 1;
    bench = new();
    bench.run();
  end

endmodule
