// Scan shift through every chain of the netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer MAX_CYCLES = 8192;

  reg clock;
  reg [CHAINS-1:0] scan_in;
  reg [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  reg [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  reg [31:0] traced [0:CHAINS-1];

  integer cycles;
  integer scan_flops;
  integer seed;
  integer t;
  integer k;
  integer delay;
  integer polarity;
  integer found_delay;
  integer found_polarity;
  integer fits;
  integer measured_total;
  integer failures;

  // Hold test mode with the resets released, and run both clocks together
  // The netlist is a second root, so its ports are driven by force.
  initial begin
    clock = 1'b0;
    scan_in = {CHAINS{1'b0}};
    force quercus_rtr.clk = clock;
    force quercus_rtr.pclk = clock;
    force quercus_rtr.rst_n = 1'b1;
    force quercus_rtr.presetn = 1'b1;
    force quercus_rtr.scan_mode = 1'b1;
    force quercus_rtr.scan_en = 1'b1;
    force quercus_rtr.scan_in = scan_in;
  end

  always #5 clock = ~clock;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan_sim: FAIL (no +cycles or +scan_flops)");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_sim: FAIL (%0d cycles exceed the bench's %0d)", cycles, MAX_CYCLES);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh("chain_lengths.hex", traced);
    $display("scan_sim: shifting %0d cycles into %0d chains, %0d scan flops in the netlist", cycles, CHAINS, scan_flops);

    // Shift random bits in and sample scan_out before each rising edge
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clock);
      observed[t] = quercus_rtr.scan_out;
      stimulus[t] = $random(seed);
      scan_in = stimulus[t];
      if (t % 500 == 0)
        $display("scan_sim: cycle %0d", t);
    end

    // Find the delay and inversion at which each scan_out follows its scan_in
    failures = 0;
    measured_total = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      found_delay = -1;
      found_polarity = 0;
      for (delay = 1; delay < cycles - 32 && found_delay < 0; delay = delay + 1) begin
        for (polarity = 0; polarity < 2 && found_delay < 0; polarity = polarity + 1) begin
          fits = 1;
          for (t = delay; t < cycles && fits; t = t + 1)
            if (observed[t][k] !== (stimulus[t - delay][k] ^ polarity[0]))
              fits = 0;
          if (fits) begin
            found_delay = delay;
            found_polarity = polarity;
          end
        end
      end

      // Compare with the traced chain
      // Every SDFH passes its scan input on inverted at QN, so a chain of
      // odd length inverts.
      if (found_delay < 0) begin
        failures = failures + 1;
        $display("scan_sim: chain %2d on %-4s FAIL: scan_out follows scan_in at no delay (traced %0d flops)",
                 k, k < 15 ? "clk" : "pclk", traced[k]);
      end else begin
        measured_total = measured_total + found_delay;
        if (found_delay != traced[k] || found_polarity != found_delay % 2) begin
          failures = failures + 1;
          $display("scan_sim: chain %2d on %-4s FAIL: %0d flops %0s, traced %0d",
                   k, k < 15 ? "clk" : "pclk", found_delay, found_polarity ? "inverted" : "upright", traced[k]);
        end else begin
          $display("scan_sim: chain %2d on %-4s %4d flops, %0s as expected",
                   k, k < 15 ? "clk" : "pclk", found_delay, found_polarity ? "inverted" : "upright");
        end
      end
    end

    // Check that the chains hold every scan flop
    if (measured_total != scan_flops) begin
      failures = failures + 1;
      $display("scan_sim: the chains hold %0d flops, the netlist %0d", measured_total, scan_flops);
    end
    if (failures == 0)
      $display("scan_sim: PASS");
    else
      $display("scan_sim: FAIL (%0d faults)", failures);
    $finish;
  end

endmodule
