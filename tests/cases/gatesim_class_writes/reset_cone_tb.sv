// Reset cone harness
`timescale 1ns/1ps
module reset_cone_tb;
  logic clk = 1'b0;
  logic rst_n;
  logic scan_mode;
  logic core_ready;
  wire ready;
  wire rst_n_core;
  int errors = 0;
  int low_cycles = 0;
  int reported = 0;

  always #0.588 clk = ~clk;

  // Drive the pins as the bench does, or through copies
  // With PIN_COPY a process of this module copies the class's writes onto the
  // pins. Without it the pins are written only by class methods after time 0.
`ifdef PIN_COPY
  logic rst_n_pin;
  logic scan_mode_pin;
  initial begin rst_n_pin = rst_n; forever @(rst_n) rst_n_pin = rst_n; end
  initial begin scan_mode_pin = scan_mode; forever @(scan_mode) scan_mode_pin = scan_mode; end
  reset_cone dut(.clk(clk), .rst_n(rst_n_pin), .scan_mode(scan_mode_pin), .core_ready(core_ready),
                 .ready(ready), .rst_n_core(rst_n_core));
`else
  reset_cone dut(.clk(clk), .rst_n(rst_n), .scan_mode(scan_mode), .core_ready(core_ready),
                 .ready(ready), .rst_n_core(rst_n_core));
`endif

  // Check the outputs two cycles into each reset
  always @(negedge clk) begin
    low_cycles = rst_n ? 0 : low_cycles + 1;
    if (low_cycles >= 2 && ready !== 1'b0) begin
      errors++;
      $display("reset_cone_tb: FAIL at %0.3f ns, ready %b after %0d cycles of rst_n low with scan_mode %b",
               $realtime, ready, low_cycles, scan_mode);
    end
    if (low_cycles >= 2 && rst_n_core !== 1'b0) begin
      errors++;
      $display("reset_cone_tb: FAIL at %0.3f ns, rst_n_core %b after %0d cycles of rst_n low with scan_mode %b",
               $realtime, rst_n_core, low_cycles, scan_mode);
    end
  end

  // Check the bypass term against its own equation
  always @(posedge clk)
    if (dut.bypass !== (scan_mode & ~rst_n) && reported < 3) begin
      reported++;
      errors++;
      $display("reset_cone_tb: FAIL at %0.3f ns, bypass reads %b with scan_mode %b and rst_n %b",
               $realtime, dut.bypass, scan_mode, rst_n);
    end

  class driver;
    task pulse(bit mode);
      @(negedge clk);
      scan_mode = mode;
      rst_n = 1'b0;
      repeat (20) @(negedge clk);
      rst_n = 1'b1;
      repeat (10) @(negedge clk);
      $display("reset_cone_tb: reset with scan_mode %b done, %0d errors so far", mode, errors);
    endtask

    task run();
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (10) @(negedge clk);
      pulse(1'b0);
      pulse(1'b1);
    endtask
  endclass

  driver bench;

  initial begin
    rst_n = 1'b0;
    scan_mode = 1'b0;
    core_ready = 1'b1;
    bench = new();
    bench.run();
    if (errors == 0)
      $display("reset_cone_tb: PASS");
    else
      $display("reset_cone_tb: FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
