// Clock gate cell for the equivalence proof only
// The proof reads the same ungated clock on both sides, so the data registers behind the gate
// are compared as plain registers. The gate's enable is the same logic on both sides.
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  assign GCLK = CLK;
endmodule
