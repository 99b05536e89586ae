// Round-robin pick

module rtr_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] favoured,
  input  logic [WIDTH-1:0] preferred,
  output logic [WIDTH-1:0] grant
);

  // The favoured mask is a thermometer, set from the position that has priority upward. Position i
  // beats j when only i is favoured, or when both are on one side of the turn and i is lower. A
  // preferred position beats every position that is not preferred. The matrix depends only on the
  // masks, so the pick stays two gates deep after the requests.
  logic [WIDTH-1:0] beats [WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < WIDTH; j++) begin
        if (preferred[i] != preferred[j]) begin
          beats[i][j] = preferred[i];
        end else if (i < j) begin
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
