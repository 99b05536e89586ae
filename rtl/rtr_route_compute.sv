// Dimension-order route compute

module rtr_route_compute
  import rtr_pkg::*;
#(
  parameter int PORT = 0
) (
  input  node_config_t node_config,
  input  logic [3:0]   dest_x,
  input  logic [3:0]   dest_y,
  input  logic [3:0]   dest_z,
  input  logic         arrival_class,
  output logic [2:0]   output_port,
  output logic         output_class
);

  logic x_plus;
  logic y_plus;
  logic z_plus;
  logic x_dateline;
  logic y_dateline;
  logic z_dateline;
  logic same_dimension;
  logic crossing;

  // Take the shorter way round a ring, a tie going plus
  // The distance is corrected by one ring size only, which is exact while the node coordinate lies inside the ring.
  function automatic logic go_plus(input logic [3:0] dest, input logic [3:0] node, input logic [4:0] size);
    logic [5:0] difference;
    logic [4:0] distance;
    difference = {2'b00, dest} - {2'b00, node};
    distance = difference[5] ? difference[4:0] + size : difference[4:0];
    return {distance, 1'b0} <= {1'b0, size};
  endfunction

  // Find the dateline link of a ring for the chosen direction
  function automatic logic on_dateline(input logic plus, input logic [3:0] node, input logic [3:0] dateline, input logic [4:0] size);
    logic [4:0] dateline_next;
    logic       in_ring;
    in_ring = {1'b0, dateline} < size;
    dateline_next = {1'b0, dateline} + 5'd1 == size ? 5'd0 : {1'b0, dateline} + 5'd1;
    if (plus)
      return in_ring && node == dateline;
    return in_ring && {1'b0, node} == dateline_next;
  endfunction

  assign x_plus = go_plus(dest_x, node_config.node_x, node_config.size_x);
  assign y_plus = go_plus(dest_y, node_config.node_y, node_config.size_y);
  assign z_plus = go_plus(dest_z, node_config.node_z, node_config.size_z);

  assign x_dateline = on_dateline(x_plus, node_config.node_x, node_config.dateline_x, node_config.size_x);
  assign y_dateline = on_dateline(y_plus, node_config.node_y, node_config.dateline_y, node_config.size_y);
  assign z_dateline = on_dateline(z_plus, node_config.node_z, node_config.dateline_z, node_config.size_z);

  // Pick the output by dimension order
  always_comb begin
    output_port = 3'(PORT_LOCAL);
    same_dimension = 1'b0;
    crossing = 1'b0;
    if (dest_x != node_config.node_x) begin
      output_port = x_plus ? 3'(PORT_XP) : 3'(PORT_XM);
      same_dimension = PORT == PORT_XP || PORT == PORT_XM;
      crossing = x_dateline;
    end else if (dest_y != node_config.node_y) begin
      output_port = y_plus ? 3'(PORT_YP) : 3'(PORT_YM);
      same_dimension = PORT == PORT_YP || PORT == PORT_YM;
      crossing = y_dateline;
    end else if (dest_z != node_config.node_z) begin
      output_port = z_plus ? 3'(PORT_ZP) : 3'(PORT_ZM);
      same_dimension = PORT == PORT_ZP || PORT == PORT_ZM;
      crossing = z_dateline;
    end
  end

  // Keep the class within a dimension, start a new dimension in class 0
  assign output_class = crossing || (same_dimension && arrival_class);

endmodule
