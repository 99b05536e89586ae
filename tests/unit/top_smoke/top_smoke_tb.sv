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
    .xp_tx_valid(tx_valid[0]),
    .xp_tx_head(tx_head[0]),
    .xp_tx_tail(tx_tail[0]),
    .xp_tx_vc(tx_vc[0]),
    .xp_tx_data(tx_data[0]),
    .xp_tx_credit(tx_credit[0]),
    .xp_tx_credit_vc(tx_credit_vc[0]),
    .xm_rx_valid(rx_valid[1]),
    .xm_rx_head(rx_head[1]),
    .xm_rx_tail(rx_tail[1]),
    .xm_rx_vc(rx_vc[1]),
    .xm_rx_data(rx_data[1]),
    .xm_rx_credit(rx_credit[1]),
    .xm_rx_credit_vc(rx_credit_vc[1]),
    .xm_tx_valid(tx_valid[1]),
    .xm_tx_head(tx_head[1]),
    .xm_tx_tail(tx_tail[1]),
    .xm_tx_vc(tx_vc[1]),
    .xm_tx_data(tx_data[1]),
    .xm_tx_credit(tx_credit[1]),
    .xm_tx_credit_vc(tx_credit_vc[1]),
    .yp_rx_valid(rx_valid[2]),
    .yp_rx_head(rx_head[2]),
    .yp_rx_tail(rx_tail[2]),
    .yp_rx_vc(rx_vc[2]),
    .yp_rx_data(rx_data[2]),
    .yp_rx_credit(rx_credit[2]),
    .yp_rx_credit_vc(rx_credit_vc[2]),
    .yp_tx_valid(tx_valid[2]),
    .yp_tx_head(tx_head[2]),
    .yp_tx_tail(tx_tail[2]),
    .yp_tx_vc(tx_vc[2]),
    .yp_tx_data(tx_data[2]),
    .yp_tx_credit(tx_credit[2]),
    .yp_tx_credit_vc(tx_credit_vc[2]),
    .ym_rx_valid(rx_valid[3]),
    .ym_rx_head(rx_head[3]),
    .ym_rx_tail(rx_tail[3]),
    .ym_rx_vc(rx_vc[3]),
    .ym_rx_data(rx_data[3]),
    .ym_rx_credit(rx_credit[3]),
    .ym_rx_credit_vc(rx_credit_vc[3]),
    .ym_tx_valid(tx_valid[3]),
    .ym_tx_head(tx_head[3]),
    .ym_tx_tail(tx_tail[3]),
    .ym_tx_vc(tx_vc[3]),
    .ym_tx_data(tx_data[3]),
    .ym_tx_credit(tx_credit[3]),
    .ym_tx_credit_vc(tx_credit_vc[3]),
    .zp_rx_valid(rx_valid[4]),
    .zp_rx_head(rx_head[4]),
    .zp_rx_tail(rx_tail[4]),
    .zp_rx_vc(rx_vc[4]),
    .zp_rx_data(rx_data[4]),
    .zp_rx_credit(rx_credit[4]),
    .zp_rx_credit_vc(rx_credit_vc[4]),
    .zp_tx_valid(tx_valid[4]),
    .zp_tx_head(tx_head[4]),
    .zp_tx_tail(tx_tail[4]),
    .zp_tx_vc(tx_vc[4]),
    .zp_tx_data(tx_data[4]),
    .zp_tx_credit(tx_credit[4]),
    .zp_tx_credit_vc(tx_credit_vc[4]),
    .zm_rx_valid(rx_valid[5]),
    .zm_rx_head(rx_head[5]),
    .zm_rx_tail(rx_tail[5]),
    .zm_rx_vc(rx_vc[5]),
    .zm_rx_data(rx_data[5]),
    .zm_rx_credit(rx_credit[5]),
    .zm_rx_credit_vc(rx_credit_vc[5]),
    .zm_tx_valid(tx_valid[5]),
    .zm_tx_head(tx_head[5]),
    .zm_tx_tail(tx_tail[5]),
    .zm_tx_vc(tx_vc[5]),
    .zm_tx_data(tx_data[5]),
    .zm_tx_credit(tx_credit[5]),
    .zm_tx_credit_vc(tx_credit_vc[5]),
    .inj_valid(rx_valid[6]),
    .inj_head(rx_head[6]),
    .inj_tail(rx_tail[6]),
    .inj_vc(rx_vc[6]),
    .inj_data(rx_data[6]),
    .inj_credit(rx_credit[6]),
    .inj_credit_vc(rx_credit_vc[6]),
    .ej_valid(tx_valid[6]),
    .ej_head(tx_head[6]),
    .ej_tail(tx_tail[6]),
    .ej_vc(tx_vc[6]),
    .ej_data(tx_data[6]),
    .ej_credit(tx_credit[6]),
    .ej_credit_vc(tx_credit_vc[6]),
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
    rst_n = 1'b1;
    presetn = 1'b1;
    status = '0;
    while (status[1:0] != 2'b01) begin
      apb_read(12'h00c, status);
    end
    repeat (4) @(posedge clk);
    $display("top_smoke: core ready, STATUS %h", status);

    $display("top_smoke: injection to ejection, 2 flits");
    send_packet(6, 6, 2'd1, head_flit(0, 0, 0, 2), 2, 1'b0);

    $display("top_smoke: X+ in to X- out across the dateline, 3 flits");
    send_packet(0, 1, 2'd0, head_flit(7, 0, 0, 3), 3, 1'b1);

    if (failures == 0) begin
      $display("top_smoke: PASS");
    end else begin
      $display("top_smoke: FAIL (%0d checks)", failures);
    end
    $finish;
  end

endmodule
