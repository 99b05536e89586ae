// Crossbar slice of one output

module rtr_crossbar
  import rtr_pkg::*;
(
  input  logic [NUM_PORTS-1:0] select,
  input  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] read_data,
  output logic [FLIT_BITS-1:0] data
);

  // AND-OR on the one-hot select
  always_comb begin
    data = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      data = data | (read_data[p] & {FLIT_BITS{select[p]}});
    end
  end

endmodule
