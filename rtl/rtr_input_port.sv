// Router input port

module rtr_input_port
  import rtr_pkg::*;
#(
  parameter int PORT = 0,
  parameter int NUM_VCS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        core_ready,
  input  node_config_t                node_config,

  input  logic                        rx_valid,
  input  logic                        rx_head,
  input  logic                        rx_tail,
  input  logic [1:0]                  rx_vc,
  input  logic [FLIT_BITS-1:0]        rx_data,
  output logic                        rx_credit,
  output logic [1:0]                  rx_credit_vc,
  output logic                        rx_ready,

  output logic [NUM_VCS-1:0]          first_valid,
  output route_record_t [NUM_VCS-1:0] first_record,
  output logic [NUM_VCS-1:0]          second_valid,
  output route_record_t [NUM_VCS-1:0] second_record,
  output logic [NUM_VCS-1:0]          filling_next,
  output logic [NUM_VCS-1:0]          flit_waiting,

  input  logic                        read_valid,
  input  logic [1:0]                  read_vc,
  input  logic                        read_head,
  input  logic                        read_tail,
  output logic [FLIT_BITS-1:0]        read_data,

  output logic                        error_discard,
  output logic [1:0]                  error_marks,
  output logic                        error_overflow
);

  localparam int COUNT_BITS = SLOT_BITS + 1;
  localparam int PIN_VCS = 4;

  // input register
  logic                 flit_valid;
  logic                 flit_head;
  logic                 flit_tail;
  logic [1:0]           flit_vc;
  logic [FLIT_BITS-1:0] flit_data;

  // framing state, per VC
  logic [2:0] body_remaining [NUM_VCS];
  logic       head_expected [NUM_VCS];
  logic       dropping [NUM_VCS];

  // free slots not owed to stored heads
  logic [COUNT_BITS-1:0] available;

  // credit return
  logic [COUNT_BITS-1:0] credit_pending [PIN_VCS];
  logic [1:0]            credit_last;
  logic                  dropped_valid;
  logic [1:0]            dropped_vc;

  logic [2:0]    length;
  logic [2:0]    remaining;
  logic          remaining_dropping;
  logic          vc_known;
  logic          head_due;
  logic          judge_head;
  logic          missing_tail;
  logic          length_good;
  logic          destination_good;
  logic          good_head;
  logic          fits;
  logic          store_head;
  logic          store_body;
  logic          early_tail;
  logic          close_open;
  logic          drop_overflow;
  logic          discard;
  logic          head_marks;
  logic          body_marks;
  logic          append_valid;
  route_record_t append_record;

  // slots given back by a packet that ends early
  logic [2:0]            released;
  logic [COUNT_BITS-1:0] head_reserve;
  logic [COUNT_BITS-1:0] available_kept;
  logic [COUNT_BITS-1:0] available_taken;

  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 read_filler;
  logic                 read_stored;
  logic                 filler_data;
  logic [FLIT_BITS-1:0] stored_data;

  logic [PIN_VCS-1:0] credit_candidate;
  logic [PIN_VCS-1:0] credit_pick;
  logic               credit_any;
  logic [1:0]         credit_pick_vc;

  // Show the ready state on the pins
  always_ff @(posedge clk)
    if (rst)
      rx_ready <= 1'b0;
    else
      rx_ready <= core_ready;

  // Register the pins
  // A flit offered while rx_ready is low is dropped here, with no credit and no count.
  always_ff @(posedge clk)
    if (rst) begin
      flit_valid <= 1'b0;
      flit_head <= 1'b0;
      flit_tail <= 1'b0;
      flit_vc <= '0;
      flit_data <= '0;
    end else begin
      flit_valid <= rx_valid && rx_ready;
      flit_head <= rx_head;
      flit_tail <= rx_tail;
      flit_vc <= rx_vc;
      flit_data <= rx_data;
    end

  // Select the framing state of the flit VC
  always_comb begin
    remaining = '0;
    remaining_dropping = 1'b0;
    head_due = 1'b1;
    for (int v = 0; v < NUM_VCS; v++)
      if (flit_vc == 2'(v)) begin
        remaining = body_remaining[v];
        remaining_dropping = dropping[v];
        head_due = head_expected[v];
      end
  end

  // Check the flit
  assign length = flit_data[LENGTH_LSB +: 3];
  assign vc_known = {1'b0, flit_vc} < 3'(NUM_VCS);
  assign length_good = length != '0 && length <= 3'(MAX_LENGTH);
  assign destination_good = {1'b0, flit_data[DEST_X_LSB +: 4]} < node_config.size_x
                         && {1'b0, flit_data[DEST_Y_LSB +: 4]} < node_config.size_y
                         && {1'b0, flit_data[DEST_Z_LSB +: 4]} < node_config.size_z;
  assign good_head = flit_head && length_good && destination_good;
  assign fits = COUNT_BITS'(length) <= available;

  // Judge a head mark where a body flit is due as the head of a new packet
  assign missing_tail = flit_valid && vc_known && !head_due && flit_head;
  assign judge_head = head_due || flit_head;

  // Sort the flit into stored, dropped for overflow and discarded
  assign store_head = flit_valid && vc_known && judge_head && good_head && fits;
  assign store_body = flit_valid && vc_known && !judge_head && !remaining_dropping;
  assign drop_overflow = flit_valid && vc_known && (judge_head ? good_head && !fits : remaining_dropping);
  assign discard = flit_valid && !(vc_known && (!judge_head || good_head));
  assign append_valid = store_head || store_body;

  // End a stored packet at a tail mark before its length
  assign early_tail = flit_tail && (store_head ? length != 3'd1 : store_body && remaining != 3'd1);

  // End the open packet of the VC at its last stored flit when a head mark cuts it short
  assign close_open = missing_tail && !remaining_dropping;

  // Check the marks of a stored flit against the length
  // A flit that cuts a packet short counts once for that and once more for its own marks.
  assign head_marks = store_head && flit_tail != (length == 3'd1);
  assign body_marks = store_body && flit_tail != (remaining == 3'd1);

  // Route the head
  rtr_route_compute #(
    .PORT (PORT)
  ) u_route_compute (
    .node_config   (node_config),
    .dest_x        (flit_data[DEST_X_LSB +: 4]),
    .dest_y        (flit_data[DEST_Y_LSB +: 4]),
    .dest_z        (flit_data[DEST_Z_LSB +: 4]),
    .arrival_class ({1'b0, flit_vc} >= 3'(class_one_first(NUM_VCS))),
    .output_port   (append_record.output_port),
    .output_class  (append_record.output_class)
  );

  assign append_record.length = length;

  // Advance the framing of the flit VC
  // The head-due flag duplicates a zero count, so that the append decision skips the compare.
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_framing
    always_ff @(posedge clk)
      if (rst) begin
        body_remaining[v] <= '0;
        head_expected[v] <= 1'b1;
        dropping[v] <= 1'b0;
      end else if (flit_valid && flit_vc == 2'(v)) begin
        if (!judge_head) begin
          body_remaining[v] <= early_tail ? 3'd0 : remaining - 3'd1;
          head_expected[v] <= remaining == 3'd1 || early_tail;
        end else if (good_head) begin
          body_remaining[v] <= early_tail ? 3'd0 : length - 3'd1;
          head_expected[v] <= length == 3'd1 || early_tail;
          dropping[v] <= !fits;
        end else begin
          body_remaining[v] <= '0;
          head_expected[v] <= 1'b1;
        end
      end
  end

  // Give back the slots still owed to a packet that ends early
  always_comb begin
    released = '0;
    if (early_tail && store_body)
      released = remaining - 3'd1;
    else if (close_open)
      released = remaining;
  end

  // Reserve the whole packet at its head, or only the head when it ends there
  assign head_reserve = early_tail ? COUNT_BITS'(1) : COUNT_BITS'(length);

  // Count a slot free again from its read
  // Both sums are formed ahead of the admission, which then only selects one.
  assign available_kept = available + COUNT_BITS'(released) + COUNT_BITS'(read_stored);
  assign available_taken = available_kept - head_reserve;

  always_ff @(posedge clk)
    if (rst)
      available <= COUNT_BITS'(SLOTS);
    else
      available <= store_head ? available_taken : available_kept;

  // Keep the linked lists
  rtr_buffer_manager #(
    .NUM_VCS (NUM_VCS)
  ) u_buffer_manager (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .append_valid   (append_valid),
    .append_vc      (flit_vc),
    .append_head    (store_head),
    .append_short   (early_tail),
    .append_record  (append_record),
    .close_valid    (close_open),
    .write_slot     (write_slot),
    .read_valid     (read_valid),
    .read_vc        (read_vc),
    .read_head      (read_head),
    .read_tail      (read_tail),
    .read_slot      (read_slot),
    .read_filler    (read_filler),
    .first_valid    (first_valid),
    .first_record   (first_record),
    .second_valid   (second_valid),
    .second_record  (second_record),
    .filling_next   (filling_next),
    .flit_waiting   (flit_waiting)
  );

  // Store the payload
  assign read_stored = read_valid && !read_filler;

  rtr_sram_64x64 u_sram_lo (
    .clk           (clk),
    .read_enable   (read_stored),
    .read_address  (read_slot),
    .read_data     (stored_data[63:0]),
    .write_enable  (append_valid),
    .write_address (write_slot),
    .write_data    (flit_data[63:0])
  );

  rtr_sram_64x64 u_sram_hi (
    .clk           (clk),
    .read_enable   (read_stored),
    .read_address  (read_slot),
    .read_data     (stored_data[127:64]),
    .write_enable  (append_valid),
    .write_address (write_slot),
    .write_data    (flit_data[127:64])
  );

  // Send zero data for a filler flit
  always_ff @(posedge clk)
    if (rst)
      filler_data <= 1'b0;
    else
      filler_data <= read_valid && read_filler;

  assign read_data = filler_data ? '0 : stored_data;

  // Register the credit of a dropped flit
  // Framing is too deep to feed the credit choice in the same cycle, and a dropped flit has no latency bound.
  always_ff @(posedge clk)
    if (rst) begin
      dropped_valid <= 1'b0;
      dropped_vc <= '0;
    end else begin
      dropped_valid <= discard || drop_overflow;
      dropped_vc <= flit_vc;
    end

  // Offer every VC with a credit owed or freed in this cycle
  always_comb begin
    for (int v = 0; v < PIN_VCS; v++)
      credit_candidate[v] = credit_pending[v] != '0
                         || (read_stored && read_vc == 2'(v))
                         || (dropped_valid && dropped_vc == 2'(v));
  end

  // Pick one credit, round-robin after the last VC returned
  always_comb begin
    credit_pick = '0;
    credit_pick_vc = credit_last;
    credit_any = 1'b0;
    for (int offset = 1; offset <= PIN_VCS; offset++) begin
      logic [1:0] v;
      v = credit_last + 2'(offset);
      if (!credit_any && credit_candidate[v]) begin
        credit_any = 1'b1;
        credit_pick[v] = 1'b1;
        credit_pick_vc = v;
      end
    end
  end

  // Count the credits still owed
  // The count saturates, because an upstream side that ignores the room rule can owe more than 127.
  for (genvar v = 0; v < PIN_VCS; v++) begin : g_credit
    logic [COUNT_BITS:0] credit_sum;

    assign credit_sum = {1'b0, credit_pending[v]}
                      + (COUNT_BITS+1)'(read_stored && read_vc == 2'(v))
                      + (COUNT_BITS+1)'(dropped_valid && dropped_vc == 2'(v))
                      - (COUNT_BITS+1)'(credit_pick[v]);

    always_ff @(posedge clk)
      if (rst)
        credit_pending[v] <= '0;
      else if (credit_sum[COUNT_BITS])
        credit_pending[v] <= '1;
      else
        credit_pending[v] <= credit_sum[COUNT_BITS-1:0];
  end

  // Register the credit and the error pulses
  always_ff @(posedge clk)
    if (rst) begin
      rx_credit <= 1'b0;
      rx_credit_vc <= '0;
      credit_last <= '0;
      error_discard <= 1'b0;
      error_marks <= '0;
      error_overflow <= 1'b0;
    end else begin
      rx_credit <= credit_any;
      rx_credit_vc <= credit_pick_vc;
      if (credit_any)
        credit_last <= credit_pick_vc;
      error_discard <= discard;
      error_marks <= 2'(missing_tail) + 2'(head_marks || body_marks);
      error_overflow <= drop_overflow;
    end

endmodule
