// Allocator and output ports test

module tb_allocator;
  import rtr_pkg::*;

  parameter int NUM_VCS = 4;
  parameter int SEED = 1;

  localparam int CLASS_ONE_FIRST = class_one_first(NUM_VCS);
  localparam int INPUT_SLOTS = 64;
  localparam int INPUT_RESERVED = 5;
  localparam int RING = 128;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Allocator ports
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] first_valid;
  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] first_record;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] second_valid;
  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] second_record;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] filling;
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] flit_waiting;
  logic [NUM_PORTS-1:0] read_valid;
  logic [NUM_PORTS-1:0] read_head;
  logic [NUM_PORTS-1:0][1:0] read_vc;
  logic [NUM_PORTS-1:0] read_tail;
  logic [NUM_PORTS-1:0][1:0][2:0] room_length;
  logic [NUM_PORTS-1:0] output_ready;
  logic [NUM_PORTS-1:0] output_ready_next;
  logic [NUM_PORTS-1:0] assign_valid;
  logic [NUM_PORTS-1:0] assign_class;
  logic [NUM_PORTS-1:0][2:0] assign_length;
  logic [NUM_PORTS-1:0] send_valid;
  logic [NUM_PORTS-1:0] send_head;
  logic [NUM_PORTS-1:0] send_tail;
  logic [NUM_PORTS-1:0][NUM_PORTS-1:0] send_select;

  // Output port pins
  credit_limit_t [NUM_PORTS-1:0] limit;
  logic [NUM_PORTS-1:0] tx_credit;
  logic [NUM_PORTS-1:0][1:0] tx_credit_vc;
  logic [NUM_PORTS-1:0] tx_ready;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] read_data;
  logic [NUM_PORTS-1:0] tx_valid;
  logic [NUM_PORTS-1:0] tx_head;
  logic [NUM_PORTS-1:0] tx_tail;
  logic [NUM_PORTS-1:0][1:0] tx_vc;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] tx_data;
  logic [NUM_PORTS-1:0] error_credit;

  rtr_allocator #(
    .NUM_VCS(NUM_VCS)
  ) dut (
    .clk(clk),
    .rst(rst),
    .first_valid(first_valid),
    .first_record(first_record),
    .second_valid(second_valid),
    .second_record(second_record),
    .filling_next(filling),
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

  // The allocator registers each output's link state from the port's figure for the next cycle;
  // the checks below read that register.
  assign output_ready = dut.output_ready;

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output
    rtr_output_port #(
      .PORT(o),
      .NUM_VCS(NUM_VCS)
    ) u_output (
      .clk(clk),
      .rst(rst),
      .scan_en(1'b0),
      .limit(limit[o]),
      .tx_credit(tx_credit[o]),
      .tx_credit_vc(tx_credit_vc[o]),
      .tx_ready(tx_ready[o]),
      .link_ready_next(output_ready_next[o]),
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

  // Flit as stored in an input buffer
  typedef struct packed {
    int id;
    int index;
    int length;
    int target;
    int packet_class;
    int source;
    int vc;
    int arrived;
  } flit_t;

  // Input buffers as rings with a count of entries
  // Rings are used instead of queues, because Verilator 5.046 returned wrong entries from
  // queues of packed structs held in unpacked arrays.
  flit_t stored [NUM_PORTS][NUM_VCS][RING];
  int stored_first [NUM_PORTS][NUM_VCS];
  int stored_count [NUM_PORTS][NUM_VCS];
  flit_t ungranted [NUM_PORTS][NUM_VCS][RING];
  int ungranted_first [NUM_PORTS][NUM_VCS];
  int ungranted_count [NUM_PORTS][NUM_VCS];
  int input_occupancy [NUM_PORTS][NUM_VCS];
  flit_t head_taken [NUM_PORTS][NUM_VCS];

  // Packet each VC offers in this cycle, as the allocator selects it
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] request_valid;
  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] request_record;
  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] read_next;

  // Upstream senders
  int sending_left [NUM_PORTS];
  flit_t sending [NUM_PORTS];
  int next_id;
  int offered;

  // Downstream receivers
  int open_id [NUM_PORTS][4];
  int open_next [NUM_PORTS][4];
  int output_packet [NUM_PORTS];
  int held [NUM_PORTS];
  int credit_due [NUM_PORTS][RING];
  int credit_vc_due [NUM_PORTS][RING];
  int credit_first [NUM_PORTS];
  int credit_count [NUM_PORTS];
  int last_id [NUM_PORTS][NUM_VCS];
  int delivered;
  int delivered_flits [NUM_PORTS];

  // Traffic knobs
  string mode;
  int permutation_shift;
  int fixed_vc;
  int fixed_length;
  int fixed_class;
  int send_percent;
  int gap_percent;
  int credit_delay;
  int slow_output;
  int slow_spacing;
  bit sources_on;
  bit source_enable [NUM_PORTS];

  int cycle;
  int errors;

  // Timing probes
  int head_visible [int];
  int head_read [int];
  int head_sent [int];
  int worst_grant_wait;
  int worst_read_to_pin;

  // Room holds: cycles each held packet has had room without a grant
  int room_wait [NUM_PORTS][2];
  int worst_room_wait;
  int longest_room_wait;
  int holds_seen;
  int held_grants;
  bit check_room_bound;

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic logic [FLIT_BITS-1:0] encode(flit_t f);
    logic [FLIT_BITS-1:0] data;
    data = '0;
    data[31:0] = 32'(f.id);
    data[39:32] = 8'(f.index);
    data[47:40] = 8'(f.length);
    data[55:48] = 8'(f.target);
    data[63:56] = 8'(f.packet_class);
    data[71:64] = 8'(f.source);
    data[79:72] = 8'(f.vc);
    data[127:96] = 32'hC0DE_0000 | 32'(f.index);
    return data;
  endfunction

  function automatic int class_of(int v);
    return (v >= CLASS_ONE_FIRST) ? 1 : 0;
  endfunction

  // Room rule of the input buffers, as the upstream side keeps it
  function automatic bit input_room(int p, int v, int length);
    int shared_free;
    int above_now;
    int above_next;
    shared_free = INPUT_SLOTS - NUM_VCS * INPUT_RESERVED;
    for (int u = 0; u < NUM_VCS; u++) begin
      if (input_occupancy[p][u] > INPUT_RESERVED) begin
        shared_free -= input_occupancy[p][u] - INPUT_RESERVED;
      end
    end
    if (input_occupancy[p][v] + length <= INPUT_RESERVED) begin
      return 1'b1;
    end
    above_now = input_occupancy[p][v] > INPUT_RESERVED ? input_occupancy[p][v] - INPUT_RESERVED : 0;
    above_next = input_occupancy[p][v] + length - INPUT_RESERVED;
    return above_next - above_now <= shared_free;
  endfunction

  // Take the reads of this cycle from the input buffers
  task automatic serve_reads();
    flit_t f;
    int v;
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_next[p] = '0;
      if (read_valid[p]) begin
        v = int'(read_vc[p]);
        if (v >= NUM_VCS || stored_count[p][v] == 0) begin
          fail($sformatf("input %0d reads VC %0d with nothing stored", p, v));
          continue;
        end
        f = stored[p][v][stored_first[p][v]];
        stored_first[p][v] = (stored_first[p][v] + 1) % RING;
        stored_count[p][v]--;
        if (f.arrived >= cycle) begin
          fail($sformatf("input %0d reads a flit before it is stored", p));
        end
        if (read_head[p] != (f.index == 0)) begin
          fail($sformatf("input %0d read_head %0d on flit %0d of packet %0d", p, read_head[p], f.index, f.id));
        end
        if (read_tail[p] != (f.index == f.length - 1)) begin
          fail($sformatf("input %0d read_tail %0d on flit %0d of packet %0d", p, read_tail[p], f.index, f.id));
        end
        if (f.index == 0) begin
          if (ungranted_count[p][v] == 0 || ungranted[p][v][ungranted_first[p][v]].id != f.id) begin
            fail($sformatf("input %0d grants packet %0d out of order", p, f.id));
          end else begin
            head_taken[p][v] = ungranted[p][v][ungranted_first[p][v]];
            ungranted_first[p][v] = (ungranted_first[p][v] + 1) % RING;
            ungranted_count[p][v]--;
          end
          head_read[f.id] = cycle;
        end
        input_occupancy[p][v]--;
        read_next[p] = encode(f);
      end
    end
  endtask

  function automatic route_record_t record_of(flit_t f);
    route_record_t record;
    record.output_port = 3'(f.target);
    record.output_class = 1'(f.packet_class);
    record.length = 3'(f.length);
    return record;
  endfunction

  // Show the two oldest ungranted packets of every VC, as the buffer manager does
  // In a cycle that reads a head the granted packet is still first, and the oldest one left is second.
  task automatic drive_requests();
    flit_t f;
    bit taken;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        request_valid[p][v] = ungranted_count[p][v] > 0;
        request_record[p][v] = '0;
        if (request_valid[p][v]) begin
          f = ungranted[p][v][ungranted_first[p][v]];
          request_record[p][v] = record_of(f);
          if (!head_visible.exists(f.id)) begin
            head_visible[f.id] = cycle;
          end
        end
        taken = read_valid[p] && read_head[p] && int'(read_vc[p]) == v;
        if (taken) begin
          first_valid[p][v] = 1'b1;
          first_record[p][v] = record_of(head_taken[p][v]);
          second_valid[p][v] = request_valid[p][v];
          second_record[p][v] = request_record[p][v];
        end else begin
          first_valid[p][v] = request_valid[p][v];
          first_record[p][v] = request_record[p][v];
          second_valid[p][v] = ungranted_count[p][v] > 1;
          second_record[p][v] = '0;
          if (second_valid[p][v]) begin
            second_record[p][v] = record_of(ungranted[p][v][(ungranted_first[p][v] + 1) % RING]);
          end
        end
      end
    end
  endtask

  // Choose the output of a new packet
  function automatic int pick_target(int p);
    if (mode == "permutation") begin
      return (p + permutation_shift) % NUM_PORTS;
    end
    if (mode == "hotspot") begin
      return 0;
    end
    if (mode == "warm" && $urandom % 2 == 0) begin
      return 0;
    end
    return int'($urandom % NUM_PORTS);
  endfunction

  // Send one flit per input from the upstream side
  task automatic drive_arrivals();
    flit_t f;
    int best;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (sending_left[p] == 0 && sources_on && source_enable[p] && int'($urandom % 100) < send_percent) begin
        f.id = next_id;
        f.index = 0;
        f.length = fixed_length > 0 ? fixed_length : 1 + int'($urandom % MAX_LENGTH);
        f.target = pick_target(p);
        f.packet_class = fixed_class >= 0 ? fixed_class : int'($urandom % 2);
        f.source = p;
        best = -1;
        for (int v = 0; v < NUM_VCS; v++) begin
          if ((fixed_vc < 0 || v == fixed_vc) && input_room(p, v, f.length)) begin
            if (best < 0 || input_occupancy[p][v] < input_occupancy[p][best]) begin
              best = v;
            end
          end
        end
        if (best >= 0) begin
          f.vc = best;
          input_occupancy[p][best] += f.length;
          sending[p] = f;
          sending_left[p] = f.length;
          next_id++;
          offered++;
        end
      end
      if (sending_left[p] > 0 && (sending[p].index == 0 || int'($urandom % 100) >= gap_percent)) begin
        f = sending[p];
        f.arrived = cycle;
        stored[p][f.vc][(stored_first[p][f.vc] + stored_count[p][f.vc]) % RING] = f;
        stored_count[p][f.vc]++;
        if (f.index == 0) begin
          ungranted[p][f.vc][(ungranted_first[p][f.vc] + ungranted_count[p][f.vc]) % RING] = f;
          ungranted_count[p][f.vc]++;
        end
        sending[p].index++;
        sending_left[p]--;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        flit_waiting[p][v] = stored_count[p][v] > 0;
      end
    end
  endtask

  // Check what leaves every output and return its credits
  task automatic receive();
    int id;
    int index;
    int length;
    int target;
    int packet_class;
    int source;
    int in_vc;
    int v;
    int delay;
    int last;
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (error_credit[o]) begin
        fail($sformatf("output %0d refuses a credit", o));
      end
      if (!tx_valid[o]) begin
        continue;
      end
      id = int'(tx_data[o][31:0]);
      index = int'(tx_data[o][39:32]);
      length = int'(tx_data[o][47:40]);
      target = int'(tx_data[o][55:48]);
      packet_class = int'(tx_data[o][63:56]);
      source = int'(tx_data[o][71:64]);
      in_vc = int'(tx_data[o][79:72]);
      v = int'(tx_vc[o]);
      delivered_flits[o]++;
      if (tx_data[o][127:96] != (32'hC0DE_0000 | 32'(index))) begin
        fail($sformatf("output %0d sends data that no input read", o));
        continue;
      end
      if (target != o) begin
        fail($sformatf("packet %0d for output %0d leaves on output %0d", id, target, o));
      end
      if (v >= NUM_VCS || class_of(v) != packet_class) begin
        fail($sformatf("packet %0d of class %0d leaves on VC %0d", id, packet_class, v));
      end
      if (tx_head[o] != (index == 0) || tx_tail[o] != (index == length - 1)) begin
        fail($sformatf("packet %0d flit %0d of %0d has marks %0d%0d, data %h", id, index, length, tx_head[o], tx_tail[o], tx_data[o]));
      end
      if (index == 0) begin
        if (output_packet[o] >= 0) begin
          fail($sformatf("output %0d starts packet %0d inside packet %0d", o, id, output_packet[o]));
        end
        if (id <= last_id[source][in_vc]) begin
          fail($sformatf("packet %0d of input %0d VC %0d leaves after packet %0d", id, source, in_vc, last_id[source][in_vc]));
        end
        last_id[source][in_vc] = id;
        head_sent[id] = cycle;
        output_packet[o] = id;
        open_id[o][v] = id;
        open_next[o][v] = 0;
      end
      if (id != output_packet[o] || id != open_id[o][v] || index != open_next[o][v]) begin
        fail($sformatf("output %0d VC %0d sends flit %0d of packet %0d out of order", o, v, index, id));
      end
      open_next[o][v]++;
      if (index == length - 1) begin
        output_packet[o] = -1;
        delivered++;
      end
      held[o]++;
      if (held[o] > int'(limit[o].total)) begin
        fail($sformatf("output %0d overfills its downstream buffer", o));
      end
      delay = credit_delay + int'($urandom % 3);
      last = (credit_first[o] + credit_count[o] + RING - 1) % RING;
      if (credit_count[o] > 0 && o == slow_output && credit_due[o][last] + slow_spacing > cycle + delay) begin
        delay = credit_due[o][last] + slow_spacing - cycle;
      end
      if (credit_count[o] > 0 && credit_due[o][last] > cycle + delay) begin
        delay = credit_due[o][last] - cycle;
      end
      credit_due[o][(credit_first[o] + credit_count[o]) % RING] = cycle + delay;
      credit_vc_due[o][(credit_first[o] + credit_count[o]) % RING] = v;
      credit_count[o]++;
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      tx_credit[o] = 1'b0;
      tx_credit_vc[o] = '0;
      if (credit_count[o] > 0 && credit_due[o][credit_first[o]] <= cycle) begin
        tx_credit[o] = 1'b1;
        tx_credit_vc[o] = 2'(credit_vc_due[o][credit_first[o]]);
        credit_first[o] = (credit_first[o] + 1) % RING;
        credit_count[o]--;
        held[o]--;
      end
    end
  endtask

  // Check the room holds of this cycle
  // While a hold stands, its output and class grant only the held packet. Once that packet has room,
  // its output is ready and no packet with gaps is in flight, it must be granted within the bound.
  task automatic check_holds();
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (assign_valid[o] && !output_ready[o]) begin
        fail($sformatf("output %0d granted while its link is down", o));
      end
      for (int c = 0; c < 2; c++) begin
        int p;
        int v;
        bit active;
        active = dut.hold_active[o][c];
        p = -1;
        v = -1;
        for (int q = 0; q < NUM_PORTS; q++) begin
          if (dut.hold_port[o][c][q]) begin
            p = q;
          end
        end
        for (int u = 0; u < NUM_VCS; u++) begin
          if (dut.hold_vc[o][c][u]) begin
            v = u;
          end
        end
        if (dut.hold_set[o][c]) begin
          holds_seen++;
        end
        if (!active) begin
          room_wait[o][c] = 0;
          continue;
        end
        if (p < 0 || v < 0 || !request_valid[p][v] || int'(request_record[p][v].output_port) != o
            || int'(request_record[p][v].output_class) != c) begin
          fail($sformatf("output %0d class %0d holds for input %0d VC %0d, which does not wait for it", o, c, p, v));
          continue;
        end
        if (assign_valid[o] && int'(assign_class[o]) == c) begin
          if (!dut.output_grant[o][p] || !dut.vc_pick[p][v]) begin
            fail($sformatf("output %0d class %0d grants another packet while it holds for input %0d VC %0d", o, c, p, v));
          end
          held_grants++;
          if (room_wait[o][c] > worst_room_wait) begin
            worst_room_wait = room_wait[o][c];
          end
          if (room_wait[o][c] > longest_room_wait) begin
            longest_room_wait = room_wait[o][c];
          end
          room_wait[o][c] = 0;
        end else if (output_ready[o] && room_length[o][c] >= request_record[p][v].length && check_room_bound) begin
          room_wait[o][c]++;
          if (room_wait[o][c] > 9 * NUM_VCS) begin
            fail($sformatf("output %0d class %0d: held packet of input %0d VC %0d not granted %0d cycles after its room",
                           o, c, p, v, room_wait[o][c]));
          end
        end else begin
          room_wait[o][c] = 0;
        end
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    read_data = read_next;
    serve_reads();
    drive_requests();
    drive_arrivals();
    receive();
    #1;
    check_holds();
  endtask

  task automatic reset_all();
    rst = 1'b1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        stored_first[p][v] = 0;
        stored_count[p][v] = 0;
        ungranted_first[p][v] = 0;
        ungranted_count[p][v] = 0;
        input_occupancy[p][v] = 0;
        last_id[p][v] = -1;
      end
      for (int v = 0; v < 4; v++) begin
        open_id[p][v] = -1;
        open_next[p][v] = 0;
      end
      sending_left[p] = 0;
      output_packet[p] = -1;
      held[p] = 0;
      credit_first[p] = 0;
      credit_count[p] = 0;
      delivered_flits[p] = 0;
      limit[p] = LIMIT_DEFAULT;
      tx_ready[p] = 1'b1;
      room_wait[p][0] = 0;
      room_wait[p][1] = 0;
    end
    request_valid = '0;
    request_record = '0;
    first_valid = '0;
    first_record = '0;
    second_valid = '0;
    second_record = '0;
    filling = '0;
    flit_waiting = '0;
    read_data = '0;
    tx_credit = '0;
    tx_credit_vc = '0;
    head_visible.delete();
    head_read.delete();
    head_sent.delete();
    offered = 0;
    delivered = 0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  // Run until every offered packet has left
  task automatic drain(string name);
    int limit_cycles;
    sources_on = 1'b0;
    limit_cycles = cycle + 20000;
    while (sending_left.sum() > 0 || delivered < offered || held.sum() > 0) begin
      step();
      if (cycle > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d packets delivered, %0d credits owed", name, delivered, offered, held.sum()));
        break;
      end
    end
    repeat (3) step();
    for (int o = 0; o < NUM_PORTS; o++) begin
      if (room_length[o][0] != 3'd5 || room_length[o][1] != 3'd5) begin
        fail($sformatf("%s: output %0d has no full room after the drain", name, o));
      end
    end
  endtask

  // Measure the flits per cycle of every output
  task automatic measure(string name, int warm_up, int window, output real lowest, output real mean);
    int start [NUM_PORTS];
    real rate;
    repeat (warm_up) step();
    for (int o = 0; o < NUM_PORTS; o++) begin
      start[o] = delivered_flits[o];
    end
    repeat (window) step();
    lowest = 1.0;
    mean = 0.0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      rate = real'(delivered_flits[o] - start[o]) / real'(window);
      mean += rate / NUM_PORTS;
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    $display("  %s: lowest %0.3f, mean %0.3f flits per cycle per output", name, lowest, mean);
  endtask

  task automatic set_traffic(string new_mode, int vc, int length, int packet_class, int gaps);
    mode = new_mode;
    fixed_vc = vc;
    fixed_length = length;
    fixed_class = packet_class;
    gap_percent = gaps;
    send_percent = 100;
    credit_delay = 3;
    slow_output = -1;
    slow_spacing = 0;
    sources_on = 1'b1;
    check_room_bound = gaps == 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      source_enable[p] = 1'b1;
    end
  endtask

  initial begin
    real lowest;
    real mean;
    int id;
    int wait_cycles;

    $display("allocator test, NUM_VCS = %0d, seed %0d", NUM_VCS, SEED);
    void'($urandom(SEED));
    cycle = 0;
    errors = 0;
    next_id = 0;

    // Zero load: one packet at a time from every input to every output
    $display("phase zero load");
    reset_all();
    set_traffic("single", -1, 0, -1, 0);
    sources_on = 1'b0;
    worst_grant_wait = 0;
    worst_read_to_pin = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        id = next_id;
        sending[p] = '{id: id, index: 0, length: 1 + (p + o) % MAX_LENGTH, target: o, packet_class: (p + o) % 2,
                       source: p, vc: (p + o) % NUM_VCS, arrived: 0};
        input_occupancy[p][sending[p].vc] += sending[p].length;
        sending_left[p] = sending[p].length;
        next_id++;
        offered++;
        drain("zero load");
        if (head_read[id] - head_visible[id] > worst_grant_wait) begin
          worst_grant_wait = head_read[id] - head_visible[id];
        end
        if (head_sent[id] - head_read[id] > worst_read_to_pin) begin
          worst_read_to_pin = head_sent[id] - head_read[id];
        end
      end
    end
    $display("  request to head read %0d cycles, head read to output pins %0d cycles", worst_grant_wait, worst_read_to_pin);
    if (worst_grant_wait != 1 || worst_read_to_pin != 2) begin
      fail("zero-load timing differs from one cycle to the grant and two to the pins");
    end

    // One-flit packets on one VC, each input to its own output
    $display("phase permutation, one-flit packets on VC 0");
    for (int shift = 0; shift < NUM_PORTS; shift += 3) begin
      reset_all();
      set_traffic("permutation", 0, 1, -1, 0);
      permutation_shift = shift;
      measure($sformatf("shift %0d", shift), 50, 1000, lowest, mean);
      if (lowest < 1.0) begin
        fail("permutation traffic below one flit per cycle");
      end
      drain("permutation");
    end

    $display("phase permutation, mixed packets on every VC");
    reset_all();
    set_traffic("permutation", -1, 0, -1, 0);
    permutation_shift = 2;
    measure("shift 2", 100, 2000, lowest, mean);
    if (lowest < 1.0) begin
      fail("permutation traffic below one flit per cycle");
    end
    drain("permutation");

    $display("phase uniform random at saturation");
    reset_all();
    set_traffic("uniform", -1, 0, -1, 0);
    measure("uniform", 500, 5000, lowest, mean);
    if (mean < 0.6) begin
      fail("uniform random traffic below 0.6 flit per cycle per output");
    end
    drain("uniform");

    $display("phase uniform random with gaps inside packets and slow credits");
    reset_all();
    set_traffic("uniform", -1, 0, -1, 30);
    credit_delay = 40;
    measure("gaps and slow credits", 200, 3000, lowest, mean);
    drain("gaps");

    // Half the packets to one output with slow credits, so that holds meet busy inputs and outputs
    $display("phase holds under load");
    reset_all();
    set_traffic("warm", -1, 0, -1, 0);
    slow_output = 0;
    slow_spacing = 2;
    worst_room_wait = 0;
    measure("warm output", 200, 5000, lowest, mean);
    drain("holds under load");
    $display("  held packets granted at most %0d cycles after their room", worst_room_wait);
    worst_room_wait = 0;

    // A long packet behind a stream of short ones at an output with slow credits
    $display("phase long packet against short ones");
    reset_all();
    set_traffic("hotspot", 0, 1, 0, 0);
    slow_output = 0;
    slow_spacing = 4;
    source_enable[0] = 1'b0;
    source_enable[1] = 1'b0;
    repeat (300) step();
    $display("  output 0 has room for %0d flits in class 0 before the long packet", room_length[0][0]);
    if (room_length[0][0] >= 3'(MAX_LENGTH)) begin
      fail("the short packets leave room for a long one, so the case is not tested");
    end
    id = next_id;
    sending[1] = '{id: id, index: 0, length: MAX_LENGTH, target: 0, packet_class: 0, source: 1, vc: NUM_VCS - 1, arrived: 0};
    sending_left[1] = MAX_LENGTH;
    input_occupancy[1][NUM_VCS - 1] += MAX_LENGTH;
    next_id++;
    offered++;
    wait_cycles = 0;
    while (!head_read.exists(id) && wait_cycles < 2000) begin
      step();
      wait_cycles++;
    end
    $display("  five-flit packet granted after %0d cycles", wait_cycles);
    if (wait_cycles > 200) begin
      fail("long packet starved behind short packets");
    end
    $display("  held packet granted at most %0d cycles after its room", worst_room_wait);
    if (worst_room_wait > 9) begin
      fail("a lone held packet waited more than 9 cycles after its room");
    end
    drain("long packet");

    // A packet waits while its output's link is down and leaves 4 cycles after the partner's ready rises
    $display("phase link ready");
    reset_all();
    set_traffic("single", -1, 0, -1, 0);
    sources_on = 1'b0;
    tx_ready[0] = 1'b0;
    repeat (10) step();
    id = next_id;
    sending[1] = '{id: id, index: 0, length: 3, target: 0, packet_class: 0, source: 1, vc: 0, arrived: 0};
    sending_left[1] = 3;
    input_occupancy[1][0] += 3;
    next_id++;
    offered++;
    repeat (30) step();
    if (head_sent.exists(id)) begin
      fail("a packet left on an output whose link is down");
    end
    tx_ready[0] = 1'b1;
    wait_cycles = cycle;
    drain("link ready");
    $display("  head left %0d cycles after the partner's ready rose", head_sent[id] - wait_cycles);
    if (head_sent[id] - wait_cycles != 4) begin
      fail("head did not leave 4 cycles after the partner's ready rose");
    end

    $display("room holds set %0d, held packets granted %0d, longest wait after room %0d cycles", holds_seen, held_grants,
             longest_room_wait);
    if (holds_seen == 0 || held_grants == 0) begin
      fail("no room hold exercised");
    end

    if (errors == 0) begin
      $display("PASS allocator, NUM_VCS = %0d", NUM_VCS);
    end else begin
      $display("FAIL allocator, NUM_VCS = %0d, %0d errors", NUM_VCS, errors);
    end
    $finish;
  end

endmodule
