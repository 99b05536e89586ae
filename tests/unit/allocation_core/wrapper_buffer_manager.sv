// Buffer manager with its filler flags, for the equivalence proof
//
// This copy holds the current buffer manager and a register loaded from its filler flags' next
// value, the register that the allocator keeps. wrapper_buffer_manager_reference.sv has the
// same ports and shows the reference buffer manager's own flags.

module rtr_buffer_manager_flags
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        append_valid,
  input  logic [1:0]                  append_vc,
  input  logic                        append_head,
  input  logic                        append_short,
  input  route_record_t               append_record,
  input  logic                        close_valid,
  output logic [SLOT_BITS-1:0]        write_slot,
  input  logic                        read_valid,
  input  logic [1:0]                  read_vc,
  input  logic                        read_head,
  input  logic                        read_tail,
  output logic [SLOT_BITS-1:0]        read_slot,
  output logic                        read_filler,
  output logic [NUM_VCS-1:0]          first_valid,
  output route_record_t [NUM_VCS-1:0] first_record,
  output logic [NUM_VCS-1:0]          second_valid,
  output route_record_t [NUM_VCS-1:0] second_record,
  output logic [NUM_VCS-1:0]          filling,
  output logic [NUM_VCS-1:0]          flit_waiting
);

  logic [NUM_VCS-1:0] filling_next;

  rtr_buffer_manager #(
    .NUM_VCS(NUM_VCS)
  ) u_manager (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .append_valid(append_valid),
    .append_vc(append_vc),
    .append_head(append_head),
    .append_short(append_short),
    .append_record(append_record),
    .close_valid(close_valid),
    .write_slot(write_slot),
    .read_valid(read_valid),
    .read_vc(read_vc),
    .read_head(read_head),
    .read_tail(read_tail),
    .read_slot(read_slot),
    .read_filler(read_filler),
    .first_valid(first_valid),
    .first_record(first_record),
    .second_valid(second_valid),
    .second_record(second_record),
    .filling_next(filling_next),
    .flit_waiting(flit_waiting)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      filling <= '0;
    end else begin
      filling <= filling_next;
    end
  end

endmodule
