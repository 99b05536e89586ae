// Quercus-RTR router top

module quercus_rtr
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         xp_rx_valid,
  input  logic         xp_rx_head,
  input  logic         xp_rx_tail,
  input  logic [1:0]   xp_rx_vc,
  input  logic [127:0] xp_rx_data,
  output logic         xp_rx_credit,
  output logic [1:0]   xp_rx_credit_vc,
  output logic         xp_rx_ready,
  output logic         xp_tx_valid,
  output logic         xp_tx_head,
  output logic         xp_tx_tail,
  output logic [1:0]   xp_tx_vc,
  output logic [127:0] xp_tx_data,
  input  logic         xp_tx_credit,
  input  logic [1:0]   xp_tx_credit_vc,
  input  logic         xp_tx_ready,

  input  logic         xm_rx_valid,
  input  logic         xm_rx_head,
  input  logic         xm_rx_tail,
  input  logic [1:0]   xm_rx_vc,
  input  logic [127:0] xm_rx_data,
  output logic         xm_rx_credit,
  output logic [1:0]   xm_rx_credit_vc,
  output logic         xm_rx_ready,
  output logic         xm_tx_valid,
  output logic         xm_tx_head,
  output logic         xm_tx_tail,
  output logic [1:0]   xm_tx_vc,
  output logic [127:0] xm_tx_data,
  input  logic         xm_tx_credit,
  input  logic [1:0]   xm_tx_credit_vc,
  input  logic         xm_tx_ready,

  input  logic         yp_rx_valid,
  input  logic         yp_rx_head,
  input  logic         yp_rx_tail,
  input  logic [1:0]   yp_rx_vc,
  input  logic [127:0] yp_rx_data,
  output logic         yp_rx_credit,
  output logic [1:0]   yp_rx_credit_vc,
  output logic         yp_rx_ready,
  output logic         yp_tx_valid,
  output logic         yp_tx_head,
  output logic         yp_tx_tail,
  output logic [1:0]   yp_tx_vc,
  output logic [127:0] yp_tx_data,
  input  logic         yp_tx_credit,
  input  logic [1:0]   yp_tx_credit_vc,
  input  logic         yp_tx_ready,

  input  logic         ym_rx_valid,
  input  logic         ym_rx_head,
  input  logic         ym_rx_tail,
  input  logic [1:0]   ym_rx_vc,
  input  logic [127:0] ym_rx_data,
  output logic         ym_rx_credit,
  output logic [1:0]   ym_rx_credit_vc,
  output logic         ym_rx_ready,
  output logic         ym_tx_valid,
  output logic         ym_tx_head,
  output logic         ym_tx_tail,
  output logic [1:0]   ym_tx_vc,
  output logic [127:0] ym_tx_data,
  input  logic         ym_tx_credit,
  input  logic [1:0]   ym_tx_credit_vc,
  input  logic         ym_tx_ready,

  input  logic         zp_rx_valid,
  input  logic         zp_rx_head,
  input  logic         zp_rx_tail,
  input  logic [1:0]   zp_rx_vc,
  input  logic [127:0] zp_rx_data,
  output logic         zp_rx_credit,
  output logic [1:0]   zp_rx_credit_vc,
  output logic         zp_rx_ready,
  output logic         zp_tx_valid,
  output logic         zp_tx_head,
  output logic         zp_tx_tail,
  output logic [1:0]   zp_tx_vc,
  output logic [127:0] zp_tx_data,
  input  logic         zp_tx_credit,
  input  logic [1:0]   zp_tx_credit_vc,
  input  logic         zp_tx_ready,

  input  logic         zm_rx_valid,
  input  logic         zm_rx_head,
  input  logic         zm_rx_tail,
  input  logic [1:0]   zm_rx_vc,
  input  logic [127:0] zm_rx_data,
  output logic         zm_rx_credit,
  output logic [1:0]   zm_rx_credit_vc,
  output logic         zm_rx_ready,
  output logic         zm_tx_valid,
  output logic         zm_tx_head,
  output logic         zm_tx_tail,
  output logic [1:0]   zm_tx_vc,
  output logic [127:0] zm_tx_data,
  input  logic         zm_tx_credit,
  input  logic [1:0]   zm_tx_credit_vc,
  input  logic         zm_tx_ready,

  input  logic         inj_valid,
  input  logic         inj_head,
  input  logic         inj_tail,
  input  logic [1:0]   inj_vc,
  input  logic [127:0] inj_data,
  output logic         inj_credit,
  output logic [1:0]   inj_credit_vc,
  output logic         inj_ready,
  output logic         ej_valid,
  output logic         ej_head,
  output logic         ej_tail,
  output logic [1:0]   ej_vc,
  output logic [127:0] ej_data,
  input  logic         ej_credit,
  input  logic [1:0]   ej_credit_vc,
  input  logic         ej_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched in the layout, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic rst;
  logic prst;
  node_config_t node_config;
  credit_limit_t [NUM_PORTS-1:0] limit;
  logic core_ready;

  logic [NUM_PORTS-1:0] rx_valid;
  logic [NUM_PORTS-1:0] rx_head;
  logic [NUM_PORTS-1:0] rx_tail;
  logic [NUM_PORTS-1:0][1:0] rx_vc;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] rx_data;
  logic [NUM_PORTS-1:0] rx_credit;
  logic [NUM_PORTS-1:0][1:0] rx_credit_vc;
  logic [NUM_PORTS-1:0] rx_ready;
  logic [NUM_PORTS-1:0] tx_valid;
  logic [NUM_PORTS-1:0] tx_head;
  logic [NUM_PORTS-1:0] tx_tail;
  logic [NUM_PORTS-1:0][1:0] tx_vc;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] tx_data;
  logic [NUM_PORTS-1:0] tx_credit;
  logic [NUM_PORTS-1:0][1:0] tx_credit_vc;
  logic [NUM_PORTS-1:0] tx_ready;
  logic [NUM_PORTS-1:0] output_ready_next;

  logic [NUM_PORTS-1:0][NUM_VCS-1:0] first_valid;
  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] first_record;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] second_valid;
  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] second_record;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] filling_next;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] flit_waiting;
  logic [NUM_PORTS-1:0] read_valid;
  logic [NUM_PORTS-1:0] read_head;
  logic [NUM_PORTS-1:0] read_tail;
  logic [NUM_PORTS-1:0][1:0] read_vc;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] read_data;
  logic [NUM_PORTS-1:0][1:0][2:0] room_length;
  logic [NUM_PORTS-1:0] assign_valid;
  logic [NUM_PORTS-1:0] assign_class;
  logic [NUM_PORTS-1:0][2:0] assign_length;
  logic [NUM_PORTS-1:0] send_valid;
  logic [NUM_PORTS-1:0] send_head;
  logic [NUM_PORTS-1:0] send_tail;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] send_select;
  logic [NUM_PORTS-1:0] error_discard;
  logic [NUM_PORTS-1:0][1:0] error_marks;
  logic [NUM_PORTS-1:0] error_overflow;
  logic [NUM_PORTS-1:0] error_credit;

  // Reset synchronisers
  rtr_reset_sync u_reset_sync_core (
    .clk(clk),
    .reset_n(rst_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  rtr_reset_sync u_reset_sync_apb (
    .clk(pclk),
    .reset_n(presetn),
    .scan_mode(scan_mode),
    .rst(prst)
  );

  // Gather the pins by port number
  assign rx_valid = {inj_valid, zm_rx_valid, zp_rx_valid, ym_rx_valid, yp_rx_valid, xm_rx_valid, xp_rx_valid};
  assign rx_head = {inj_head, zm_rx_head, zp_rx_head, ym_rx_head, yp_rx_head, xm_rx_head, xp_rx_head};
  assign rx_tail = {inj_tail, zm_rx_tail, zp_rx_tail, ym_rx_tail, yp_rx_tail, xm_rx_tail, xp_rx_tail};
  assign rx_vc = {inj_vc, zm_rx_vc, zp_rx_vc, ym_rx_vc, yp_rx_vc, xm_rx_vc, xp_rx_vc};
  assign rx_data = {inj_data, zm_rx_data, zp_rx_data, ym_rx_data, yp_rx_data, xm_rx_data, xp_rx_data};
  assign tx_credit = {ej_credit, zm_tx_credit, zp_tx_credit, ym_tx_credit, yp_tx_credit, xm_tx_credit, xp_tx_credit};
  assign tx_credit_vc = {ej_credit_vc, zm_tx_credit_vc, zp_tx_credit_vc, ym_tx_credit_vc, yp_tx_credit_vc, xm_tx_credit_vc, xp_tx_credit_vc};
  assign tx_ready = {ej_ready, zm_tx_ready, zp_tx_ready, ym_tx_ready, yp_tx_ready, xm_tx_ready, xp_tx_ready};

  assign {inj_credit, zm_rx_credit, zp_rx_credit, ym_rx_credit, yp_rx_credit, xm_rx_credit, xp_rx_credit} = rx_credit;
  assign {inj_credit_vc, zm_rx_credit_vc, zp_rx_credit_vc, ym_rx_credit_vc, yp_rx_credit_vc, xm_rx_credit_vc, xp_rx_credit_vc} = rx_credit_vc;
  assign {inj_ready, zm_rx_ready, zp_rx_ready, ym_rx_ready, yp_rx_ready, xm_rx_ready, xp_rx_ready} = rx_ready;
  assign {ej_valid, zm_tx_valid, zp_tx_valid, ym_tx_valid, yp_tx_valid, xm_tx_valid, xp_tx_valid} = tx_valid;
  assign {ej_head, zm_tx_head, zp_tx_head, ym_tx_head, yp_tx_head, xm_tx_head, xp_tx_head} = tx_head;
  assign {ej_tail, zm_tx_tail, zp_tx_tail, ym_tx_tail, yp_tx_tail, xm_tx_tail, xp_tx_tail} = tx_tail;
  assign {ej_vc, zm_tx_vc, zp_tx_vc, ym_tx_vc, yp_tx_vc, xm_tx_vc, xp_tx_vc} = tx_vc;
  assign {ej_data, zm_tx_data, zp_tx_data, ym_tx_data, yp_tx_data, xm_tx_data, xp_tx_data} = tx_data;

  assign scan_out = '0;

  // Input ports
  rtr_input_port #(
    .PORT(PORT_XP),
    .NUM_VCS(NUM_VCS)
  ) u_input_xp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .node_config(node_config),
    .rx_valid(rx_valid[PORT_XP]),
    .rx_head(rx_head[PORT_XP]),
    .rx_tail(rx_tail[PORT_XP]),
    .rx_vc(rx_vc[PORT_XP]),
    .rx_data(rx_data[PORT_XP]),
    .rx_credit(rx_credit[PORT_XP]),
    .rx_credit_vc(rx_credit_vc[PORT_XP]),
    .rx_ready(rx_ready[PORT_XP]),
    .first_valid(first_valid[PORT_XP]),
    .first_record(first_record[PORT_XP]),
    .second_valid(second_valid[PORT_XP]),
    .second_record(second_record[PORT_XP]),
    .filling_next(filling_next[PORT_XP]),
    .flit_waiting(flit_waiting[PORT_XP]),
    .read_valid(read_valid[PORT_XP]),
    .read_vc(read_vc[PORT_XP]),
    .read_head(read_head[PORT_XP]),
    .read_tail(read_tail[PORT_XP]),
    .read_data(read_data[PORT_XP]),
    .error_discard(error_discard[PORT_XP]),
    .error_marks(error_marks[PORT_XP]),
    .error_overflow(error_overflow[PORT_XP])
  );

  rtr_input_port #(
    .PORT(PORT_XM),
    .NUM_VCS(NUM_VCS)
  ) u_input_xm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .node_config(node_config),
    .rx_valid(rx_valid[PORT_XM]),
    .rx_head(rx_head[PORT_XM]),
    .rx_tail(rx_tail[PORT_XM]),
    .rx_vc(rx_vc[PORT_XM]),
    .rx_data(rx_data[PORT_XM]),
    .rx_credit(rx_credit[PORT_XM]),
    .rx_credit_vc(rx_credit_vc[PORT_XM]),
    .rx_ready(rx_ready[PORT_XM]),
    .first_valid(first_valid[PORT_XM]),
    .first_record(first_record[PORT_XM]),
    .second_valid(second_valid[PORT_XM]),
    .second_record(second_record[PORT_XM]),
    .filling_next(filling_next[PORT_XM]),
    .flit_waiting(flit_waiting[PORT_XM]),
    .read_valid(read_valid[PORT_XM]),
    .read_vc(read_vc[PORT_XM]),
    .read_head(read_head[PORT_XM]),
    .read_tail(read_tail[PORT_XM]),
    .read_data(read_data[PORT_XM]),
    .error_discard(error_discard[PORT_XM]),
    .error_marks(error_marks[PORT_XM]),
    .error_overflow(error_overflow[PORT_XM])
  );

  rtr_input_port #(
    .PORT(PORT_YP),
    .NUM_VCS(NUM_VCS)
  ) u_input_yp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .node_config(node_config),
    .rx_valid(rx_valid[PORT_YP]),
    .rx_head(rx_head[PORT_YP]),
    .rx_tail(rx_tail[PORT_YP]),
    .rx_vc(rx_vc[PORT_YP]),
    .rx_data(rx_data[PORT_YP]),
    .rx_credit(rx_credit[PORT_YP]),
    .rx_credit_vc(rx_credit_vc[PORT_YP]),
    .rx_ready(rx_ready[PORT_YP]),
    .first_valid(first_valid[PORT_YP]),
    .first_record(first_record[PORT_YP]),
    .second_valid(second_valid[PORT_YP]),
    .second_record(second_record[PORT_YP]),
    .filling_next(filling_next[PORT_YP]),
    .flit_waiting(flit_waiting[PORT_YP]),
    .read_valid(read_valid[PORT_YP]),
    .read_vc(read_vc[PORT_YP]),
    .read_head(read_head[PORT_YP]),
    .read_tail(read_tail[PORT_YP]),
    .read_data(read_data[PORT_YP]),
    .error_discard(error_discard[PORT_YP]),
    .error_marks(error_marks[PORT_YP]),
    .error_overflow(error_overflow[PORT_YP])
  );

  rtr_input_port #(
    .PORT(PORT_YM),
    .NUM_VCS(NUM_VCS)
  ) u_input_ym (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .node_config(node_config),
    .rx_valid(rx_valid[PORT_YM]),
    .rx_head(rx_head[PORT_YM]),
    .rx_tail(rx_tail[PORT_YM]),
    .rx_vc(rx_vc[PORT_YM]),
    .rx_data(rx_data[PORT_YM]),
    .rx_credit(rx_credit[PORT_YM]),
    .rx_credit_vc(rx_credit_vc[PORT_YM]),
    .rx_ready(rx_ready[PORT_YM]),
    .first_valid(first_valid[PORT_YM]),
    .first_record(first_record[PORT_YM]),
    .second_valid(second_valid[PORT_YM]),
    .second_record(second_record[PORT_YM]),
    .filling_next(filling_next[PORT_YM]),
    .flit_waiting(flit_waiting[PORT_YM]),
    .read_valid(read_valid[PORT_YM]),
    .read_vc(read_vc[PORT_YM]),
    .read_head(read_head[PORT_YM]),
    .read_tail(read_tail[PORT_YM]),
    .read_data(read_data[PORT_YM]),
    .error_discard(error_discard[PORT_YM]),
    .error_marks(error_marks[PORT_YM]),
    .error_overflow(error_overflow[PORT_YM])
  );

  rtr_input_port #(
    .PORT(PORT_ZP),
    .NUM_VCS(NUM_VCS)
  ) u_input_zp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .node_config(node_config),
    .rx_valid(rx_valid[PORT_ZP]),
    .rx_head(rx_head[PORT_ZP]),
    .rx_tail(rx_tail[PORT_ZP]),
    .rx_vc(rx_vc[PORT_ZP]),
    .rx_data(rx_data[PORT_ZP]),
    .rx_credit(rx_credit[PORT_ZP]),
    .rx_credit_vc(rx_credit_vc[PORT_ZP]),
    .rx_ready(rx_ready[PORT_ZP]),
    .first_valid(first_valid[PORT_ZP]),
    .first_record(first_record[PORT_ZP]),
    .second_valid(second_valid[PORT_ZP]),
    .second_record(second_record[PORT_ZP]),
    .filling_next(filling_next[PORT_ZP]),
    .flit_waiting(flit_waiting[PORT_ZP]),
    .read_valid(read_valid[PORT_ZP]),
    .read_vc(read_vc[PORT_ZP]),
    .read_head(read_head[PORT_ZP]),
    .read_tail(read_tail[PORT_ZP]),
    .read_data(read_data[PORT_ZP]),
    .error_discard(error_discard[PORT_ZP]),
    .error_marks(error_marks[PORT_ZP]),
    .error_overflow(error_overflow[PORT_ZP])
  );

  rtr_input_port #(
    .PORT(PORT_ZM),
    .NUM_VCS(NUM_VCS)
  ) u_input_zm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .node_config(node_config),
    .rx_valid(rx_valid[PORT_ZM]),
    .rx_head(rx_head[PORT_ZM]),
    .rx_tail(rx_tail[PORT_ZM]),
    .rx_vc(rx_vc[PORT_ZM]),
    .rx_data(rx_data[PORT_ZM]),
    .rx_credit(rx_credit[PORT_ZM]),
    .rx_credit_vc(rx_credit_vc[PORT_ZM]),
    .rx_ready(rx_ready[PORT_ZM]),
    .first_valid(first_valid[PORT_ZM]),
    .first_record(first_record[PORT_ZM]),
    .second_valid(second_valid[PORT_ZM]),
    .second_record(second_record[PORT_ZM]),
    .filling_next(filling_next[PORT_ZM]),
    .flit_waiting(flit_waiting[PORT_ZM]),
    .read_valid(read_valid[PORT_ZM]),
    .read_vc(read_vc[PORT_ZM]),
    .read_head(read_head[PORT_ZM]),
    .read_tail(read_tail[PORT_ZM]),
    .read_data(read_data[PORT_ZM]),
    .error_discard(error_discard[PORT_ZM]),
    .error_marks(error_marks[PORT_ZM]),
    .error_overflow(error_overflow[PORT_ZM])
  );

  rtr_input_port #(
    .PORT(PORT_LOCAL),
    .NUM_VCS(NUM_VCS)
  ) u_input_inj (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .core_ready(core_ready),
    .node_config(node_config),
    .rx_valid(rx_valid[PORT_LOCAL]),
    .rx_head(rx_head[PORT_LOCAL]),
    .rx_tail(rx_tail[PORT_LOCAL]),
    .rx_vc(rx_vc[PORT_LOCAL]),
    .rx_data(rx_data[PORT_LOCAL]),
    .rx_credit(rx_credit[PORT_LOCAL]),
    .rx_credit_vc(rx_credit_vc[PORT_LOCAL]),
    .rx_ready(rx_ready[PORT_LOCAL]),
    .first_valid(first_valid[PORT_LOCAL]),
    .first_record(first_record[PORT_LOCAL]),
    .second_valid(second_valid[PORT_LOCAL]),
    .second_record(second_record[PORT_LOCAL]),
    .filling_next(filling_next[PORT_LOCAL]),
    .flit_waiting(flit_waiting[PORT_LOCAL]),
    .read_valid(read_valid[PORT_LOCAL]),
    .read_vc(read_vc[PORT_LOCAL]),
    .read_head(read_head[PORT_LOCAL]),
    .read_tail(read_tail[PORT_LOCAL]),
    .read_data(read_data[PORT_LOCAL]),
    .error_discard(error_discard[PORT_LOCAL]),
    .error_marks(error_marks[PORT_LOCAL]),
    .error_overflow(error_overflow[PORT_LOCAL])
  );

  // Allocator
  rtr_allocator #(
    .NUM_VCS(NUM_VCS)
  ) u_allocator (
    .clk(clk),
    .rst(rst),
    .first_valid(first_valid),
    .first_record(first_record),
    .second_valid(second_valid),
    .second_record(second_record),
    .filling_next(filling_next),
    .flit_waiting(flit_waiting),
    .read_valid(read_valid),
    .read_head(read_head),
    .read_vc(read_vc),
    .read_tail(read_tail),
    .room_length(room_length),
    .output_ready_next(output_ready_next),
    .assign_valid(assign_valid),
    .assign_class(assign_class),
    .assign_length(assign_length),
    .send_valid(send_valid),
    .send_head(send_head),
    .send_tail(send_tail),
    .send_select(send_select)
  );

  // Output ports
  rtr_output_port #(
    .PORT(PORT_XP),
    .NUM_VCS(NUM_VCS)
  ) u_output_xp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .limit(limit[PORT_XP]),
    .tx_credit(tx_credit[PORT_XP]),
    .tx_credit_vc(tx_credit_vc[PORT_XP]),
    .tx_ready(tx_ready[PORT_XP]),
    .link_ready_next(output_ready_next[PORT_XP]),
    .room_length(room_length[PORT_XP]),
    .assign_valid(assign_valid[PORT_XP]),
    .assign_class(assign_class[PORT_XP]),
    .assign_length(assign_length[PORT_XP]),
    .send_valid(send_valid[PORT_XP]),
    .send_head(send_head[PORT_XP]),
    .send_tail(send_tail[PORT_XP]),
    .send_select(send_select[PORT_XP]),
    .read_data(read_data),
    .tx_valid(tx_valid[PORT_XP]),
    .tx_head(tx_head[PORT_XP]),
    .tx_tail(tx_tail[PORT_XP]),
    .tx_vc(tx_vc[PORT_XP]),
    .tx_data(tx_data[PORT_XP]),
    .error_credit(error_credit[PORT_XP])
  );

  rtr_output_port #(
    .PORT(PORT_XM),
    .NUM_VCS(NUM_VCS)
  ) u_output_xm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .limit(limit[PORT_XM]),
    .tx_credit(tx_credit[PORT_XM]),
    .tx_credit_vc(tx_credit_vc[PORT_XM]),
    .tx_ready(tx_ready[PORT_XM]),
    .link_ready_next(output_ready_next[PORT_XM]),
    .room_length(room_length[PORT_XM]),
    .assign_valid(assign_valid[PORT_XM]),
    .assign_class(assign_class[PORT_XM]),
    .assign_length(assign_length[PORT_XM]),
    .send_valid(send_valid[PORT_XM]),
    .send_head(send_head[PORT_XM]),
    .send_tail(send_tail[PORT_XM]),
    .send_select(send_select[PORT_XM]),
    .read_data(read_data),
    .tx_valid(tx_valid[PORT_XM]),
    .tx_head(tx_head[PORT_XM]),
    .tx_tail(tx_tail[PORT_XM]),
    .tx_vc(tx_vc[PORT_XM]),
    .tx_data(tx_data[PORT_XM]),
    .error_credit(error_credit[PORT_XM])
  );

  rtr_output_port #(
    .PORT(PORT_YP),
    .NUM_VCS(NUM_VCS)
  ) u_output_yp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .limit(limit[PORT_YP]),
    .tx_credit(tx_credit[PORT_YP]),
    .tx_credit_vc(tx_credit_vc[PORT_YP]),
    .tx_ready(tx_ready[PORT_YP]),
    .link_ready_next(output_ready_next[PORT_YP]),
    .room_length(room_length[PORT_YP]),
    .assign_valid(assign_valid[PORT_YP]),
    .assign_class(assign_class[PORT_YP]),
    .assign_length(assign_length[PORT_YP]),
    .send_valid(send_valid[PORT_YP]),
    .send_head(send_head[PORT_YP]),
    .send_tail(send_tail[PORT_YP]),
    .send_select(send_select[PORT_YP]),
    .read_data(read_data),
    .tx_valid(tx_valid[PORT_YP]),
    .tx_head(tx_head[PORT_YP]),
    .tx_tail(tx_tail[PORT_YP]),
    .tx_vc(tx_vc[PORT_YP]),
    .tx_data(tx_data[PORT_YP]),
    .error_credit(error_credit[PORT_YP])
  );

  rtr_output_port #(
    .PORT(PORT_YM),
    .NUM_VCS(NUM_VCS)
  ) u_output_ym (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .limit(limit[PORT_YM]),
    .tx_credit(tx_credit[PORT_YM]),
    .tx_credit_vc(tx_credit_vc[PORT_YM]),
    .tx_ready(tx_ready[PORT_YM]),
    .link_ready_next(output_ready_next[PORT_YM]),
    .room_length(room_length[PORT_YM]),
    .assign_valid(assign_valid[PORT_YM]),
    .assign_class(assign_class[PORT_YM]),
    .assign_length(assign_length[PORT_YM]),
    .send_valid(send_valid[PORT_YM]),
    .send_head(send_head[PORT_YM]),
    .send_tail(send_tail[PORT_YM]),
    .send_select(send_select[PORT_YM]),
    .read_data(read_data),
    .tx_valid(tx_valid[PORT_YM]),
    .tx_head(tx_head[PORT_YM]),
    .tx_tail(tx_tail[PORT_YM]),
    .tx_vc(tx_vc[PORT_YM]),
    .tx_data(tx_data[PORT_YM]),
    .error_credit(error_credit[PORT_YM])
  );

  rtr_output_port #(
    .PORT(PORT_ZP),
    .NUM_VCS(NUM_VCS)
  ) u_output_zp (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .limit(limit[PORT_ZP]),
    .tx_credit(tx_credit[PORT_ZP]),
    .tx_credit_vc(tx_credit_vc[PORT_ZP]),
    .tx_ready(tx_ready[PORT_ZP]),
    .link_ready_next(output_ready_next[PORT_ZP]),
    .room_length(room_length[PORT_ZP]),
    .assign_valid(assign_valid[PORT_ZP]),
    .assign_class(assign_class[PORT_ZP]),
    .assign_length(assign_length[PORT_ZP]),
    .send_valid(send_valid[PORT_ZP]),
    .send_head(send_head[PORT_ZP]),
    .send_tail(send_tail[PORT_ZP]),
    .send_select(send_select[PORT_ZP]),
    .read_data(read_data),
    .tx_valid(tx_valid[PORT_ZP]),
    .tx_head(tx_head[PORT_ZP]),
    .tx_tail(tx_tail[PORT_ZP]),
    .tx_vc(tx_vc[PORT_ZP]),
    .tx_data(tx_data[PORT_ZP]),
    .error_credit(error_credit[PORT_ZP])
  );

  rtr_output_port #(
    .PORT(PORT_ZM),
    .NUM_VCS(NUM_VCS)
  ) u_output_zm (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .limit(limit[PORT_ZM]),
    .tx_credit(tx_credit[PORT_ZM]),
    .tx_credit_vc(tx_credit_vc[PORT_ZM]),
    .tx_ready(tx_ready[PORT_ZM]),
    .link_ready_next(output_ready_next[PORT_ZM]),
    .room_length(room_length[PORT_ZM]),
    .assign_valid(assign_valid[PORT_ZM]),
    .assign_class(assign_class[PORT_ZM]),
    .assign_length(assign_length[PORT_ZM]),
    .send_valid(send_valid[PORT_ZM]),
    .send_head(send_head[PORT_ZM]),
    .send_tail(send_tail[PORT_ZM]),
    .send_select(send_select[PORT_ZM]),
    .read_data(read_data),
    .tx_valid(tx_valid[PORT_ZM]),
    .tx_head(tx_head[PORT_ZM]),
    .tx_tail(tx_tail[PORT_ZM]),
    .tx_vc(tx_vc[PORT_ZM]),
    .tx_data(tx_data[PORT_ZM]),
    .error_credit(error_credit[PORT_ZM])
  );

  rtr_output_port #(
    .PORT(PORT_LOCAL),
    .NUM_VCS(NUM_VCS)
  ) u_output_ej (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .limit(limit[PORT_LOCAL]),
    .tx_credit(tx_credit[PORT_LOCAL]),
    .tx_credit_vc(tx_credit_vc[PORT_LOCAL]),
    .tx_ready(tx_ready[PORT_LOCAL]),
    .link_ready_next(output_ready_next[PORT_LOCAL]),
    .room_length(room_length[PORT_LOCAL]),
    .assign_valid(assign_valid[PORT_LOCAL]),
    .assign_class(assign_class[PORT_LOCAL]),
    .assign_length(assign_length[PORT_LOCAL]),
    .send_valid(send_valid[PORT_LOCAL]),
    .send_head(send_head[PORT_LOCAL]),
    .send_tail(send_tail[PORT_LOCAL]),
    .send_select(send_select[PORT_LOCAL]),
    .read_data(read_data),
    .tx_valid(tx_valid[PORT_LOCAL]),
    .tx_head(tx_head[PORT_LOCAL]),
    .tx_tail(tx_tail[PORT_LOCAL]),
    .tx_vc(tx_vc[PORT_LOCAL]),
    .tx_data(tx_data[PORT_LOCAL]),
    .error_credit(error_credit[PORT_LOCAL])
  );

  // Registers
  rtr_apb_regs #(
    .NUM_VCS(NUM_VCS)
  ) u_apb_regs (
    .pclk(pclk),
    .prst(prst),
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .node_config(node_config),
    .limit(limit),
    .core_ready(core_ready),
    .error_discard(error_discard),
    .error_marks(error_marks),
    .error_overflow(error_overflow),
    .error_credit(error_credit)
  );

endmodule
