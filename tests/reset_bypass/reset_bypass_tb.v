// Reset bypass check of the netlist

`timescale 1ns / 1ps

module reset_bypass_tb;

  localparam real CLK_HALF = 0.588;
  localparam real PCLK_HALF = 5.0;
  localparam integer STARTUP_CYCLES = 16;
  localparam integer READY_LIMIT = 600;
  localparam integer FALL_LIMIT = 2;
  localparam integer HOLD_CYCLES = 8;
  localparam integer SETTLE_CYCLES = 100;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg scan_mode = 1'b0;

  wire xp_rx_ready;
  wire xm_rx_ready;
  wire yp_rx_ready;
  wire ym_rx_ready;
  wire zp_rx_ready;
  wire zm_rx_ready;
  wire inj_ready;
  wire [6:0] ready = {inj_ready, zm_rx_ready, zp_rx_ready, ym_rx_ready, yp_rx_ready, xm_rx_ready, xp_rx_ready};

  integer failures = 0;
  integer cycle;
  integer fall_cycle;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  quercus_rtr dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),

    .xp_rx_valid(1'b0),
    .xp_rx_head(1'b0),
    .xp_rx_tail(1'b0),
    .xp_rx_vc(2'b0),
    .xp_rx_data(128'b0),
    .xp_rx_credit(),
    .xp_rx_credit_vc(),
    .xp_rx_ready(xp_rx_ready),
    .xp_tx_valid(),
    .xp_tx_head(),
    .xp_tx_tail(),
    .xp_tx_vc(),
    .xp_tx_data(),
    .xp_tx_credit(1'b0),
    .xp_tx_credit_vc(2'b0),
    .xp_tx_ready(1'b1),

    .xm_rx_valid(1'b0),
    .xm_rx_head(1'b0),
    .xm_rx_tail(1'b0),
    .xm_rx_vc(2'b0),
    .xm_rx_data(128'b0),
    .xm_rx_credit(),
    .xm_rx_credit_vc(),
    .xm_rx_ready(xm_rx_ready),
    .xm_tx_valid(),
    .xm_tx_head(),
    .xm_tx_tail(),
    .xm_tx_vc(),
    .xm_tx_data(),
    .xm_tx_credit(1'b0),
    .xm_tx_credit_vc(2'b0),
    .xm_tx_ready(1'b1),

    .yp_rx_valid(1'b0),
    .yp_rx_head(1'b0),
    .yp_rx_tail(1'b0),
    .yp_rx_vc(2'b0),
    .yp_rx_data(128'b0),
    .yp_rx_credit(),
    .yp_rx_credit_vc(),
    .yp_rx_ready(yp_rx_ready),
    .yp_tx_valid(),
    .yp_tx_head(),
    .yp_tx_tail(),
    .yp_tx_vc(),
    .yp_tx_data(),
    .yp_tx_credit(1'b0),
    .yp_tx_credit_vc(2'b0),
    .yp_tx_ready(1'b1),

    .ym_rx_valid(1'b0),
    .ym_rx_head(1'b0),
    .ym_rx_tail(1'b0),
    .ym_rx_vc(2'b0),
    .ym_rx_data(128'b0),
    .ym_rx_credit(),
    .ym_rx_credit_vc(),
    .ym_rx_ready(ym_rx_ready),
    .ym_tx_valid(),
    .ym_tx_head(),
    .ym_tx_tail(),
    .ym_tx_vc(),
    .ym_tx_data(),
    .ym_tx_credit(1'b0),
    .ym_tx_credit_vc(2'b0),
    .ym_tx_ready(1'b1),

    .zp_rx_valid(1'b0),
    .zp_rx_head(1'b0),
    .zp_rx_tail(1'b0),
    .zp_rx_vc(2'b0),
    .zp_rx_data(128'b0),
    .zp_rx_credit(),
    .zp_rx_credit_vc(),
    .zp_rx_ready(zp_rx_ready),
    .zp_tx_valid(),
    .zp_tx_head(),
    .zp_tx_tail(),
    .zp_tx_vc(),
    .zp_tx_data(),
    .zp_tx_credit(1'b0),
    .zp_tx_credit_vc(2'b0),
    .zp_tx_ready(1'b1),

    .zm_rx_valid(1'b0),
    .zm_rx_head(1'b0),
    .zm_rx_tail(1'b0),
    .zm_rx_vc(2'b0),
    .zm_rx_data(128'b0),
    .zm_rx_credit(),
    .zm_rx_credit_vc(),
    .zm_rx_ready(zm_rx_ready),
    .zm_tx_valid(),
    .zm_tx_head(),
    .zm_tx_tail(),
    .zm_tx_vc(),
    .zm_tx_data(),
    .zm_tx_credit(1'b0),
    .zm_tx_credit_vc(2'b0),
    .zm_tx_ready(1'b1),

    .inj_valid(1'b0),
    .inj_head(1'b0),
    .inj_tail(1'b0),
    .inj_vc(2'b0),
    .inj_data(128'b0),
    .inj_credit(),
    .inj_credit_vc(),
    .inj_ready(inj_ready),
    .ej_valid(),
    .ej_head(),
    .ej_tail(),
    .ej_vc(),
    .ej_data(),
    .ej_credit(1'b0),
    .ej_credit_vc(2'b0),
    .ej_ready(1'b1),

    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),

    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(16'b0),
    .scan_out()
  );

  // Wait for every input ready pin to rise, sampled at the falling clk edge
  task wait_ready(input string after);
    begin
      cycle = 0;
      while (ready !== 7'h7f && cycle < READY_LIMIT) begin
        @(negedge clk);
        cycle = cycle + 1;
      end
      if (ready !== 7'h7f) begin
        $display("reset_bypass: FAIL (ready pins %b, not all 1, %0d clk cycles after %0s)", ready, READY_LIMIT, after);
        $finish;
      end
      $display("reset_bypass: ready pins high %0d clk cycles after %0s", cycle, after);
    end
  endtask

  // Pull rst_n low at a falling clk edge and watch the ready pins until release
  // The reset waits until the copy handshake of the previous reset is back to
  // idle (about 12 pclk cycles), so that readiness again takes a full copy.
  // A ready pin is sampled half a cycle after each rising edge, so the sample
  // after the second rising edge is the last one allowed to be high.
  task core_reset(input mode);
    reg fallen;
    begin
      @(negedge clk);
      scan_mode = mode;
      repeat (SETTLE_CYCLES) @(negedge clk);
      if (ready !== 7'h7f) begin
        $display("reset_bypass: FAIL (scan_mode %0d reset, ready pins %b before rst_n fell)", mode, ready);
        failures = failures + 1;
      end
      rst_n = 1'b0;
      $display("reset_bypass: rst_n low with scan_mode %0d at %0.3f ns", mode, $realtime);
      fallen = 1'b0;
      fall_cycle = 0;
      for (cycle = 1; cycle <= HOLD_CYCLES; cycle = cycle + 1) begin
        @(negedge clk);
        if (^ready === 1'bx) begin
          $display("reset_bypass: FAIL (scan_mode %0d reset, ready pins %b after rising edge %0d)", mode, ready, cycle);
          failures = failures + 1;
        end else if (ready === 7'h00) begin
          if (!fallen)
            fall_cycle = cycle;
          fallen = 1'b1;
        end else if (fallen) begin
          $display("reset_bypass: FAIL (scan_mode %0d reset, ready pins %b rose again after rising edge %0d)", mode, ready, cycle);
          failures = failures + 1;
        end else if (cycle == FALL_LIMIT) begin
          $display("reset_bypass: FAIL (scan_mode %0d reset, ready pins %b after rising edge %0d)", mode, ready, cycle);
          failures = failures + 1;
        end
      end
      if (fallen) begin
        $display("reset_bypass: scan_mode %0d reset, ready pins low after rising edge %0d", mode, fall_cycle);
      end else begin
        $display("reset_bypass: FAIL (scan_mode %0d reset, ready pins %b never fell in %0d clk cycles)", mode, ready, HOLD_CYCLES);
        failures = failures + 1;
      end
      rst_n = 1'b1;
      wait_ready($sformatf("scan_mode %0d reset", mode));
    end
  endtask

  // Stop a run that hangs
  initial begin
    #20000;
    $display("reset_bypass: FAIL (time-out at %0.3f ns)", $realtime);
    $finish;
  end

  initial begin
    // Start with both resets asserted and scan_mode low
    $display("reset_bypass: resets low for %0d clk cycles", STARTUP_CYCLES);
    repeat (STARTUP_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready("start-up reset");

    // Core reset through the synchronisers, then through the bypass
    core_reset(1'b0);
    core_reset(1'b1);

    if (failures == 0)
      $display("reset_bypass: PASS");
    else
      $display("reset_bypass: FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
