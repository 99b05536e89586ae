// Reset synchroniser unit testbench

module reset_sync_tb;

  logic clk = 1'b0;
  logic reset_n = 1'b1;
  logic scan_mode = 1'b0;
  logic rst;
  int failures = 0;

  rtr_reset_sync dut (.*);

  always #5 clk = ~clk;

  task automatic check(input string what, input logic expected);
    if (rst !== expected) begin
      $display("  FAIL %s: rst %b, expected %b", what, rst, expected);
      failures++;
    end
  endtask

  initial begin
    // Assert before any clock edge
    #1;
    reset_n = 1'b0;
    #1;
    check("asserted without a clock", 1'b1);

    // Release after two edges
    $display("reset_sync: release");
    @(posedge clk);
    #2;
    reset_n = 1'b1;
    @(posedge clk);
    #1;
    check("first edge after release", 1'b1);
    @(posedge clk);
    #1;
    check("second edge after release", 1'b0);

    // Assert between edges
    $display("reset_sync: asynchronous assertion");
    #2;
    reset_n = 1'b0;
    #0.5;
    check("assertion between edges", 1'b1);
    #1;
    reset_n = 1'b1;
    @(posedge clk);
    #1;
    check("short pulse, first edge", 1'b1);
    @(posedge clk);
    #1;
    check("short pulse, second edge", 1'b0);

    // Follow the pin in test mode
    $display("reset_sync: scan_mode bypass");
    scan_mode = 1'b1;
    #1;
    check("bypass, pin high", 1'b0);
    reset_n = 1'b0;
    #1;
    check("bypass, pin low", 1'b1);
    reset_n = 1'b1;
    #1;
    check("bypass, pin high again", 1'b0);

    if (failures == 0) begin
      $display("reset_sync: PASS");
    end else begin
      $display("reset_sync: FAIL (%0d checks)", failures);
    end
    $finish;
  end

endmodule
