// Four-state check of the control outputs

`timescale 1ns / 1ps

module xcheck_tb;

  reg clk;
  reg pclk;
  reg rst_n;
  reg presetn;

  reg [6:0] rx_valid;
  reg [6:0] rx_head;
  reg [6:0] rx_tail;
  reg [13:0] rx_vc;
  reg [127:0] rx_data;
  reg [6:0] tx_credit;
  reg [13:0] tx_credit_vc;
  wire [6:0] rx_credit;
  wire [13:0] rx_credit_vc;
  wire [6:0] rx_ready;
  reg [6:0] tx_ready;
  wire [6:0] tx_valid;
  wire [6:0] tx_head;
  wire [6:0] tx_tail;
  wire [13:0] tx_vc;
  wire [127:0] tx_data [0:6];

  reg apb_psel;
  reg apb_penable;
  reg apb_pwrite;
  reg [11:0] apb_paddr;
  reg [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [15:0] scan_out;

  reg checking;
  integer cycle;
  integer unknown_cycles;
  integer sent;
  integer seen_valid;
  reg [31:0] read_value;
  reg read_error;

  quercus_rtr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .xp_rx_valid(rx_valid[0]),
    .xp_rx_head(rx_head[0]),
    .xp_rx_tail(rx_tail[0]),
    .xp_rx_vc(rx_vc[1:0]),
    .xp_rx_data(rx_data),
    .xp_rx_credit(rx_credit[0]),
    .xp_rx_credit_vc(rx_credit_vc[1:0]),
    .xp_rx_ready(rx_ready[0]),
    .xp_tx_valid(tx_valid[0]),
    .xp_tx_head(tx_head[0]),
    .xp_tx_tail(tx_tail[0]),
    .xp_tx_vc(tx_vc[1:0]),
    .xp_tx_data(tx_data[0]),
    .xp_tx_credit(tx_credit[0]),
    .xp_tx_credit_vc(tx_credit_vc[1:0]),
    .xp_tx_ready(tx_ready[0]),
    .xm_rx_valid(rx_valid[1]),
    .xm_rx_head(rx_head[1]),
    .xm_rx_tail(rx_tail[1]),
    .xm_rx_vc(rx_vc[3:2]),
    .xm_rx_data(rx_data),
    .xm_rx_credit(rx_credit[1]),
    .xm_rx_credit_vc(rx_credit_vc[3:2]),
    .xm_rx_ready(rx_ready[1]),
    .xm_tx_valid(tx_valid[1]),
    .xm_tx_head(tx_head[1]),
    .xm_tx_tail(tx_tail[1]),
    .xm_tx_vc(tx_vc[3:2]),
    .xm_tx_data(tx_data[1]),
    .xm_tx_credit(tx_credit[1]),
    .xm_tx_credit_vc(tx_credit_vc[3:2]),
    .xm_tx_ready(tx_ready[1]),
    .yp_rx_valid(rx_valid[2]),
    .yp_rx_head(rx_head[2]),
    .yp_rx_tail(rx_tail[2]),
    .yp_rx_vc(rx_vc[5:4]),
    .yp_rx_data(rx_data),
    .yp_rx_credit(rx_credit[2]),
    .yp_rx_credit_vc(rx_credit_vc[5:4]),
    .yp_rx_ready(rx_ready[2]),
    .yp_tx_valid(tx_valid[2]),
    .yp_tx_head(tx_head[2]),
    .yp_tx_tail(tx_tail[2]),
    .yp_tx_vc(tx_vc[5:4]),
    .yp_tx_data(tx_data[2]),
    .yp_tx_credit(tx_credit[2]),
    .yp_tx_credit_vc(tx_credit_vc[5:4]),
    .yp_tx_ready(tx_ready[2]),
    .ym_rx_valid(rx_valid[3]),
    .ym_rx_head(rx_head[3]),
    .ym_rx_tail(rx_tail[3]),
    .ym_rx_vc(rx_vc[7:6]),
    .ym_rx_data(rx_data),
    .ym_rx_credit(rx_credit[3]),
    .ym_rx_credit_vc(rx_credit_vc[7:6]),
    .ym_rx_ready(rx_ready[3]),
    .ym_tx_valid(tx_valid[3]),
    .ym_tx_head(tx_head[3]),
    .ym_tx_tail(tx_tail[3]),
    .ym_tx_vc(tx_vc[7:6]),
    .ym_tx_data(tx_data[3]),
    .ym_tx_credit(tx_credit[3]),
    .ym_tx_credit_vc(tx_credit_vc[7:6]),
    .ym_tx_ready(tx_ready[3]),
    .zp_rx_valid(rx_valid[4]),
    .zp_rx_head(rx_head[4]),
    .zp_rx_tail(rx_tail[4]),
    .zp_rx_vc(rx_vc[9:8]),
    .zp_rx_data(rx_data),
    .zp_rx_credit(rx_credit[4]),
    .zp_rx_credit_vc(rx_credit_vc[9:8]),
    .zp_rx_ready(rx_ready[4]),
    .zp_tx_valid(tx_valid[4]),
    .zp_tx_head(tx_head[4]),
    .zp_tx_tail(tx_tail[4]),
    .zp_tx_vc(tx_vc[9:8]),
    .zp_tx_data(tx_data[4]),
    .zp_tx_credit(tx_credit[4]),
    .zp_tx_credit_vc(tx_credit_vc[9:8]),
    .zp_tx_ready(tx_ready[4]),
    .zm_rx_valid(rx_valid[5]),
    .zm_rx_head(rx_head[5]),
    .zm_rx_tail(rx_tail[5]),
    .zm_rx_vc(rx_vc[11:10]),
    .zm_rx_data(rx_data),
    .zm_rx_credit(rx_credit[5]),
    .zm_rx_credit_vc(rx_credit_vc[11:10]),
    .zm_rx_ready(rx_ready[5]),
    .zm_tx_valid(tx_valid[5]),
    .zm_tx_head(tx_head[5]),
    .zm_tx_tail(tx_tail[5]),
    .zm_tx_vc(tx_vc[11:10]),
    .zm_tx_data(tx_data[5]),
    .zm_tx_credit(tx_credit[5]),
    .zm_tx_credit_vc(tx_credit_vc[11:10]),
    .zm_tx_ready(tx_ready[5]),
    .inj_valid(rx_valid[6]),
    .inj_head(rx_head[6]),
    .inj_tail(rx_tail[6]),
    .inj_vc(rx_vc[13:12]),
    .inj_data(rx_data),
    .inj_credit(rx_credit[6]),
    .inj_credit_vc(rx_credit_vc[13:12]),
    .inj_ready(rx_ready[6]),
    .ej_valid(tx_valid[6]),
    .ej_head(tx_head[6]),
    .ej_tail(tx_tail[6]),
    .ej_vc(tx_vc[13:12]),
    .ej_data(tx_data[6]),
    .ej_credit(tx_credit[6]),
    .ej_credit_vc(tx_credit_vc[13:12]),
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

  // Core clock 1.176 ns, APB clock 10 ns
  initial begin
    clk = 1'b0;
    forever #0.588 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #0.3;
    forever #5 pclk = ~pclk;
  end

  // Check the control outputs before every edge of each clock
  always @(negedge clk) begin
    if (checking && (^{rx_credit, rx_credit_vc, rx_ready, tx_valid, tx_head, tx_tail, tx_vc} === 1'bx)) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 10)
        $display("xcheck: unknown link control at %0t ns: credit %b vc %b ready %b valid %b head %b tail %b tx_vc %b",
                 $time, rx_credit, rx_credit_vc, rx_ready, tx_valid, tx_head, tx_tail, tx_vc);
    end
  end

  always @(negedge pclk) begin
    if (checking && (^{apb_prdata, apb_pready, apb_pslverr, scan_out} === 1'bx)) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 10)
        $display("xcheck: unknown APB output at %0t ns: prdata %h pready %b pslverr %b scan_out %h",
                 $time, apb_prdata, apb_pready, apb_pslverr, scan_out);
    end
  end

  // Stop early once the outcome is clear
  always @(negedge pclk) begin
    if (unknown_cycles >= 100) begin
      $display("xcheck: FAIL (stopped after %0d checks saw unknown control outputs)", unknown_cycles);
      $finish;
    end
  end

  // Count flits on every output
  always @(posedge clk)
    if (checking && ^tx_valid !== 1'bx)
      seen_valid = seen_valid + (tx_valid[0] + tx_valid[1] + tx_valid[2] + tx_valid[3]
                                 + tx_valid[4] + tx_valid[5] + tx_valid[6]);

  // Return a credit for every flit that leaves
  always @(posedge clk) begin
    tx_credit <= tx_valid;
    tx_credit_vc <= tx_vc;
  end

  task apb;
    input write;
    input [11:0] address;
    input [31:0] data;
    integer waits;
    begin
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
      @(negedge pclk);
      while (apb_pready !== 1'b1 && waits < 200) begin
        waits = waits + 1;
        @(negedge pclk);
      end
      read_value = apb_prdata;
      read_error = apb_pslverr;
      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task wait_ready;
    integer polls;
    begin
      polls = 0;
      read_value = 0;
      while (read_value[1:0] !== 2'b01 && polls < 200) begin
        apb(1'b0, 12'h00c, 32'h0);
        polls = polls + 1;
      end
      $display("xcheck: STATUS %h after %0d polls", read_value, polls);
    end
  endtask

  // Send one flit on one input
  task flit;
    input integer port;
    input head;
    input tail;
    input [1:0] vc;
    input [127:0] data;
    begin
      @(posedge clk);
      #0.1;
      rx_valid = 7'b0;
      rx_valid[port] = 1'b1;
      rx_head = 7'b0;
      rx_head[port] = head;
      rx_tail = 7'b0;
      rx_tail[port] = tail;
      rx_vc[2 * port +: 2] = vc;
      rx_data = data;
      sent = sent + 1;
      @(posedge clk);
      #0.1;
      rx_valid = 7'b0;
    end
  endtask

  // Head flit: destination and length in the low bits
  function [127:0] head_flit;
    input [3:0] x;
    input [3:0] y;
    input [3:0] z;
    input [2:0] length;
    begin
      head_flit = {96'hfeed_0000_0000_0000_0000_0000, 17'h0, length, z, y, x};
    end
  endfunction

  task traffic;
    begin
      flit(6, 1'b1, 1'b1, 2'd0, head_flit(4'd0, 4'd0, 4'd0, 3'd1));
      flit(6, 1'b1, 1'b0, 2'd1, head_flit(4'd1, 4'd0, 4'd0, 3'd2));
      flit(6, 1'b0, 1'b1, 2'd1, 128'h1234);
      flit(0, 1'b1, 1'b0, 2'd2, head_flit(4'd7, 4'd0, 4'd0, 3'd3));
      flit(0, 1'b0, 1'b0, 2'd2, 128'h5678);
      flit(0, 1'b0, 1'b1, 2'd2, 128'h9abc);
      flit(2, 1'b1, 1'b1, 2'd0, head_flit(4'd0, 4'd3, 4'd0, 3'd1));
      flit(4, 1'b1, 1'b1, 2'd3, head_flit(4'd0, 4'd0, 4'd9, 3'd1));
      flit(1, 1'b1, 1'b1, 2'd0, head_flit(4'd0, 4'd0, 4'd0, 3'd0));
      flit(3, 1'b0, 1'b1, 2'd1, 128'h1);
      repeat (40) @(posedge clk);
    end
  endtask

  initial begin
    checking = 1'b0;
    unknown_cycles = 0;
    sent = 0;
    seen_valid = 0;
    rx_valid = 7'b0;
    rx_head = 7'b0;
    rx_tail = 7'b0;
    rx_vc = 14'b0;
    rx_data = 128'b0;
    tx_ready = 7'h7f;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;

    // Assert both resets, then check from the first edge of each clock
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    $display("xcheck: resets asserted");
    @(posedge pclk);
    #0.1;
    checking = 1'b1;
    repeat (3) @(posedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("xcheck: resets released");

    wait_ready;
    apb(1'b1, 12'h000, 32'h0000_0000);
    apb(1'b1, 12'h030, 32'h0000_0001);
    apb(1'b0, 12'h004, 32'h0);
    apb(1'b0, 12'h100, 32'h0);
    $display("xcheck: sending traffic");
    traffic;
    apb(1'b0, 12'h104, 32'h0);
    apb(1'b0, 12'h110, 32'h0);
    apb(1'b0, 12'h16c, 32'h0);
    apb(1'b1, 12'h010, 32'h0000_0001);
    apb(1'b1, 12'h030, 32'h0000_0001);
    apb(1'b0, 12'h02c, 32'h0);

    $display("xcheck: core reset alone");
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait_ready;
    traffic;

    $display("xcheck: APB reset alone");
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2;
    presetn = 1'b1;
    apb(1'b0, 12'h000, 32'h0);
    traffic;
    apb(1'b0, 12'h100, 32'h0);
    repeat (20) @(posedge pclk);

    $display("xcheck: %0d flits sent, %0d flits seen on outputs", sent, seen_valid);
    if (unknown_cycles == 0) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL (%0d checks saw unknown control outputs)", unknown_cycles);
    end
    $finish;
  end

endmodule
