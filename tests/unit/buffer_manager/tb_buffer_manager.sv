// Buffer manager unit testbench

module tb_buffer_manager;
  import rtr_pkg::*;

  parameter int NUM_VCS = 4;
  parameter int CYCLES = 40000;
  parameter int SEED = 1;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic          append_valid = 1'b0;
  logic [1:0]    append_vc = '0;
  logic          append_head = 1'b0;
  logic          append_short = 1'b0;
  route_record_t append_record = '0;
  logic          close_valid = 1'b0;
  logic [5:0]    write_slot;
  logic          read_valid = 1'b0;
  logic [1:0]    read_vc = '0;
  logic          read_head = 1'b0;
  logic          read_tail = 1'b0;
  logic [5:0]    read_slot;
  logic          read_filler;
  logic [NUM_VCS-1:0]          first_valid;
  route_record_t [NUM_VCS-1:0] first_record;
  logic [NUM_VCS-1:0]          second_valid;
  route_record_t [NUM_VCS-1:0] second_record;
  logic [NUM_VCS-1:0]          filling;
  logic [NUM_VCS-1:0]          filling_next;
  logic [NUM_VCS-1:0]          flit_waiting;
  logic [NUM_VCS-1:0]          request_valid;
  route_record_t [NUM_VCS-1:0] request_record;

  // The manager shows its filler flags' next value; the checks read the flags themselves.
  assign filling = dut.filling;

  rtr_buffer_manager #(.NUM_VCS(NUM_VCS)) dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .append_valid   (append_valid),
    .append_vc      (append_vc),
    .append_head    (append_head),
    .append_short   (append_short),
    .append_record  (append_record),
    .close_valid    (close_valid),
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

  // Select the packet each VC offers, as the allocator does
  always_comb
    for (int v = 0; v < NUM_VCS; v++) begin
      if (read_valid && read_head && read_vc == 2'(v) && !filling[v]) begin
        request_valid[v] = second_valid[v];
        request_record[v] = second_record[v];
      end else begin
        request_valid[v] = first_valid[v];
        request_record[v] = first_record[v];
      end
    end

  always #5 clk = ~clk;

  // reference state
  // Size the queues for four VCs, because Verilator 5.046 loses pushes to an array of three queues.
  // A queue entry is a flit tag, or SHORT_END after the last stored flit of a packet cut short.
  localparam int SHORT_END = -1;
  int            stored_flits [4][$];
  route_record_t waiting_packets [4][$];
  int            slot_tag [64];
  bit            slot_used [64];
  int            used_slots;
  int            owed_slots;
  int            next_tag;

  // sender state, per VC
  int            send_remaining [4];

  // allocator state
  bit            busy;
  int            busy_vc;
  int            busy_remaining;
  logic [NUM_VCS-1:0]          seen_request;
  route_record_t [NUM_VCS-1:0] seen_record;
  logic [NUM_VCS-1:0]          seen_waiting;

  // traffic shape of the current phase
  int append_percent;
  int grant_percent;
  int vc_limit;
  int max_length;
  int short_percent;

  // short packet coverage
  int early_tails;
  int closes_stored;
  int closes_drained;
  int filler_reads;

  // bypass coverage
  bit freed_last_cycle;
  int hits_empty_pop;
  int hits_single_pop;
  int hits_single_read;
  int hits_link;

  // directed cases
  bit    case_mode;
  int    forced_grant = -1;
  int    case_vc [$];
  bit    case_head [$];
  int    case_length [$];
  int    case_grant [$];

  int errors;
  int reads;
  int appends;
  int full_hits;
  int stream_reads;
  int stream_cycles;
  bit stream_phase;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Choose the append of this cycle
  // A packet can end early at a flit of its own, or be cut by a head mark, which may bring a new head.
  task automatic drive_append();
    int v;
    int length;
    int available;
    bit cut;
    append_valid = 1'b0;
    append_head = 1'b0;
    append_short = 1'b0;
    append_vc = '0;
    append_record = '0;
    close_valid = 1'b0;
    if ($urandom_range(99) >= append_percent)
      return;
    v = $urandom_range(NUM_VCS - 1);
    if (v >= vc_limit && send_remaining[v] == 0)
      v = $urandom_range(vc_limit - 1);
    available = 64 - used_slots - owed_slots;
    cut = 1'b0;
    if (send_remaining[v] > 0) begin
      append_vc = 2'(v);
      if ($urandom_range(99) < short_percent / 2) begin
        close_valid = 1'b1;
        cut = 1'b1;
      end else begin
        append_valid = 1'b1;
        append_short = send_remaining[v] > 1 && $urandom_range(99) < short_percent / 2;
        return;
      end
    end
    length = $urandom_range(max_length, 1);
    if (length > available || (cut && $urandom_range(1) == 0))
      return;
    append_valid = 1'b1;
    append_vc = 2'(v);
    append_head = 1'b1;
    append_short = length > 1 && $urandom_range(99) < short_percent / 2;
    append_record.output_port = 3'($urandom_range(6));
    append_record.output_class = 1'($urandom_range(1));
    append_record.length = 3'(length);
  endtask

  // Count the stored flits of a VC, leaving out the ends of short packets
  function automatic int tag_count(int v);
    int count;
    count = 0;
    foreach (stored_flits[v][k])
      count += int'(stored_flits[v][k] != SHORT_END);
    return count;
  endfunction

  function automatic bit front_short(int v);
    return stored_flits[v].size() > 0 && stored_flits[v][0] == SHORT_END;
  endfunction

  // Check the outputs against the reference state
  task automatic check_outputs();
    for (int v = 0; v < NUM_VCS; v++) begin
      bit grant;
      int index;
      int expected_count;
      grant = read_valid && read_head && read_vc == 2'(v);
      index = grant ? 1 : 0;
      if (first_valid[v] !== (waiting_packets[v].size() > 0))
        fail($sformatf("first_valid[%0d] %b, %0d packets waiting", v, first_valid[v], waiting_packets[v].size()));
      else if (first_valid[v] && first_record[v] !== waiting_packets[v][0])
        fail($sformatf("first_record[%0d] %h, expected %h", v, first_record[v], waiting_packets[v][0]));
      if (second_valid[v] !== (waiting_packets[v].size() > 1))
        fail($sformatf("second_valid[%0d] %b, %0d packets waiting", v, second_valid[v], waiting_packets[v].size()));
      else if (second_valid[v] && second_record[v] !== waiting_packets[v][1])
        fail($sformatf("second_record[%0d] %h, expected %h", v, second_record[v], waiting_packets[v][1]));
      if (request_valid[v] !== (waiting_packets[v].size() > index))
        fail($sformatf("request_valid[%0d] %b, %0d packets waiting", v, request_valid[v], waiting_packets[v].size()));
      else if (request_valid[v] && request_record[v] !== waiting_packets[v][index])
        fail($sformatf("request_record[%0d] %h, expected %h", v, request_record[v], waiting_packets[v][index]));
      expected_count = tag_count(v) + int'(append_valid && append_vc == 2'(v))
                     - int'(read_valid && read_vc == 2'(v) && !front_short(v));
      if (flit_waiting[v] !== (expected_count > 0 || front_short(v)))
        fail($sformatf("flit_waiting[%0d] %b, expected count %0d, filling %0d", v, flit_waiting[v], expected_count, front_short(v)));
    end
    if (append_valid && slot_used[write_slot])
      fail($sformatf("write to slot %0d, which is in use", write_slot));
    if (append_valid && read_valid && !read_filler && write_slot == read_slot)
      fail($sformatf("read and write of slot %0d in one cycle", write_slot));
    if (read_valid) begin
      if (read_filler !== front_short(int'(read_vc)))
        fail($sformatf("read of VC %0d is %0s a filler", read_vc, read_filler ? "wrongly" : "not"));
      else if (!read_filler && (!slot_used[read_slot] || slot_tag[read_slot] != stored_flits[int'(read_vc)][0]))
        fail($sformatf("read of VC %0d from slot %0d gave tag %0d, expected %0d", read_vc, read_slot, slot_tag[read_slot], stored_flits[int'(read_vc)][0]));
      if (read_filler && read_head)
        fail("a head read is a filler");
    end
  endtask

  // Count the colliding cases of this cycle
  task automatic count_bypasses();
    int free_count;
    free_count = 64 - used_slots - int'(freed_last_cycle);
    if (append_valid && freed_last_cycle && free_count == 0 && !read_filler)
      hits_empty_pop++;
    if (append_valid && freed_last_cycle && free_count == 1)
      hits_single_pop++;
    if (append_valid && read_valid && append_vc == read_vc && stored_flits[int'(read_vc)].size() == 1)
      hits_single_read++;
    if (read_valid && read_head && waiting_packets[int'(read_vc)].size() >= 3)
      hits_link++;
    freed_last_cycle = read_valid && !read_filler;
  endtask

  // Apply this cycle to the reference state
  task automatic update_model();
    int v;
    if (read_valid && front_short(int'(read_vc))) begin
      if (read_tail)
        void'(stored_flits[int'(read_vc)].pop_front());
      filler_reads++;
    end else if (read_valid) begin
      slot_used[read_slot] = 1'b0;
      void'(stored_flits[int'(read_vc)].pop_front());
      if (read_head)
        void'(waiting_packets[int'(read_vc)].pop_front());
      used_slots--;
      reads++;
    end
    v = int'(append_vc);
    if (close_valid) begin
      if (tag_count(v) == 0)
        closes_drained++;
      else
        closes_stored++;
      stored_flits[v].push_back(SHORT_END);
      owed_slots -= send_remaining[v];
      send_remaining[v] = 0;
    end
    if (append_valid) begin
      slot_used[write_slot] = 1'b1;
      slot_tag[write_slot] = next_tag;
      stored_flits[v].push_back(next_tag);
      next_tag++;
      used_slots++;
      appends++;
      if (append_head) begin
        waiting_packets[v].push_back(append_record);
        send_remaining[v] = int'(append_record.length) - 1;
        owed_slots += send_remaining[v];
      end else begin
        send_remaining[v]--;
        owed_slots--;
      end
      if (append_short) begin
        stored_flits[v].push_back(SHORT_END);
        owed_slots -= send_remaining[v];
        send_remaining[v] = 0;
        early_tails++;
      end
    end
    if (used_slots == 64)
      full_hits++;
  endtask

  // Decide the allocator's read for the next cycle
  task automatic decide_read();
    logic [NUM_VCS-1:0] candidates;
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
    for (int v = 0; v < NUM_VCS; v++)
      if (front_short(v))
        fail($sformatf("VC %0d fills outside a granted packet", v));
    candidates = seen_request;
    if (forced_grant >= 0) begin
      if (!candidates[forced_grant])
        fail($sformatf("grant of VC %0d without a request", forced_grant));
      candidates = '0;
      candidates[forced_grant] = 1'b1;
    end else if (case_mode)
      return;
    if (candidates == '0 || (forced_grant < 0 && $urandom_range(99) >= grant_percent))
      return;
    start = $urandom_range(NUM_VCS - 1);
    for (int k = 0; k < NUM_VCS; k++) begin
      int v;
      v = (start + k) % NUM_VCS;
      if (candidates[v]) begin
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

  // Set the traffic shape of a phase
  task automatic set_phase(int phase);
    stream_phase = 1'b0;
    short_percent = 0;
    case (phase % 7)
      0: begin append_percent = 60; grant_percent = 90; vc_limit = NUM_VCS; max_length = 5; end
      1: begin append_percent = 95; grant_percent = 20; vc_limit = NUM_VCS; max_length = 5; end
      2: begin append_percent = 100; grant_percent = 100; vc_limit = 1; max_length = 1; stream_phase = 1'b1; end
      3: begin append_percent = 90; grant_percent = 50; vc_limit = NUM_VCS; max_length = 2; end
      4: begin append_percent = 80; grant_percent = 90; vc_limit = NUM_VCS; max_length = 5; short_percent = 20; end
      5: begin append_percent = 95; grant_percent = 30; vc_limit = 2; max_length = 5; short_percent = 30; end
      default: begin append_percent = 30; grant_percent = 100; vc_limit = NUM_VCS; max_length = 5; end
    endcase
    $display("phase %0d: append %0d%%, grant %0d%%, %0d VCs, length up to %0d, short %0d%%, %0d flits read so far",
             phase, append_percent, grant_percent, vc_limit, max_length, short_percent, reads);
  endtask

  // Read a case file of lines "cycle vc H|B length grant"
  task automatic read_case(string path);
    int file;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file)) begin
      int cycle;
      int vc;
      int length;
      string mark;
      string grant;
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      if ($sscanf(line, "%d %d %s %d %s", cycle, vc, mark, length, grant) != 5) begin
        fail($sformatf("unparsed case line: %s", line));
        continue;
      end
      case_vc.push_back(vc);
      case_head.push_back(mark == "H");
      case_length.push_back(length);
      case_grant.push_back(grant == "-" ? -1 : grant.atoi());
    end
    $fclose(file);
  endtask

  // Run one cycle with the given append
  task automatic step(bit valid, int vc, bit head, int length);
    decide_read();
    append_valid = valid;
    append_vc = 2'(vc);
    append_head = head;
    append_short = 1'b0;
    close_valid = 1'b0;
    append_record = '0;
    append_record.output_port = 3'(vc);
    append_record.length = 3'(length);
    #1;
    check_outputs();
    seen_request = request_valid;
    seen_record = request_record;
    seen_waiting = flit_waiting;
    count_bypasses();
    update_model();
    @(negedge clk);
  endtask

  // Replay a case with all but four slots parked on the last VC
  task automatic run_case(string path);
    int parked;
    read_case(path);
    case_mode = 1'b1;
    parked = SLOTS - 4;
    $display("case %s: %0d cycles after %0d one-flit packets parked on VC %0d", path, case_vc.size(), parked, NUM_VCS - 1);
    for (int k = 0; k < parked; k++)
      step(1'b1, NUM_VCS - 1, 1'b1, 1);
    for (int c = 0; c < case_vc.size(); c++) begin
      int available;
      bit valid;
      available = 64 - used_slots - owed_slots;
      valid = !case_head[c] || case_length[c] <= available;
      if (!valid)
        $display("cycle %0d: head of VC %0d does not fit in %0d slots, dropped", c + 1, case_vc[c], available);
      step(valid, case_vc[c], case_head[c], case_length[c]);
      forced_grant = case_grant[c];
      $display("cycle %0d: %0d slots in use, requests %b", c + 1, used_slots, seen_request);
    end
    forced_grant = -1;
    case_mode = 1'b0;
    grant_percent = 100;
    for (int k = 0; k < 200; k++)
      step(1'b0, 0, 1'b0, 1);
    for (int v = 0; v < NUM_VCS; v++)
      if (stored_flits[v].size() != 0)
        fail($sformatf("VC %0d kept %0d flits", v, stored_flits[v].size()));
    $display("%0d flits appended, %0d read", appends, reads);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    string path;
    void'($urandom(SEED));
    if ($value$plusargs("case=%s", path)) begin
      repeat (3) @(negedge clk);
      rst = 1'b0;
      run_case(path);
    end else
      run_random();
  end

  // Run random traffic in phases
  task automatic run_random();
    $display("buffer manager test, NUM_VCS %0d, %0d cycles", NUM_VCS, CYCLES);
    set_phase(0);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle % 2000 == 0 && cycle > 0)
        set_phase(cycle / 2000);
      decide_read();
      drive_append();
      #1;
      check_outputs();
      seen_request = request_valid;
      seen_record = request_record;
      seen_waiting = flit_waiting;
      count_bypasses();
      update_model();
      if (stream_phase && cycle % 2000 >= 100) begin
        stream_cycles++;
        stream_reads += int'(read_valid);
      end
      @(negedge clk);
    end
    $display("%0d flits appended, %0d read, buffer full in %0d cycles", appends, reads, full_hits);
    $display("one-VC one-flit stream: %0d reads in %0d cycles", stream_reads, stream_cycles);
    $display("bypasses: pop from empty %0d, pop of single %0d, read of single %0d, look-ahead from link array %0d",
             hits_empty_pop, hits_single_pop, hits_single_read, hits_link);
    $display("short packets: %0d early tails, %0d cut with flits stored, %0d cut after their last read, %0d filler reads",
             early_tails, closes_stored, closes_drained, filler_reads);
    if (early_tails == 0 || closes_stored == 0 || closes_drained == 0 || filler_reads == 0)
      fail("a short packet case was never exercised");
    if (full_hits == 0)
      fail("the buffer never filled");
    if (hits_empty_pop == 0 || hits_single_pop == 0 || hits_single_read == 0 || hits_link == 0)
      fail("a bypass was never exercised");
    if (stream_reads < stream_cycles)
      fail("one-flit packets on one VC did not read every cycle");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  endtask

endmodule
