// Output port unit test

module tb_output_port;
  import rtr_pkg::*;

  parameter int NUM_VCS = 4;
  parameter int SEED = 1;
  parameter int CYCLES = 40000;

  localparam int CLASS_ONE_FIRST = class_one_first(NUM_VCS);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;
  credit_limit_t limit = LIMIT_DEFAULT;
  logic tx_credit = 1'b0;
  logic [1:0] tx_credit_vc = '0;
  logic [1:0][2:0] room_length;
  logic assign_valid = 1'b0;
  logic assign_class = 1'b0;
  logic [2:0] assign_length = '0;
  logic send_valid = 1'b0;
  logic send_head = 1'b0;
  logic send_tail = 1'b0;
  logic [NUM_PORTS-1:0] send_select = '0;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] read_data = '0;
  logic tx_valid;
  logic tx_head;
  logic tx_tail;
  logic [1:0] tx_vc;
  logic [FLIT_BITS-1:0] tx_data;
  logic error_credit;

  rtr_output_port #(
    .PORT(0),
    .NUM_VCS(NUM_VCS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .limit(limit),
    .tx_credit(tx_credit),
    .tx_credit_vc(tx_credit_vc),
    .room_length(room_length),
    .assign_valid(assign_valid),
    .assign_class(assign_class),
    .assign_length(assign_length),
    .send_valid(send_valid),
    .send_head(send_head),
    .send_tail(send_tail),
    .send_select(send_select),
    .read_data(read_data),
    .tx_valid(tx_valid),
    .tx_head(tx_head),
    .tx_tail(tx_tail),
    .tx_vc(tx_vc),
    .tx_data(tx_data),
    .error_credit(error_credit)
  );

  always #5 clk = ~clk;

  // Reference state, as it stands after the last rising edge
  int occupancy [NUM_VCS];
  int total_now;
  int reserved_now;
  bit credit_register_valid;
  int credit_register_vc;
  bit error_expected;

  // Flits in the output pipeline
  typedef struct {
    bit valid;
    bit head;
    bit tail;
    int vc;
    int source;
    logic [FLIT_BITS-1:0] data;
  } flit_t;

  flit_t staged;
  flit_t expected;

  // Packet being sent
  bit head_due;
  int packet_length;
  int packet_sent;
  int packet_vc;
  int packet_source;

  // Traffic knobs
  int assign_percent;
  int send_percent;
  int credit_percent;
  int bogus_percent;

  // Coverage counts
  int errors;
  int packets;
  int flits;
  int limit_takes;
  int credit_errors;
  int short_room;
  int ties;

  function automatic int class_of(int v);
    return (v >= CLASS_ONE_FIRST) ? 1 : 0;
  endfunction

  function automatic int above(int count);
    return (count > reserved_now) ? count - reserved_now : 0;
  endfunction

  function automatic bit has_room(int v, int length);
    int shared_free;
    shared_free = total_now - NUM_VCS * reserved_now;
    for (int u = 0; u < NUM_VCS; u++) begin
      shared_free -= above(occupancy[u]);
    end
    if (occupancy[v] + length <= reserved_now) begin
      return 1'b1;
    end
    return above(occupancy[v] + length) - above(occupancy[v]) <= shared_free;
  endfunction

  function automatic int model_room_length(int c);
    int best;
    best = 0;
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        if (class_of(v) == c && has_room(v, length) && length > best) begin
          best = length;
        end
      end
    end
    return best;
  endfunction

  function automatic int model_choice(int c, int length);
    int best;
    best = -1;
    for (int v = 0; v < NUM_VCS; v++) begin
      if (class_of(v) == c && has_room(v, length)) begin
        if (best < 0 || occupancy[v] < occupancy[best]) begin
          best = v;
        end
      end
    end
    return best;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Pick a legal limit pair
  task automatic random_limit();
    int total;
    int reserved;
    total = NUM_VCS * 5 + int'($urandom % (65 - NUM_VCS * 5));
    reserved = 5 + int'($urandom % (total / NUM_VCS - 4));
    limit.total = 7'(total);
    limit.reserved = 5'(reserved);
  endtask

  // Check the outputs against the reference
  task automatic check_outputs();
    for (int c = 0; c < 2; c++) begin
      if (int'(room_length[c]) != model_room_length(c)) begin
        fail($sformatf("room_length[%0d] = %0d, expected %0d (occupancy %p, total %0d, reserved %0d)",
          c, room_length[c], model_room_length(c), occupancy, total_now, reserved_now));
      end
      if (model_room_length(c) < MAX_LENGTH) begin
        short_room++;
      end
    end
    if (tx_valid != expected.valid) begin
      fail($sformatf("tx_valid = %0d, expected %0d", tx_valid, expected.valid));
    end
    if (expected.valid) begin
      if (tx_head != expected.head || tx_tail != expected.tail) begin
        fail($sformatf("marks %0d%0d, expected %0d%0d", tx_head, tx_tail, expected.head, expected.tail));
      end
      if (int'(tx_vc) != expected.vc) begin
        fail($sformatf("tx_vc = %0d, expected %0d", tx_vc, expected.vc));
      end
      if (tx_data != expected.data) begin
        fail("tx_data differs from the selected input");
      end
    end
    if (error_credit != error_expected) begin
      fail($sformatf("error_credit = %0d, expected %0d", error_credit, error_expected));
    end
  endtask

  // Drive one cycle of stimulus and step the reference over the next edge
  task automatic drive_cycle();
    bit credit_taken;
    bit assign_now;
    bit tail_now;
    int assign_vc;
    int tie_count;
    int owed;
    flit_t next_sent;

    // Send the next flit of the packet in flight
    next_sent = '{default: 0};
    tail_now = 1'b0;
    if (head_due || (packet_sent > 0 && packet_sent < packet_length && int'($urandom % 100) < send_percent)) begin
      next_sent.valid = 1'b1;
      next_sent.head = packet_sent == 0;
      next_sent.tail = packet_sent == packet_length - 1;
      next_sent.vc = packet_vc;
      next_sent.source = packet_source;
      packet_sent++;
      tail_now = next_sent.tail;
      flits++;
    end
    head_due = 1'b0;
    send_valid = next_sent.valid;
    send_head = next_sent.head;
    send_tail = next_sent.tail;
    send_select = next_sent.valid ? NUM_PORTS'(1) << next_sent.source : NUM_PORTS'($urandom);

    // Grant a packet that fits, at the earliest in the tail cycle of the last one
    assign_now = 1'b0;
    assign_valid = 1'b0;
    assign_class = 1'(int'($urandom % 2));
    assign_length = 3'(1 + int'($urandom % MAX_LENGTH));
    if ((packet_sent == packet_length || tail_now) && int'($urandom % 100) < assign_percent
        && assign_length <= room_length[assign_class]) begin
      assign_now = 1'b1;
      assign_valid = 1'b1;
    end

    // Return credits still owed, now and then one that is not
    tx_credit = 1'b0;
    tx_credit_vc = 2'($urandom % NUM_VCS);
    if (int'($urandom % 1000) < bogus_percent * 10) begin
      tx_credit_vc = 2'($urandom);
    end
    owed = 0;
    if (tx_credit_vc < NUM_VCS) begin
      owed = occupancy[tx_credit_vc];
      if (credit_register_valid && credit_register_vc == int'(tx_credit_vc)) begin
        owed--;
      end
    end
    if (owed > 0) begin
      tx_credit = int'($urandom % 100) < credit_percent;
    end else begin
      tx_credit = int'($urandom % 1000) < bogus_percent * 10;
    end

    // Feed every input with fresh data
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_data[p] = {$urandom, $urandom, $urandom, $urandom};
    end
    staged.data = read_data[staged.source];

    // Step the reference
    credit_taken = 1'b0;
    error_expected = 1'b0;
    if (credit_register_valid) begin
      if (credit_register_vc < NUM_VCS && occupancy[credit_register_vc] > 0) begin
        credit_taken = 1'b1;
      end else begin
        error_expected = 1'b1;
        credit_errors++;
      end
    end
    if (assign_now) begin
      assign_vc = model_choice(int'(assign_class), int'(assign_length));
      tie_count = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (v != assign_vc && class_of(v) == class_of(assign_vc) && has_room(v, int'(assign_length))
            && occupancy[v] == occupancy[assign_vc]) begin
          tie_count++;
        end
      end
      if (tie_count > 0) begin
        ties++;
      end
      if (assign_vc < 0) begin
        fail("the reference finds no VC for a packet that fits room_length");
        assign_vc = 0;
      end
    end
    if (occupancy.sum() == 0) begin
      if (total_now != int'(limit.total) || reserved_now != int'(limit.reserved)) begin
        limit_takes++;
      end
      total_now = int'(limit.total);
      reserved_now = int'(limit.reserved);
    end
    if (credit_taken) begin
      occupancy[credit_register_vc]--;
    end
    if (assign_now) begin
      occupancy[assign_vc] += int'(assign_length);
      packet_length = int'(assign_length);
      packet_sent = 0;
      packet_vc = assign_vc;
      packet_source = int'($urandom % NUM_PORTS);
      head_due = 1'b1;
      packets++;
    end
    credit_register_valid = tx_credit;
    credit_register_vc = int'(tx_credit_vc);
    expected = staged;
    staged = next_sent;
  endtask

  task automatic run_phase(string name, int cycles);
    $display("phase %s, %0d cycles", name, cycles);
    repeat (cycles) begin
      @(negedge clk);
      check_outputs();
      drive_cycle();
    end
  endtask

  initial begin
    $display("output port test, NUM_VCS = %0d, seed %0d", NUM_VCS, SEED);
    void'($urandom(SEED));

    // Reset
    for (int v = 0; v < NUM_VCS; v++) begin
      occupancy[v] = 0;
    end
    total_now = int'(LIMIT_DEFAULT.total);
    reserved_now = int'(LIMIT_DEFAULT.reserved);
    credit_register_valid = 1'b0;
    error_expected = 1'b0;
    staged = '{default: 0};
    expected = '{default: 0};
    head_due = 1'b0;
    packet_length = 0;
    packet_sent = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    assign_percent = 90;
    send_percent = 100;
    credit_percent = 90;
    bogus_percent = 0;
    run_phase("full rate, prompt credits", CYCLES / 5);

    send_percent = 70;
    credit_percent = 15;
    run_phase("slow credits, gaps in packets", CYCLES / 5);

    assign_percent = 30;
    bogus_percent = 20;
    credit_percent = 90;
    run_phase("bogus credits", CYCLES / 10);
    bogus_percent = 0;

    for (int round = 0; round < 40; round++) begin
      random_limit();
      assign_percent = 80;
      credit_percent = 30;
      run_phase($sformatf("limits total %0d reserved %0d", limit.total, limit.reserved), CYCLES / 100);
      assign_percent = 0;
      credit_percent = 100;
      run_phase("drain", 200);
    end

    $display("packets %0d, flits %0d, limit changes taken %0d, refused credits %0d, short room cycles %0d, ties %0d",
      packets, flits, limit_takes, credit_errors, short_room, ties);
    if (packets < CYCLES / 20 || limit_takes < 20 || credit_errors < 10 || short_room < 100 || (NUM_VCS == 4 && ties < 20)) begin
      fail("too little exercised");
    end
    if (errors == 0) begin
      $display("PASS output port, NUM_VCS = %0d", NUM_VCS);
    end else begin
      $display("FAIL output port, NUM_VCS = %0d, %0d errors", NUM_VCS, errors);
    end
    $finish;
  end

endmodule
