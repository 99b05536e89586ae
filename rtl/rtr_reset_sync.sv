// Reset synchroniser

module rtr_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic rst
);

  logic first_qn;
  logic second_qn;

  // Both stages are kit cells so that synthesis keeps their asynchronous pins.
  // The first stage is set and the second reset, so that the second QN is the
  // active-high reset and no inverter sits between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .RESETN(1'b1),
    .SETN(reset_n),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(reset_n),
    .SETN(1'b1),
    .QN(second_qn)
  );

  // Bypass in test mode
  assign rst = scan_mode ? ~reset_n : second_qn;

endmodule
