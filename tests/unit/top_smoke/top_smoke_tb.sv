// Router smoke test

module top_smoke_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [6:0] rx_valid = '0;
  logic [6:0] rx_head = '0;
  logic [6:0] rx_tail = '0;
  logic [6:0][1:0] rx_vc = '0;
  logic [6:0][127:0] rx_data = '0;
  logic [6:0] rx_credit;
  logic [6:0][1:0] rx_credit_vc;
  logic [6:0] tx_valid;
  logic [6:0] tx_head;
  logic [6:0] tx_tail;
  logic [6:0][1:0] tx_vc;
  logic [6:0][127:0] tx_data;
  logic [6:0] tx_credit = '0;
  logic [6:0][1:0] tx_credit_vc = '0;
  logic [6:0] rx_ready;
  logic [6:0] tx_ready = '1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] scan_out;

  int cycle = 0;
  int failures = 0;
  int credits [7];

  quercus_rtr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Clocks
  always #0.588 clk = ~clk;
  always #5 pclk = ~pclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Stop a hung run
  initial begin
    #200us;
    $display("top_smoke: FAIL (watchdog)");
    $fatal(1);
  end

  // Count returned credits
  always @(posedge clk) begin
    for (int port = 0; port < 7; port++) begin
      if (rx_credit[port]) begin
        credits[port] <= credits[port] + 1;
      end
    end
  end

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      $display("  FAIL %s: got %h, expected %h", what, seen, expected);
      failures++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (!apb_pready);
    data = apb_prdata;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(negedge pclk);
    end while (!apb_pready);
    check("write error", 128'(apb_pslverr), 128'd0);
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Drive one flit on an input for one cycle
  task automatic drive_flit(input int in_port, input logic [1:0] vc, input logic head, input logic tail,
                            input logic [127:0] data);
    rx_valid[in_port] = 1'b1;
    rx_head[in_port] = head;
    rx_tail[in_port] = tail;
    rx_vc[in_port] = vc;
    rx_data[in_port] = data;
    @(posedge clk);
    #0.1;
    rx_valid[in_port] = 1'b0;
  endtask

  // Collect what leaves the ejection port for a while
  logic [127:0] ejected_data [$];
  logic [1:0] ejected_marks [$];
  logic [1:0] ejected_vc [$];
  int ejected_cycle [$];

  always @(negedge clk) begin
    if (tx_valid[6]) begin
      ejected_data.push_back(tx_data[6]);
      ejected_marks.push_back({tx_head[6], tx_tail[6]});
      ejected_vc.push_back(tx_vc[6]);
      ejected_cycle.push_back(cycle);
    end
  end

  // Check the ejected flits against the expected data and lengths
  task automatic check_ejected(input string name, input logic [127:0] expected [$], input int lengths [$]);
    int index;
    int packet_start;
    repeat (30) @(posedge clk);
    check({name, " flits"}, 128'(ejected_data.size()), 128'(expected.size()));
    index = 0;
    foreach (lengths[k]) begin
      packet_start = index;
      for (int position = 0; position < lengths[k]; position++) begin
        if (index < ejected_data.size() && index < expected.size()) begin
          check({name, " data"}, ejected_data[index], expected[index]);
          check({name, " marks"}, 128'(ejected_marks[index]), 128'({position == 0, position == lengths[k] - 1}));
          check({name, " VC"}, 128'(ejected_vc[index]), 128'(ejected_vc[packet_start]));
        end
        index++;
      end
    end
    ejected_data.delete();
    ejected_marks.delete();
    ejected_vc.delete();
    ejected_cycle.delete();
  endtask

  function automatic logic [127:0] head_flit(input int x, input int y, input int z, input int length);
    return {64'hc0de_0000_1111_2222, 49'h0, 3'(length), 4'(z), 4'(y), 4'(x)};
  endfunction

  // Send one packet on an input and follow it to an output
  task automatic send_packet(input int in_port, input int out_port, input logic [1:0] vc, input logic [127:0] head,
                             input int length, input logic expected_class);
    logic [127:0] flits [5];
    int start;
    int credits_before;
    int received;
    flits[0] = head;
    for (int index = 1; index < length; index++) begin
      flits[index] = {32'(in_port), 32'(index), 64'hbeef_0000_0000_0000};
    end
    credits_before = credits[in_port];
    @(posedge clk);
    #0.1;
    start = cycle;
    for (int index = 0; index < length; index++) begin
      rx_valid[in_port] = 1'b1;
      rx_head[in_port] = index == 0;
      rx_tail[in_port] = index == length - 1;
      rx_vc[in_port] = vc;
      rx_data[in_port] = flits[index];
      @(posedge clk);
      #0.1;
    end
    rx_valid[in_port] = 1'b0;
    received = 0;
    while (received < length && cycle < start + 100) begin
      @(negedge clk);
      if (tx_valid != '0) begin
        check("output port", 128'(tx_valid), 128'(1 << out_port));
        check("head mark", 128'(tx_head[out_port]), 128'(received == 0));
        check("tail mark", 128'(tx_tail[out_port]), 128'(received == length - 1));
        check("data", tx_data[out_port], flits[received]);
        check("class", 128'(tx_vc[out_port] >= 2'd2), 128'(expected_class));
        if (received == 0) begin
          $display("  head left on port %0d VC %0d after %0d cycles", out_port, tx_vc[out_port], cycle - start);
          check("head latency", 128'(cycle - start), 128'd5);
        end
        received++;
      end
    end
    check("flits out", 128'(received), 128'(length));
    repeat (10) @(posedge clk);
    check("credits returned", 128'(credits[in_port] - credits_before), 128'(length));
  endtask

  initial begin
    logic [31:0] status;

    for (int port = 0; port < 7; port++) begin
      credits[port] = 0;
    end

    $display("top_smoke: reset");
    repeat (3) @(posedge pclk);
    check("rx_ready in reset", 128'(rx_ready), 128'd0);
    rst_n = 1'b1;
    presetn = 1'b1;
    status = '0;
    while (status[1:0] != 2'b01) begin
      apb_read(12'h00c, status);
    end
    repeat (4) @(posedge clk);
    $display("top_smoke: core ready, STATUS %h", status);
    check("rx_ready after start-up", 128'(rx_ready), 128'h7f);

    $display("top_smoke: injection to ejection, 2 flits");
    send_packet(6, 6, 2'd1, head_flit(0, 0, 0, 2), 2, 1'b0);

    $display("top_smoke: X+ in to X- out across the dateline, 3 flits");
    send_packet(0, 1, 2'd0, head_flit(7, 0, 0, 3), 3, 1'b1);

    begin
      logic [127:0] expected [$];
      int lengths [$];
      logic [127:0] tail_data;
      logic [127:0] body_data;
      logic [31:0] marks;
      int rise;

      $display("top_smoke: interleaved VCs on the injection port");
      tail_data = 128'h0a0a_0000_0000_0000_0000_0000_0000_0002;
      ejected_data.delete();
      ejected_marks.delete();
      ejected_vc.delete();
      ejected_cycle.delete();
      @(posedge clk);
      #0.1;
      drive_flit(6, 2'd0, 1'b1, 1'b0, head_flit(0, 0, 0, 2));
      drive_flit(6, 2'd1, 1'b1, 1'b1, head_flit(0, 0, 0, 1));
      drive_flit(6, 2'd0, 1'b0, 1'b1, tail_data);
      expected = '{head_flit(0, 0, 0, 2), tail_data, head_flit(0, 0, 0, 1)};
      lengths = '{2, 1};
      check_ejected("interleaved", expected, lengths);
      apb_read(12'h164, marks);
      check("MARKS after interleaving", 128'(marks), 128'd0);

      $display("top_smoke: early tail, missing tail, then a good packet on the same VC");
      body_data = 128'h0b0b_0000_0000_0000_0000_0000_0000_0001;
      drive_flit(6, 2'd1, 1'b1, 1'b0, head_flit(0, 0, 0, 4));
      drive_flit(6, 2'd1, 1'b0, 1'b1, body_data);
      drive_flit(6, 2'd1, 1'b1, 1'b0, head_flit(0, 0, 0, 3));
      drive_flit(6, 2'd1, 1'b1, 1'b1, head_flit(0, 0, 0, 1));
      expected = '{head_flit(0, 0, 0, 4), body_data, 128'h0, 128'h0, head_flit(0, 0, 0, 3), 128'h0, 128'h0,
                   head_flit(0, 0, 0, 1)};
      lengths = '{4, 3, 1};
      check_ejected("short packets", expected, lengths);
      apb_read(12'h164, marks);
      check("MARKS after two short packets", 128'(marks), 128'd2);

      $display("top_smoke: a packet waits for ej_ready");
      tx_ready[6] = 1'b0;
      drive_flit(6, 2'd0, 1'b1, 1'b1, head_flit(0, 0, 0, 1));
      repeat (20) @(posedge clk);
      check("flits out while ej_ready is low", 128'(ejected_data.size()), 128'd0);
      #0.1;
      tx_ready[6] = 1'b1;
      rise = cycle;
      expected = '{head_flit(0, 0, 0, 1)};
      lengths = '{1};
      repeat (10) @(posedge clk);
      if (ejected_cycle.size() > 0) begin
        $display("  head left %0d cycles after ej_ready rose", ejected_cycle[0] - rise);
        check("ready to head", 128'(ejected_cycle[0] - rise), 128'd4);
      end
      check_ejected("after ej_ready", expected, lengths);

      $display("top_smoke: NODE reaches the core only with COMMIT");
      apb_write(12'h000, 32'h0000_0001);
      repeat (30) @(posedge pclk);
      send_packet(6, 0, 2'd0, head_flit(1, 0, 0, 1), 1, 1'b0);
      apb_write(12'h030, 32'h0000_0001);
      status = 32'h2;
      while (status[1] != 1'b0) begin
        apb_read(12'h00c, status);
      end
      send_packet(6, 6, 2'd0, head_flit(1, 0, 0, 1), 1, 1'b0);
    end

    if (failures == 0) begin
      $display("top_smoke: PASS");
    end else begin
      $display("top_smoke: FAIL (%0d checks)", failures);
    end
    $finish;
  end

endmodule
