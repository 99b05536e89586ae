// Allocator and the seven output ports, wired as in quercus_rtr, for the equivalence proof
//
// This copy wires the reference RTL: the allocator reads each output port's link state and each
// buffer manager's filler flags directly. The other copy in this folder has the same ports.

module rtr_allocation_core
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  credit_limit_t [NUM_PORTS-1:0] limit,
  input  logic [NUM_PORTS-1:0] tx_credit,
  input  logic [NUM_PORTS-1:0][1:0] tx_credit_vc,
  input  logic [NUM_PORTS-1:0] tx_ready,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] first_valid,
  input  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] first_record,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] second_valid,
  input  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] second_record,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] filling_next,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] flit_waiting,
  input  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] read_data,
  output logic [NUM_PORTS-1:0] read_valid,
  output logic [NUM_PORTS-1:0] read_head,
  output logic [NUM_PORTS-1:0][1:0] read_vc,
  output logic [NUM_PORTS-1:0] read_tail,
  output logic [NUM_PORTS-1:0] tx_valid,
  output logic [NUM_PORTS-1:0] tx_head,
  output logic [NUM_PORTS-1:0] tx_tail,
  output logic [NUM_PORTS-1:0][1:0] tx_vc,
  output logic [NUM_PORTS-1:0][FLIT_BITS-1:0] tx_data,
  output logic [NUM_PORTS-1:0] error_credit
);

  logic [NUM_PORTS-1:0] output_ready;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] filling;

  // The reference buffer managers hold the filler flags in a register of this form
  // (wrapper_buffer_manager*.sv proves that the buffer manager's flags are this register).
  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= '0;
    end else begin
      filling <= filling_next;
    end
  end
  logic [NUM_PORTS-1:0][1:0][2:0] room_length;
  logic [NUM_PORTS-1:0] assign_valid;
  logic [NUM_PORTS-1:0] assign_class;
  logic [NUM_PORTS-1:0][2:0] assign_length;
  logic [NUM_PORTS-1:0] send_valid;
  logic [NUM_PORTS-1:0] send_head;
  logic [NUM_PORTS-1:0] send_tail;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] send_select;

  rtr_allocator #(
    .NUM_VCS(NUM_VCS)
  ) u_allocator (
    .clk(clk),
    .rst(rst),
    .first_valid(first_valid),
    .first_record(first_record),
    .second_valid(second_valid),
    .second_record(second_record),
    .filling(filling),
    .flit_waiting(flit_waiting),
    .read_valid(read_valid),
    .read_head(read_head),
    .read_vc(read_vc),
    .read_tail(read_tail),
    .room_length(room_length),
    .output_ready(output_ready),
    .assign_valid(assign_valid),
    .assign_class(assign_class),
    .assign_length(assign_length),
    .send_valid(send_valid),
    .send_head(send_head),
    .send_tail(send_tail),
    .send_select(send_select)
  );

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    rtr_output_port #(
      .PORT(o),
      .NUM_VCS(NUM_VCS)
    ) u_output (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .limit(limit[o]),
      .tx_credit(tx_credit[o]),
      .tx_credit_vc(tx_credit_vc[o]),
      .tx_ready(tx_ready[o]),
      .link_ready(output_ready[o]),
      .room_length(room_length[o]),
      .assign_valid(assign_valid[o]),
      .assign_class(assign_class[o]),
      .assign_length(assign_length[o]),
      .send_valid(send_valid[o]),
      .send_head(send_head[o]),
      .send_tail(send_tail[o]),
      .send_select(send_select[o]),
      .read_data(read_data),
      .tx_valid(tx_valid[o]),
      .tx_head(tx_head[o]),
      .tx_tail(tx_tail[o]),
      .tx_vc(tx_vc[o]),
      .tx_data(tx_data[o]),
      .error_credit(error_credit[o])
    );
  end

endmodule
