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
  logic tx_ready = 1'b1;
  logic link_ready;
  logic link_ready_next;
  logic next_saved = 1'b0;
  logic next_due = 1'b0;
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
    .tx_ready(tx_ready),
    .link_ready_next(link_ready_next),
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

  // The port shows the link state one cycle ahead for the allocator's register. The state itself
  // is checked against the model below, and the figure ahead against the state one edge later.
  assign link_ready = dut.link_ready;

  always @(posedge clk) begin
    next_saved <= link_ready_next;
    next_due <= !rst;
  end

  always @(negedge clk) begin
    if (next_due && link_ready != next_saved) begin
      fail($sformatf("link_ready = %0d, but link_ready_next was %0d in the cycle before", link_ready, next_saved));
    end
  end

  // Reference state, as it stands after the last rising edge
  int occupancy [NUM_VCS];
  int total_now;
  int reserved_now;
  bit credit_register_valid;
  int credit_register_vc;
  bit error_expected;

  // Grant waiting for its VC, and the grants of the last two cycles
  bit pending_valid;
  int pending_class;
  int pending_length;
  bit granted_last;
  bit granted_before;

  // Downstream buffer, filled from the pins
  int buffer [NUM_VCS];

  // Link state: the partner's ready as registered, and the hold after a packet still leaving
  bit partner_registered;
  bit ready_seen;
  bit in_flight;
  int quiet;
  bit link_now;

  // Partner after its reset: a VC discards flits until a head and credits them three cycles later
  bit partner_fresh [4];
  int discard_due [$];
  int discard_vc [$];
  int ready_low_left;
  int ready_high_left;
  int ready_drop_percent;
  int stale_discards;
  int ready_drops;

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
  int forced_class;
  int forced_length;
  credit_limit_t limit_request;
  bit limit_requested;

  // Coverage counts
  int errors;
  int packets;
  int flits;
  int limit_takes;
  int credit_errors;
  int short_room;
  int ties;
  int cautious;
  int back_to_back;
  int cycle;
  int honest_cycles;
  int credit_register_vc_last;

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

  // Every VC keeps its reserved slots, and nothing overfills the buffer
  function automatic bit shares_kept(int counts [NUM_VCS]);
    int others;
    for (int v = 0; v < NUM_VCS; v++) begin
      others = 0;
      for (int u = 0; u < NUM_VCS; u++) begin
        if (u != v) begin
          others += counts[u];
        end
      end
      if (others + ((counts[v] > reserved_now) ? counts[v] : reserved_now) > total_now) begin
        return 1'b0;
      end
    end
    return 1'b1;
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
      if (!granted_last && !granted_before && int'(room_length[c]) != model_room_length(c)) begin
        fail($sformatf("room_length[%0d] = %0d, expected %0d (occupancy %p, total %0d, reserved %0d)",
          c, room_length[c], model_room_length(c), occupancy, total_now, reserved_now));
      end
      if (int'(room_length[c]) > MAX_LENGTH) begin
        fail($sformatf("room_length[%0d] = %0d", c, room_length[c]));
      end
      if (model_room_length(c) < MAX_LENGTH) begin
        short_room++;
      end
    end
    if (!shares_kept(occupancy) || !shares_kept(buffer)) begin
      fail($sformatf("reserved share lost (counts %p, buffer %p, total %0d, reserved %0d)",
        occupancy, buffer, total_now, reserved_now));
    end
    if (tx_valid != expected.valid) begin
      fail($sformatf("tx_valid = %0d, expected %0d", tx_valid, expected.valid));
    end
    link_now = partner_registered && (ready_seen || (!in_flight && !staged.valid && !expected.valid && quiet == 0));
    if (link_ready != link_now) begin
      fail($sformatf("link_ready = %0d, expected %0d (partner %0d/%0d seen %0d/%0d flight %0d/%0d quiet %0d/%0d)", link_ready, link_now,
        dut.partner_ready, partner_registered, dut.ready_seen, ready_seen, dut.packet_open, in_flight, dut.quiet, quiet));
    end
    if (expected.valid && !tx_ready) begin
      // The partner is not ready and drops the flit
    end else if (expected.valid && expected.vc < NUM_VCS && partner_fresh[expected.vc] && !expected.head) begin
      discard_due.push_back(cycle + 3);
      discard_vc.push_back(expected.vc);
      stale_discards++;
    end else if (expected.valid) begin
      if (tx_head != expected.head || tx_tail != expected.tail) begin
        fail($sformatf("marks %0d%0d, expected %0d%0d", tx_head, tx_tail, expected.head, expected.tail));
      end
      if (int'(tx_vc) != expected.vc) begin
        fail($sformatf("tx_vc = %0d, expected %0d", tx_vc, expected.vc));
      end
      if (tx_data != expected.data) begin
        fail("tx_data differs from the selected input");
      end
      if (tx_vc < NUM_VCS) begin
        buffer[tx_vc]++;
        partner_fresh[tx_vc] = 1'b0;
      end
    end
    if (error_credit != error_expected) begin
      fail($sformatf("error_credit = %0d, expected %0d", error_credit, error_expected));
    end
    if (error_credit && honest_cycles > 3) begin
      fail($sformatf("a credit for a flit that the partner holds or discarded is refused (cycle %0d, vc %0d, occupancy %p, link %0d, ready %0d)",
        cycle, credit_register_vc_last, occupancy, link_now, tx_ready));
    end
    honest_cycles = bogus_percent == 0 ? honest_cycles + 1 : 0;
  endtask

  // Drive one cycle of stimulus and step the reference over the next edge
  task automatic drive_cycle();
    bit credit_taken;
    bit assign_now;
    bit tail_now;
    int assign_vc;
    int grant_vc;
    int tie_count;
    int owed;
    flit_t next_sent;

    // Change the limits along with this cycle's grant when asked
    if (limit_requested) begin
      limit = limit_request;
      limit_requested = 1'b0;
    end

    // Take new limits and judge the registered credit, ignoring it while the link is down
    credit_taken = 1'b0;
    error_expected = 1'b0;
    if (!link_now || (occupancy.sum() == 0 && !pending_valid)) begin
      if (total_now != int'(limit.total) || reserved_now != int'(limit.reserved)) begin
        limit_takes++;
      end
      total_now = int'(limit.total);
      reserved_now = int'(limit.reserved);
    end
    if (credit_register_valid && link_now) begin
      if (credit_register_vc < NUM_VCS && occupancy[credit_register_vc] > 0) begin
        credit_taken = 1'b1;
      end else begin
        error_expected = 1'b1;
        credit_errors++;
      end
    end

    // Pick the VC of last cycle's grant from the counts before the credit
    if (pending_valid) begin
      assign_vc = model_choice(pending_class, pending_length);
      tie_count = 0;
      for (int v = 0; v < NUM_VCS; v++) begin
        if (v != assign_vc && class_of(v) == pending_class && has_room(v, pending_length)
            && occupancy[v] == occupancy[assign_vc]) begin
          tie_count++;
        end
      end
      if (tie_count > 0) begin
        ties++;
      end
      if (assign_vc < 0) begin
        fail($sformatf("no VC of class %0d has room for a granted packet of %0d flits (occupancy %p)",
          pending_class, pending_length, occupancy));
        assign_vc = 0;
      end
      grant_vc = assign_vc;
      packet_length = pending_length;
      packet_sent = 0;
      packet_vc = assign_vc;
      packet_source = int'($urandom % NUM_PORTS);
      head_due = 1'b1;
      packets++;
    end

    // Count the credit, then the grant
    if (credit_taken) begin
      occupancy[credit_register_vc]--;
    end
    if (pending_valid) begin
      occupancy[grant_vc] += pending_length;
    end
    if (!link_now) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy[v] = 0;
      end
    end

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
    if (tail_now && int'($urandom % 100) < assign_percent) begin
      assign_length = 3'd1;
    end
    if (forced_length > 0) begin
      assign_class = 1'(forced_class);
      assign_length = 3'(forced_length);
      if (assign_length > room_length[assign_class]) begin
        assign_length = room_length[assign_class];
      end
    end
    if (link_now && (packet_sent == packet_length || tail_now) && (int'($urandom % 100) < assign_percent || forced_length > 0)
        && assign_length != 3'd0 && assign_length <= room_length[assign_class]) begin
      assign_now = 1'b1;
      assign_valid = 1'b1;
      if (granted_last) begin
        back_to_back++;
      end
    end else if (int'(room_length[assign_class]) < model_room_length(int'(assign_class))) begin
      cautious++;
    end

    // Step the link state over the edge
    if (send_valid) begin
      in_flight = !send_tail;
    end
    if (expected.valid && !link_now) begin
      quiet = 7;
    end else if (quiet > 0) begin
      quiet--;
    end
    ready_seen = link_now;
    partner_registered = tx_ready;

    // Return credits for flits in the downstream buffer, now and then one that is not owed
    // A credit for a flit the partner discarded comes first.
    tx_credit = 1'b0;
    tx_credit_vc = 2'($urandom % NUM_VCS);
    if (discard_due.size() > 0 && discard_due[0] <= cycle) begin
      void'(discard_due.pop_front());
      tx_credit_vc = 2'(discard_vc.pop_front());
      tx_credit = 1'b1;
    end else begin
    if (int'($urandom % 1000) < bogus_percent * 10) begin
      tx_credit_vc = 2'($urandom);
    end
    owed = 0;
    if (tx_credit_vc < NUM_VCS) begin
      owed = buffer[tx_credit_vc];
    end
    if (owed > 0) begin
      tx_credit = int'($urandom % 100) < credit_percent;
      if (tx_credit) begin
        buffer[tx_credit_vc]--;
      end
    end else if (occupancy[tx_credit_vc % NUM_VCS] == 0 || tx_credit_vc >= NUM_VCS || !tx_ready) begin
      tx_credit = int'($urandom % 1000) < bogus_percent * 10;
    end
    end

    // Feed every input with fresh data
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_data[p] = {$urandom, $urandom, $urandom, $urandom};
    end
    staged.data = read_data[staged.source];

    // Step the pipeline state
    pending_valid = assign_now;
    pending_class = int'(assign_class);
    pending_length = int'(assign_length);
    granted_before = granted_last;
    granted_last = assign_now;
    credit_register_vc_last = credit_register_vc;
    credit_register_valid = tx_credit;
    credit_register_vc = int'(tx_credit_vc);
    expected = staged;
    staged = next_sent;
  endtask

  // Step the partner's ready for this cycle, which resets the partner's buffer when it falls
  task automatic step_ready();
    if (ready_low_left > 0) begin
      ready_low_left--;
    end else if (ready_high_left > 0) begin
      ready_high_left--;
    end else if (int'($urandom % 100) < ready_drop_percent) begin
      ready_low_left = 4 + int'($urandom % 12);
      ready_high_left = 8 + int'($urandom % 40);
      ready_drops++;
    end
    if (ready_low_left > 0 && tx_ready) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        buffer[v] = 0;
      end
      for (int v = 0; v < 4; v++) begin
        partner_fresh[v] = 1'b1;
      end
      discard_due.delete();
      discard_vc.delete();
    end

    tx_ready = ready_low_left == 0;
  endtask

  task automatic run_phase(string name, int cycles);
    $display("phase %s, %0d cycles", name, cycles);
    repeat (cycles) begin
      @(negedge clk);
      cycle++;
      step_ready();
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
    pending_valid = 1'b0;
    granted_last = 1'b0;
    granted_before = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      buffer[v] = 0;
    end
    staged = '{default: 0};
    expected = '{default: 0};
    head_due = 1'b0;
    packet_length = 0;
    packet_sent = 0;
    partner_registered = 1'b1;
    ready_seen = 1'b0;
    in_flight = 1'b0;
    quiet = 0;
    ready_drop_percent = 0;
    for (int v = 0; v < 4; v++) begin
      partner_fresh[v] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst = 1'b0;

    assign_percent = 90;
    send_percent = 100;
    credit_percent = 90;
    bogus_percent = 0;
    forced_length = 0;
    limit_requested = 1'b0;
    run_phase("full rate, prompt credits", CYCLES / 5);

    send_percent = 70;
    credit_percent = 15;
    run_phase("slow credits, gaps in packets", CYCLES / 5);

    assign_percent = 30;
    bogus_percent = 20;
    credit_percent = 90;
    run_phase("bogus credits", CYCLES / 10);
    bogus_percent = 0;

    // Let the partner drop ready now and then, mostly while packets leave slowly
    ready_drop_percent = 5;
    send_percent = 30;
    assign_percent = 90;
    run_phase("partner drops ready, packets with gaps", CYCLES / 10);
    send_percent = 100;
    bogus_percent = 10;
    run_phase("partner drops ready, bogus credits", CYCLES / 20);
    bogus_percent = 0;
    ready_drop_percent = 0;
    run_phase("partner ready again", 100);

    for (int round = 0; round < 40; round++) begin
      random_limit();

      assign_percent = 80;
      credit_percent = 30;
      run_phase($sformatf("limits total %0d reserved %0d", limit.total, limit.reserved), CYCLES / 100);
      assign_percent = 0;
      credit_percent = 100;
      run_phase("drain", 200);
    end

    // Take the tightest limits with a grant in the same cycle, then offer a long packet of that class
    for (int round = 0; round < 4; round++) begin
      limit_request.total = 7'(NUM_VCS * 5);
      limit_request.reserved = 5'd5;
      limit_requested = 1'b1;
      forced_class = round % 2;
      forced_length = 1;
      run_phase($sformatf("grant of class %0d as tight limits are taken", forced_class), 1);
      forced_length = MAX_LENGTH;
      run_phase("long packet after it", 1);
      forced_length = 0;
      assign_percent = 0;
      run_phase("drain", 100);
      limit = LIMIT_DEFAULT;
      run_phase("default limits", 20);
    end

    $display("packets %0d, flits %0d, limit changes taken %0d, refused credits %0d, short room cycles %0d, ties %0d",
      packets, flits, limit_takes, credit_errors, short_room, ties);
    $display("back-to-back grants %0d, grants held back by the cautious room %0d", back_to_back, cautious);
    $display("partner ready drops %0d, flits the partner discarded after its reset %0d", ready_drops, stale_discards);
    if (ready_drops < 20 || stale_discards < 5) begin
      fail("partner ready drops too little exercised");
    end
    if (packets < CYCLES / 20 || limit_takes < 20 || credit_errors < 10 || short_room < 100 || (NUM_VCS == 4 && ties < 20)
        || back_to_back < 100 || cautious < 10) begin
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
