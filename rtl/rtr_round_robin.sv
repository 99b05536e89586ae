// Round-robin pick

module rtr_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] favoured,
  output logic [WIDTH-1:0] grant
);

  // The favoured mask is a thermometer, set from the position that has priority upward. Position i
  // beats j when only i is favoured, or when both are on one side of the turn and i is lower. The
  // matrix form keeps the pick two gates deep after the requests.
  logic [WIDTH-1:0] beats [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (i < j) begin
          beats[i][j] = favoured[i] | ~favoured[j];
        end else begin
          beats[i][j] = favoured[i] & ~favoured[j];
        end
      end
    end
  end

  // Grant the request that beats every other request
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = request[i];
      for (int j = 0; j < WIDTH; j++) begin
        if (j != i) begin
          grant[i] = grant[i] & (~request[j] | beats[i][j]);
        end
      end
    end
  end

endmodule
