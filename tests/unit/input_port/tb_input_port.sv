// Input port unit testbench

module tb_input_port;
  import rtr_pkg::*;

  parameter int PORT = 1;
  parameter int NUM_VCS = 4;
  parameter int CYCLES = 30000;
  parameter int SEED = 1;

  localparam int PHASE_CYCLES = 2000;
  localparam int RESERVED = 5;

  logic clk;
  logic rst;
  logic core_ready;
  node_config_t node_config;

  logic         rx_valid;
  logic         rx_head;
  logic         rx_tail;
  logic [1:0]   rx_vc;
  logic [127:0] rx_data;
  logic         rx_credit;
  logic [1:0]   rx_credit_vc;
  logic         rx_ready;
  logic [NUM_VCS-1:0]          first_valid;
  route_record_t [NUM_VCS-1:0] first_record;
  logic [NUM_VCS-1:0]          second_valid;
  route_record_t [NUM_VCS-1:0] second_record;
  logic [NUM_VCS-1:0]          vc_filling;
  logic [NUM_VCS-1:0]          vc_filling_next;
  logic [NUM_VCS-1:0]          flit_waiting;
  logic [NUM_VCS-1:0]          request_valid;
  route_record_t [NUM_VCS-1:0] request_record;
  logic         read_valid;
  logic [1:0]   read_vc;
  logic         read_head;
  logic         read_tail;
  logic [127:0] read_data;
  logic         error_discard;
  logic [1:0]   error_marks;
  logic         error_overflow;

  // The port shows its filler flags' next value; the checks read the flags themselves.
  assign vc_filling = dut.u_buffer_manager.filling;

  rtr_input_port #(.PORT(PORT), .NUM_VCS(NUM_VCS)) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .core_ready     (core_ready),
    .node_config    (node_config),
    .rx_valid       (rx_valid),
    .rx_head        (rx_head),
    .rx_tail        (rx_tail),
    .rx_vc          (rx_vc),
    .rx_data        (rx_data),
    .rx_credit      (rx_credit),
    .rx_credit_vc   (rx_credit_vc),
    .rx_ready       (rx_ready),
    .first_valid    (first_valid),
    .first_record   (first_record),
    .second_valid   (second_valid),
    .second_record  (second_record),
    .filling_next   (vc_filling_next),
    .flit_waiting   (flit_waiting),
    .read_valid     (read_valid),
    .read_vc        (read_vc),
    .read_head      (read_head),
    .read_tail      (read_tail),
    .read_data      (read_data),
    .error_discard  (error_discard),
    .error_marks    (error_marks),
    .error_overflow (error_overflow)
  );

  // Select the packet each VC offers, as the allocator does
  always_comb
    for (int v = 0; v < NUM_VCS; v++) begin
      if (read_valid && read_head && read_vc == 2'(v) && !vc_filling[v]) begin
        request_valid[v] = second_valid[v];
        request_record[v] = second_record[v];
      end else begin
        request_valid[v] = first_valid[v];
        request_record[v] = first_record[v];
      end
    end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Size per-VC state for the four VC codes of the pins, because Verilator 5.046 loses pushes to an array of three queues.
  // A stored entry is a flit, or SHORT_END after the last stored flit of a packet that ended early.
  localparam logic [128:0] SHORT_END = {1'b1, 128'b0};
  logic [128:0]  stored_flits [4][$];
  route_record_t waiting_packets [4][$];
  bit            filling [4];

  // upstream sender
  int            occupancy [4];
  int            send_remaining [4];
  int            send_length [4];
  bit            send_bad [4];
  int            cut_owed [4];

  // flits driven in place of random traffic, one per cycle
  logic [132:0]  forced_flits [$];

  // reference framing, one cycle behind the pins
  int            frame_remaining [4];
  bit            frame_dropping [4];
  int            available;
  bit            last_valid;
  bit            last_head;
  bit            last_tail;
  logic [1:0]    last_vc;
  logic [127:0]  last_data;

  // expected pulses, one cycle after framing, and credit totals
  bit            expect_discard;
  int            expect_marks;
  bit            expect_overflow;
  bit            framed_discard;
  int            framed_marks;
  bit            framed_overflow;
  bit            framed_head;
  route_record_t framed_record;
  int            quick_credit_vc;
  int            credits_owed [4];
  int            credits_seen [4];
  int            credit_gap;

  // allocator
  bit            busy;
  int            busy_vc;
  int            busy_remaining;
  bit            read_last;
  logic [127:0]  read_expected;
  bit            expect_ready;
  logic [NUM_VCS-1:0]          seen_request;
  route_record_t [NUM_VCS-1:0] seen_record;
  logic [NUM_VCS-1:0]          seen_waiting;

  // phase settings
  int  send_percent;
  int  grant_percent;
  int  error_percent;
  int  short_percent;
  bit  ignore_room;
  bit  send_vc_unknown;
  bit  finishing;

  int  errors;
  int  count_discard;
  int  count_marks;
  int  count_overflow;
  int  count_read;
  int  count_filler;
  int  count_early;
  int  count_cut;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Route a head by the interface rules
  function automatic route_record_t expected_route(logic [127:0] data, logic [1:0] vc);
    route_record_t record;
    int node [3];
    int size [3];
    int dateline [3];
    int dest [3];
    int arrival_class;
    record.length = data[14:12];
    record.output_port = 3'(PORT_LOCAL);
    record.output_class = 1'b0;
    node = '{int'(node_config.node_x), int'(node_config.node_y), int'(node_config.node_z)};
    size = '{int'(node_config.size_x), int'(node_config.size_y), int'(node_config.size_z)};
    dateline = '{int'(node_config.dateline_x), int'(node_config.dateline_y), int'(node_config.dateline_z)};
    dest = '{int'(data[3:0]), int'(data[7:4]), int'(data[11:8])};
    arrival_class = int'(vc) >= (NUM_VCS + 1) / 2 ? 1 : 0;
    for (int d = 0; d < 3; d++)
      if (dest[d] != node[d]) begin
        int distance;
        bit plus;
        bit crossing;
        distance = ((dest[d] - node[d]) % size[d] + size[d]) % size[d];
        plus = 2 * distance <= size[d];
        record.output_port = 3'(2 * d + (plus ? 0 : 1));
        if (plus)
          crossing = dateline[d] < size[d] && node[d] == dateline[d];
        else
          crossing = dateline[d] < size[d] && node[d] == (dateline[d] + 1) % size[d];
        record.output_class = crossing || (PORT / 2 == d && arrival_class == 1);
        return record;
      end
    return record;
  endfunction

  // Check room for a packet by the output room rule
  function automatic bit has_room(int vc, int length);
    int shared_used;
    int shared_free;
    int growth;
    shared_used = 0;
    for (int v = 0; v < NUM_VCS; v++)
      shared_used += occupancy[v] > RESERVED ? occupancy[v] - RESERVED : 0;
    shared_free = SLOTS - NUM_VCS * RESERVED - shared_used;
    growth = (occupancy[vc] + length > RESERVED ? occupancy[vc] + length - RESERVED : 0)
           - (occupancy[vc] > RESERVED ? occupancy[vc] - RESERVED : 0);
    return occupancy[vc] + length <= RESERVED || growth <= shared_free;
  endfunction

  // Drive one flit on the pins
  task automatic drive_pins();
    int v;
    int length;
    bit clear_head;
    logic [127:0] data;
    rx_valid = 1'b0;
    rx_head = 1'b0;
    rx_tail = 1'b0;
    rx_vc = '0;
    rx_data = '0;
    if (forced_flits.size() > 0) begin
      {rx_valid, rx_head, rx_tail, rx_vc, rx_data} = forced_flits.pop_front();
      return;
    end
    if ($urandom_range(99) >= send_percent)
      return;
    data = {$urandom, $urandom, $urandom, $urandom};
    if (send_vc_unknown && NUM_VCS < 4 && $urandom_range(9) == 0) begin
      rx_valid = 1'b1;
      rx_head = 1'($urandom);
      rx_vc = 2'($urandom_range(3, NUM_VCS));
      rx_data = data;
      return;
    end
    v = $urandom_range(NUM_VCS - 1);
    if (finishing && send_remaining[v] == 0)
      return;
    // End the packet early, either at this flit or by the next head
    if (send_remaining[v] > 0 && !finishing && $urandom_range(99) < short_percent) begin
      if ($urandom_range(1) == 0 || send_remaining[v] == 1) begin
        cut_owed[v] = send_remaining[v];
        send_remaining[v] = 0;
      end else begin
        rx_valid = 1'b1;
        rx_vc = 2'(v);
        rx_tail = 1'b1;
        rx_data = data;
        occupancy[v] -= send_remaining[v] - 1;
        send_remaining[v] = 0;
        return;
      end
    end
    if (send_remaining[v] > 0) begin
      rx_valid = 1'b1;
      rx_vc = 2'(v);
      rx_tail = send_remaining[v] == 1;
      send_remaining[v]--;
      if (!send_bad[v] && $urandom_range(99) < error_percent) begin
        if ($urandom_range(1) == 0)
          rx_head = 1'b1;
        else
          rx_tail = !rx_tail;
      end
      rx_data = data;
      return;
    end
    length = $urandom_range(MAX_LENGTH, 1);
    data[3:0] = 4'($urandom_range(int'(node_config.size_x) - 1));
    data[7:4] = 4'($urandom_range(int'(node_config.size_y) - 1));
    data[11:8] = 4'($urandom_range(int'(node_config.size_z) - 1));
    data[14:12] = 3'(length);
    send_bad[v] = 1'b0;
    clear_head = 1'b0;
    if ($urandom_range(99) < error_percent) begin
      send_bad[v] = 1'b1;
      case ($urandom_range(3))
        0: data[14:12] = 3'($urandom_range(1) == 0 ? 0 : $urandom_range(7, 6));
        1: data[3:0] = 4'($urandom_range(15, int'(node_config.size_x)));
        2: data[11:8] = 4'($urandom_range(15, int'(node_config.size_z)));
        default: clear_head = 1'b1;
      endcase
    end
    if (!ignore_room && !has_room(v, length))
      return;
    occupancy[v] += length - cut_owed[v];
    cut_owed[v] = 0;
    send_remaining[v] = length - 1;
    send_length[v] = length;
    rx_valid = 1'b1;
    rx_head = !clear_head;
    rx_tail = length == 1;
    rx_vc = 2'(v);
    rx_data = data;
  endtask

  // Frame the flit held in the input register and predict its outcome
  // The head admission sees the free slots before the slots given back in the same cycle.
  task automatic frame_last();
    int v;
    int length;
    bit head_due;
    bit good_head;
    bit fits;
    int released;
    framed_discard = 1'b0;
    framed_marks = 0;
    framed_overflow = 1'b0;
    framed_head = 1'b0;
    if (!last_valid)
      return;
    v = int'(last_vc);
    length = int'(last_data[14:12]);
    if (v >= NUM_VCS) begin
      framed_discard = 1'b1;
      credits_owed[v]++;
      return;
    end
    head_due = frame_remaining[v] == 0;
    good_head = last_head && length >= 1 && length <= MAX_LENGTH
             && int'(last_data[3:0]) < int'(node_config.size_x)
             && int'(last_data[7:4]) < int'(node_config.size_y)
             && int'(last_data[11:8]) < int'(node_config.size_z);
    fits = length <= available;
    released = 0;

    // A head mark where a body flit is due ends the open packet
    if (!head_due && last_head) begin
      framed_marks++;
      count_cut++;
      if (!frame_dropping[v]) begin
        released = frame_remaining[v];
        stored_flits[v].push_back(SHORT_END);
      end
      frame_remaining[v] = 0;
      head_due = 1'b1;
    end

    if (head_due && !good_head) begin
      framed_discard = 1'b1;
      credits_owed[v]++;
    end else if (head_due) begin
      frame_remaining[v] = length - 1;
      frame_dropping[v] = !fits;
      if (frame_dropping[v]) begin
        framed_overflow = 1'b1;
        credits_owed[v]++;
      end else begin
        framed_marks += int'(last_tail != (length == 1));
        stored_flits[v].push_back({1'b0, last_data});
        framed_head = 1'b1;
        framed_record = expected_route(last_data, last_vc);
        if (last_tail && length > 1) begin
          released += length - 1;
          frame_remaining[v] = 0;
          stored_flits[v].push_back(SHORT_END);
          count_early++;
        end
        available -= length;
      end
    end else begin
      frame_remaining[v]--;
      if (frame_dropping[v]) begin
        framed_overflow = 1'b1;
        credits_owed[v]++;
      end else begin
        framed_marks = int'(last_tail != (frame_remaining[v] == 0));
        stored_flits[v].push_back({1'b0, last_data});
        if (last_tail && frame_remaining[v] > 0) begin
          released = frame_remaining[v];
          frame_remaining[v] = 0;
          stored_flits[v].push_back(SHORT_END);
          count_early++;
        end
      end
    end
    available += released;
  endtask

  // Count the stored flits of a VC, leaving out the ends of short packets
  function automatic int flit_count(int v);
    int count;
    count = 0;
    foreach (stored_flits[v][k])
      count += int'(!stored_flits[v][k][128]);
    return count;
  endfunction

  // Check the outputs of this cycle
  task automatic check_outputs();
    for (int v = 0; v < NUM_VCS; v++) begin
      bit grant;
      int index;
      int count;
      grant = read_valid && read_head && int'(read_vc) == v;
      index = grant ? 1 : 0;
      if (first_valid[v] !== (waiting_packets[v].size() > 0))
        fail($sformatf("first_valid[%0d] %b with %0d packets waiting", v, first_valid[v], waiting_packets[v].size()));
      else if (first_valid[v] && first_record[v] !== waiting_packets[v][0])
        fail($sformatf("first_record[%0d] %h, expected %h", v, first_record[v], waiting_packets[v][0]));
      if (second_valid[v] !== (waiting_packets[v].size() > 1))
        fail($sformatf("second_valid[%0d] %b with %0d packets waiting", v, second_valid[v], waiting_packets[v].size()));
      else if (second_valid[v] && second_record[v] !== waiting_packets[v][1])
        fail($sformatf("second_record[%0d] %h, expected %h", v, second_record[v], waiting_packets[v][1]));
      if (request_valid[v] !== (waiting_packets[v].size() > index))
        fail($sformatf("request_valid[%0d] %b with %0d packets waiting", v, request_valid[v], waiting_packets[v].size()));
      else if (request_valid[v] && request_record[v] !== waiting_packets[v][index])
        fail($sformatf("request_record[%0d] %h, expected %h", v, request_record[v], waiting_packets[v][index]));
      count = flit_count(v) - (read_valid && int'(read_vc) == v && !filling[v] ? 1 : 0);
      if (flit_waiting[v] !== (count > 0 || filling[v]))
        fail($sformatf("flit_waiting[%0d] %b with %0d flits after this cycle, filling %0d", v, flit_waiting[v], count, filling[v]));
    end
    if (read_last && read_data !== read_expected)
      fail($sformatf("read data %h, expected %h", read_data, read_expected));
    if (error_discard !== expect_discard || int'(error_marks) != expect_marks || error_overflow !== expect_overflow)
      fail($sformatf("pulses discard %b marks %0d overflow %b, expected %b %0d %b", error_discard, error_marks, error_overflow,
                     expect_discard, expect_marks, expect_overflow));
    if (rx_ready !== expect_ready)
      fail($sformatf("rx_ready %b, expected %b", rx_ready, expect_ready));
  endtask

  // Decide the allocator's read of this cycle from the outputs of the last
  task automatic decide_read();
    int start;
    if (read_valid) begin
      busy_remaining--;
      busy = busy_remaining > 0;
    end
    read_valid = 1'b0;
    read_head = 1'b0;
    read_tail = 1'b0;
    if (busy) begin
      if (seen_waiting[busy_vc]) begin
        read_valid = 1'b1;
        read_vc = 2'(busy_vc);
        read_tail = busy_remaining == 1;
      end
      return;
    end
    if (seen_request == '0 || $urandom_range(99) >= grant_percent)
      return;
    start = $urandom_range(NUM_VCS - 1);
    for (int k = 0; k < NUM_VCS; k++) begin
      int v;
      v = (start + k) % NUM_VCS;
      if (seen_request[v]) begin
        read_valid = 1'b1;
        read_head = 1'b1;
        read_vc = 2'(v);
        busy = 1'b1;
        busy_vc = v;
        busy_remaining = int'(seen_record[v].length);
        read_tail = busy_remaining == 1;
        return;
      end
    end
  endtask

  // Set the traffic of a phase
  task automatic set_phase(int phase);
    send_percent = 70;
    grant_percent = 90;
    error_percent = 0;
    short_percent = 0;
    ignore_room = 1'b0;
    send_vc_unknown = 1'b0;
    case (phase % 5)
      1: begin send_percent = 95; grant_percent = 30; end
      2: begin error_percent = 10; short_percent = 5; send_vc_unknown = 1'b1; end
      3: begin send_percent = 90; grant_percent = 10; ignore_room = 1'b1; end
      4: begin send_percent = 85; grant_percent = 60; short_percent = 15; end
      default: ;
    endcase
    $display("phase %0d: send %0d%%, grant %0d%%, errors %0d%%, short %0d%%, room %s; %0d read, %0d discard, %0d marks, %0d overflow so far",
             phase, send_percent, grant_percent, error_percent, short_percent, ignore_room ? "ignored" : "kept",
             count_read, count_discard, count_marks, count_overflow);
  endtask

  // Count the credits owed but not yet seen
  function automatic int credits_outstanding();
    int total;
    total = 0;
    for (int v = 0; v < 4; v++)
      total += credits_owed[v] - credits_seen[v];
    return total;
  endfunction

  // Run one cycle of traffic and checks
  task automatic run_cycle(bit sending);
    bit filler;
    decide_read();
    if (sending || forced_flits.size() > 0)
      drive_pins();
    else
      rx_valid = 1'b0;
    for (int v = 0; v < 4; v++)
      filling[v] = stored_flits[v].size() > 0 && stored_flits[v][0][128];
    frame_last();
    #1;
    check_outputs();
    filler = read_valid && filling[int'(read_vc)];
    if (quick_credit_vc >= 0 && !(rx_credit && int'(rx_credit_vc) == quick_credit_vc))
      fail($sformatf("freed slot of VC %0d not credited in the next cycle", quick_credit_vc));
    quick_credit_vc = -1;
    if (read_valid && !filler && !framed_discard && !framed_overflow && credits_outstanding() == 0)
      quick_credit_vc = int'(read_vc);
    if (framed_head)
      waiting_packets[int'(last_vc)].push_back(framed_record);
    expect_discard = framed_discard;
    expect_marks = framed_marks;
    expect_overflow = framed_overflow;
    seen_request = request_valid;
    seen_record = request_record;
    seen_waiting = flit_waiting;
    if (rx_credit) begin
      credits_seen[int'(rx_credit_vc)]++;
      occupancy[int'(rx_credit_vc)]--;
    end
    count_discard += int'(error_discard);
    count_marks += int'(error_marks);
    count_overflow += int'(error_overflow);
    read_last = read_valid;
    if (filler) begin
      read_expected = '0;
      if (read_head)
        fail("a head read is a filler");
      if (read_tail)
        void'(stored_flits[int'(read_vc)].pop_front());
      count_filler++;
    end else if (read_valid) begin
      read_expected = stored_flits[int'(read_vc)].pop_front();
      if (read_head)
        void'(waiting_packets[int'(read_vc)].pop_front());
      credits_owed[int'(read_vc)]++;
      available++;
      count_read++;
    end
    last_valid = rx_valid && rx_ready;
    expect_ready = core_ready;
    last_head = rx_head;
    last_tail = rx_tail;
    last_vc = rx_vc;
    last_data = rx_data;
    @(negedge clk);
  endtask

  initial begin
    void'($urandom(SEED));
    $display("input port test, PORT %0d, NUM_VCS %0d, %0d cycles", PORT, NUM_VCS, CYCLES);
    node_config = '{node_x: 4'd2, node_y: 4'd5, node_z: 4'd0, size_x: 5'd8, size_y: 5'd8, size_z: 5'd16,
                    dateline_x: 4'd2, dateline_y: 4'd4, dateline_z: 4'd15};
    rst = 1'b1;
    core_ready = 1'b0;
    rx_valid = 1'b0;
    read_valid = 1'b0;
    available = SLOTS;
    quick_credit_vc = -1;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Offer flits before the core is ready
    $display("flits offered before core_ready");
    set_phase(0);
    for (int cycle = 0; cycle < 20; cycle++)
      run_cycle(1'b1);
    for (int v = 0; v < 4; v++) begin
      occupancy[v] = 0;
      send_remaining[v] = 0;
      if (credits_seen[v] != 0)
        fail("credit returned before core_ready");
    end
    core_ready = 1'b1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % PHASE_CYCLES == 0)
        set_phase(cycle / PHASE_CYCLES);
      run_cycle(1'b1);
    end

    // Finish open packets, close any packet a stray head mark opened, then drain
    $display("draining");
    send_percent = 100;
    grant_percent = 100;
    error_percent = 0;
    short_percent = 0;
    ignore_room = 1'b1;
    send_vc_unknown = 1'b0;
    finishing = 1'b1;
    for (int cycle = 0; cycle < 200; cycle++) begin
      bit open;
      open = 1'b0;
      for (int v = 0; v < NUM_VCS; v++)
        open |= send_remaining[v] > 0;
      run_cycle(open);
    end
    for (int v = 0; v < NUM_VCS; v++)
      forced_flits.push_back(flit(2'(v), 1'b1, 1'b1, head_data(1, 1'b1)));
    for (int cycle = 0; cycle < 400; cycle++)
      run_cycle(1'b0);
    check_drained("random traffic");
    if (count_discard == 0 || count_marks == 0 || count_overflow == 0 || count_filler == 0 || count_early == 0 || count_cut == 0)
      fail("an error case was never exercised");

    interleaved_vcs();
    credits_in_one_cycle(40);
    credits_in_one_cycle(SLOTS - 5);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // Pack a flit for the forced queue
  function automatic logic [132:0] flit(logic [1:0] vc, logic head, logic tail, logic [127:0] data);
    return {1'b1, head, tail, vc, data};
  endfunction

  // Make head data of the given length, with a destination inside or outside the torus
  function automatic logic [127:0] head_data(int length, bit in_torus);
    logic [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    data[3:0] = in_torus ? 4'($urandom_range(int'(node_config.size_x) - 1)) : 4'(node_config.size_x);
    data[7:4] = 4'($urandom_range(int'(node_config.size_y) - 1));
    data[11:8] = 4'($urandom_range(int'(node_config.size_z) - 1));
    data[14:12] = 3'(length);
    return data;
  endfunction

  // Check that every flit has left and every credit has come back
  task automatic check_drained(string name);
    $display("%s: %0d flits read, %0d fillers, %0d discard, %0d marks, %0d overflow pulses, %0d early tails, %0d cut packets",
             name, count_read, count_filler, count_discard, count_marks, count_overflow, count_early, count_cut);
    for (int v = 0; v < 4; v++) begin
      $display("  VC %0d: %0d credits returned, %0d owed", v, credits_seen[v], credits_owed[v]);
      if (credits_seen[v] != credits_owed[v])
        fail($sformatf("VC %0d returned %0d credits, %0d owed", v, credits_seen[v], credits_owed[v]));
      if (stored_flits[v].size() != 0)
        fail($sformatf("VC %0d kept %0d flits after draining", v, stored_flits[v].size()));
    end
    if (available != SLOTS)
      fail($sformatf("%0d slots available after draining", available));
  endtask

  // Interleave a one-flit packet on VC 1 between the head and tail of a two-flit packet on VC 0
  task automatic interleaved_vcs();
    int errors_before;
    int pulses_before;
    int read_before;
    errors_before = errors;
    pulses_before = count_discard + count_marks + count_overflow;
    read_before = count_read;
    $display("interleaved VCs: head of A on VC 0, B on VC 1, tail of A");
    grant_percent = 100;
    forced_flits.push_back(flit(2'd0, 1'b1, 1'b0, head_data(2, 1'b1)));
    forced_flits.push_back(flit(2'd1, 1'b1, 1'b1, head_data(1, 1'b1)));
    forced_flits.push_back(flit(2'd0, 1'b0, 1'b1, {$urandom, $urandom, $urandom, $urandom}));
    for (int cycle = 0; cycle < 40; cycle++)
      run_cycle(1'b0);
    check_drained("interleaved VCs");
    if (count_read - read_before != 3)
      fail($sformatf("interleaved VCs: %0d flits read, expected 3", count_read - read_before));
    if (count_discard + count_marks + count_overflow != pulses_before)
      fail("interleaved VCs: an error was counted");
    if (errors == errors_before)
      $display("  both packets intact, no error counted");
  endtask

  // Read stored flits one per cycle while a packet with a destination outside the torus is discarded
  task automatic credits_in_one_cycle(int stored);
    int seen_before;
    int cycles;
    int credit_cycles;
    $display("credits: %0d stored flits read one per cycle while five flits are discarded", stored);
    seen_before = credits_seen.sum();
    grant_percent = 0;
    for (int k = 0; k < stored; k += 5) begin
      int length;
      length = stored - k < 5 ? stored - k : 5;
      forced_flits.push_back(flit(2'd0, 1'b1, length == 1, head_data(length, 1'b1)));
      for (int index = 1; index < length; index++)
        forced_flits.push_back(flit(2'd0, 1'b0, index == length - 1, {$urandom, $urandom, $urandom, $urandom}));
    end
    for (int cycle = 0; cycle < stored + 4; cycle++)
      run_cycle(1'b0);
    if (available != SLOTS - stored)
      fail($sformatf("credits: %0d slots available with %0d stored", available, stored));
    grant_percent = 100;
    forced_flits.push_back(flit(2'd1, 1'b1, 1'b0, head_data(5, 1'b0)));
    for (int index = 1; index < 5; index++)
      forced_flits.push_back(flit(2'd1, 1'b0, index == 4, {$urandom, $urandom, $urandom, $urandom}));
    cycles = 0;
    credit_cycles = 0;
    while (credits_seen.sum() - seen_before < stored + 5 && cycles < 200) begin
      run_cycle(1'b0);
      cycles++;
    end
    for (int cycle = 0; cycle < 20; cycle++)
      run_cycle(1'b0);
    $display("  %0d credits returned in %0d cycles", credits_seen.sum() - seen_before, cycles);
    if (credits_seen.sum() - seen_before != stored + 5)
      fail($sformatf("credits: %0d returned, %0d expected", credits_seen.sum() - seen_before, stored + 5));
    if (cycles > stored + 5 + 4)
      fail("credits: the credits did not leave one per cycle");
    check_drained("credits");
  endtask

endmodule
