// Set-reset flip-flop model for own simulations

module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK,
  input      RESETN,
  input      SETN
);

  // SETN clears QN and wins over RESETN, as the cell's Liberty function says
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;

endmodule
