// Router bench agents

package rtr_tb_pkg;

  import rtr_model_pkg::*;

  // Head latency of the specification, also taken for a late body flit
  localparam int HEAD_LATENCY = 5;

  // Credit bounds. A freed slot is due 2 cycles after its read, which is at least a cycle before the flit is on the
  // output pins. No bound is set for a discarded flit, so 4 cycles after it was on the input pins is taken.
  localparam int FREED_CREDIT_DELAY = 1;
  localparam int DISCARD_CREDIT_DELAY = 4;
  localparam int EARLY_CREDIT_WINDOW = 3;

  // Window of credits that a grant may or may not have seen, counted back from the head on the output pins
  localparam int SEEN_CREDIT_AGE = 8;
  localparam int UNSEEN_CREDIT_AGE = 2;

  // Cycles from a partner's ready on the tx_ready pin to the first head that it lets onto the output pins, and the
  // cycles that an output stays down after the last flit that it sent while its partner was not ready
  localparam int READY_LATENCY = 4;
  localparam int QUIET_CYCLES = 8;

  // Cycles from the room test's first showing room for a held packet to its grant, at most
  localparam int HOLD_GRANT_CYCLES = 9;

  // Cycles from a flit on a partner's input pins to the credit of its discard
  localparam int PARTNER_DISCARD_DELAY = 3;

  localparam int MAX_FLITS = 8;

  typedef struct packed {
    logic         valid;
    logic         head;
    logic         tail;
    logic [1:0]   vc;
    logic [127:0] data;
  } flit_t;

  // Small xorshift generator, independent of the simulator's seeding
  class rtr_random;
    logic [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  class rtr_packet;
    int id;
    int input_port;
    int vc;
    int input_class;
    int length;
    int flit_count;
    logic [127:0] flit[MAX_FLITS];
    bit head_mark[MAX_FLITS];
    bit tail_mark[MAX_FLITS];
    int offer_cycle[MAX_FLITS];
    int out_cycle[MAX_FLITS];
    route_t route;
    bit overflow;
    bit ignore_room;
    bit expect_delivery;
    bit sent;
    bit delivered;
    int serial;
    int position;
    int output_vc;

    // flits the output must send
    int stored;
    logic [127:0] expected[MAX_FLITS];
    int arrival[MAX_FLITS];
    bit filler[MAX_FLITS];

    function new();
      id = 0;
      input_port = 0;
      vc = -1;
      input_class = 0;
      length = 1;
      flit_count = 1;
      route = '0;
      overflow = 0;
      ignore_room = 0;
      expect_delivery = 0;
      sent = 0;
      delivered = 0;
      serial = 0;
      position = -1;
      output_vc = -1;
      stored = 0;
      for (int k = 0; k < MAX_FLITS; k++) begin
        flit[k] = '0;
        head_mark[k] = 0;
        tail_mark[k] = 0;
        offer_cycle[k] = -1;
        out_cycle[k] = -1;
        expected[k] = '0;
        arrival[k] = -1;
        filler[k] = 0;
      end
    endfunction
  endclass

  typedef class rtr_sender;
  typedef class rtr_receiver;

  class rtr_scoreboard;
    int cycle;
    int num_vcs;
    int failures;
    int max_failures;
    rtr_random random;
    node_config_t configuration;
    config_copy registers;
    rtr_packet packets[int];
    int next_id;
    packet_order order;
    input_framing framing[NUM_PORTS];
    rtr_sender senders[NUM_PORTS];
    rtr_receiver receivers[NUM_PORTS];
    int last_tail_cycle[NUM_PORTS][MAX_VCS];
    rtr_packet open_packet[NUM_PORTS][MAX_VCS];

    // checking state
    bit checking;
    bit outputs_allowed;
    bit credits_allowed;
    bit exact_latency;
    int max_head_latency;
    int expected_packets;
    int delivered_packets;
    int delivered_flits;

    // throughput window
    int window_start;
    int window_end;

    // input ready state
    bit inputs_ready;
    int ready_rise_cycle;

    function new(int vcs, int seed);
      cycle = 0;
      num_vcs = vcs;
      failures = 0;
      max_failures = 20;
      random = new(seed);
      configuration = CONFIG_DEFAULT;
      registers = new();
      next_id = 1;
      order = new();
      for (int p = 0; p < NUM_PORTS; p++) begin
        framing[p] = new(vcs);
        for (int v = 0; v < MAX_VCS; v++) begin
          last_tail_cycle[p][v] = -1;
          open_packet[p][v] = null;
        end
      end
      inputs_ready = 0;
      ready_rise_cycle = -1;
      checking = 0;
      outputs_allowed = 0;
      credits_allowed = 0;
      exact_latency = 0;
      max_head_latency = 0;
      expected_packets = 0;
      delivered_packets = 0;
      delivered_flits = 0;
      window_start = -1;
      window_end = -1;
    endfunction

    function void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      if (failures >= max_failures) begin
        $display("BENCH FAIL: stopping after %0d failures", failures);
        $finish;
      end
    endfunction

    function bit in_window();
      return window_start >= 0 && cycle >= window_start && cycle < window_end;
    endfunction

    // Pick a destination that routes to the given output from this node, or return 0
    function bit pick_destination(int output_port, output logic [11:0] destination);
      int dimension;
      int size;
      int distance;
      int low;
      int high;
      destination = {configuration.node[2][3:0], configuration.node[1][3:0], configuration.node[0][3:0]};
      if (output_port == PORT_LOCAL)
        return 1;
      dimension = output_port / 2;
      size = int'(configuration.size[dimension]);
      if (output_port % 2 == 0) begin
        low = 1;
        high = size / 2;
      end else begin
        low = size / 2 + 1;
        high = size - 1;
      end
      if (high < low)
        return 0;
      distance = random.between(low, high);
      destination[4*dimension +: 4] = 4'((int'(configuration.node[dimension]) + distance) % size);
      for (int d = dimension + 1; d < 3; d++)
        destination[4*d +: 4] = 4'(random.below(int'(configuration.size[d])));
      return 1;
    endfunction

    // Build a well-formed packet with its expected route
    function rtr_packet make_packet(int input_port, logic [11:0] destination, int length, int vc, int input_class);
      rtr_packet packet = new();
      packet.id = next_id++;
      packet.input_port = input_port;
      packet.length = length;
      packet.flit_count = length;
      packet.vc = vc;
      packet.input_class = (vc >= 0) ? vc_class(vc, num_vcs) : input_class;
      for (int k = 0; k < MAX_FLITS; k++) begin
        packet.flit[k] = random.wide();
        packet.flit[k][127:96] = packet.id;
        packet.flit[k][95:93] = 3'(k);
        packet.head_mark[k] = (k == 0);
        packet.tail_mark[k] = (k == length - 1);
      end
      packet.flit[0][11:0] = destination;
      packet.flit[0][14:12] = 3'(length);
      packet.route = route(configuration, input_port, packet.input_class, packet.flit[0]);
      packets[packet.id] = packet;
      return packet;
    endfunction

    // Build a packet for one output, or null when no destination reaches it
    function rtr_packet packet_to(int input_port, int output_port, int length, int vc, int input_class);
      logic [11:0] destination;
      rtr_packet packet;
      if (!pick_destination(output_port, destination))
        return null;
      packet = make_packet(input_port, destination, length, vc, input_class);
      if (int'(packet.route.output_port) != output_port)
        fail($sformatf("bench: destination %h does not route to output %0d", destination, output_port));
      return packet;
    endfunction

    // Note a flit that left the router, for the credit check of its input
    extern function void flit_left(rtr_packet packet, int index);
    extern function void head_stored(int port, int vc, logic [127:0] data);
    extern function void body_stored(int port, int vc, logic [127:0] data);
    extern function void close_packet(int port, int vc, int fillers);
    extern function int undelivered();
    extern function void check_blocked(int output_port);
  endclass

  class rtr_sender;
    rtr_scoreboard board;
    int port;
    int num_vcs;
    rtr_packet queue[$];
    rtr_packet script[$];
    rtr_packet active[MAX_VCS];
    int next_flit[MAX_VCS];
    int occupancy[MAX_VCS];
    limit_t limit;
    bit interleave;
    int gap_percent;

    // packet generator, used when the queue runs empty
    bit generate_on;
    int generate_output;
    int generate_length;
    int generate_vc;
    int generate_class;
    int serial;

    // probe flits while the input is not ready
    bit probe;
    int probe_output;

    // credit checks
    int obligations[MAX_VCS];
    int early_cycle[$];
    int early_vc[$];
    int due[$];
    int credits_received;
    int credits_required;
    int credit_backlog;

    function new(rtr_scoreboard scoreboard, int port_number);
      board = scoreboard;
      port = port_number;
      num_vcs = scoreboard.num_vcs;
      limit = LIMIT_DEFAULT;
      interleave = 0;
      gap_percent = 0;
      generate_on = 0;
      generate_output = -1;
      generate_length = 0;
      generate_vc = -1;
      generate_class = -1;
      serial = 0;
      probe = 0;
      probe_output = (port_number + 1) % NUM_PORTS;
      credit_backlog = 0;
      link_reset();
    endfunction

    // Forget everything on the link, as after a reset of both ends
    function void link_reset();
      queue.delete();
      script.delete();
      due.delete();
      for (int v = 0; v < MAX_VCS; v++) begin
        active[v] = null;
        next_flit[v] = 0;
        occupancy[v] = 0;
        obligations[v] = 0;
      end
      early_cycle.delete();
      early_vc.delete();
      credits_received = 0;
      credits_required = 0;
    endfunction

    function bit busy();
      if (queue.size() > 0 || script.size() > 0 || generate_on)
        return 1;
      for (int v = 0; v < MAX_VCS; v++)
        if (active[v] != null)
          return 1;
      return 0;
    endfunction

    function int outstanding();
      int total = 0;
      for (int v = 0; v < MAX_VCS; v++)
        total += occupancy[v];
      return total;
    endfunction

    function void send(rtr_packet packet);
      queue.push_back(packet);
    endfunction

    // Record a flit that the router has freed or discarded, with the cycle by which its credit is due
    function void release_flit(int vc, int deadline);
      int position = -1;
      foreach (early_vc[k])
        if (position < 0 && early_vc[k] == vc)
          position = k;
      if (position >= 0) begin
        early_vc.delete(position);
        early_cycle.delete(position);
      end else
        obligations[vc]++;
      position = due.size();
      while (position > 0 && due[position - 1] > deadline)
        position--;
      due.insert(position, deadline);
    endfunction

    function void take_credit(logic [1:0] vc);
      int v = int'(vc);
      credits_received++;
      if (v >= num_vcs) begin
        board.fail($sformatf("input %0d returned a credit for VC %0d", port, v));
        return;
      end
      if (obligations[v] > 0)
        obligations[v]--;
      else begin
        early_cycle.push_back(board.cycle);
        early_vc.push_back(v);
      end
      if (occupancy[v] <= 0)
        board.fail($sformatf("input %0d returned a credit for VC %0d with no flit outstanding", port, v));
      else
        occupancy[v]--;
    endfunction

    // Hold credits to the bounds, none before its flit leaves and none late
    // One credit leaves per cycle, so credits that fall due together may wait while the input returns
    // one in every cycle.
    function void check_credits(bit credit);
      while (early_cycle.size() > 0 && early_cycle[0] < board.cycle - EARLY_CREDIT_WINDOW) begin
        board.fail($sformatf("input %0d returned a credit for VC %0d at cycle %0d that matches no freed or discarded flit",
                             port, early_vc[0], early_cycle[0]));
        void'(early_cycle.pop_front());
        void'(early_vc.pop_front());
      end
      while (due.size() > 0 && due[0] <= board.cycle) begin
        void'(due.pop_front());
        credits_required++;
      end
      if (credits_received < credits_required) begin
        if (credits_required - credits_received > credit_backlog)
          credit_backlog = credits_required - credits_received;
        if (!credit) begin
          board.fail($sformatf("input %0d is late with a credit (%0d returned, %0d due by now)", port, credits_received,
                               credits_required));
          credits_required = credits_received;
        end
      end
    endfunction

    function rtr_packet next_generated();
      int output_port;
      int length;
      int input_class;
      rtr_packet packet;
      repeat (20) begin
        output_port = (generate_output >= 0) ? generate_output : board.random.below(NUM_PORTS);
        length = (generate_length > 0) ? generate_length : board.random.between(1, MAX_LENGTH);
        input_class = (generate_class >= 0) ? generate_class : board.random.below(2);
        packet = board.packet_to(port, output_port, length, generate_vc, input_class);
        if (packet != null)
          return packet;
      end
      board.fail($sformatf("bench: input %0d cannot reach output %0d", port, generate_output));
      generate_on = 0;
      return null;
    endfunction

    // Start the packet at the front of the queue if it has room
    function int start_packet();
      rtr_packet packet;
      int v;
      if (queue.size() == 0 && generate_on) begin
        packet = next_generated();
        if (packet != null)
          queue.push_back(packet);
      end
      if (queue.size() == 0)
        return -1;
      packet = queue[0];
      if (packet.vc >= 0) begin
        v = packet.vc;
        if (!packet.ignore_room && v < num_vcs && !has_room(occupancy, v, packet.flit_count, limit, num_vcs))
          return -1;
      end else
        v = choose_vc(occupancy, packet.input_class, packet.flit_count, limit, num_vcs);
      if (v < 0 || active[v] != null)
        return -1;
      void'(queue.pop_front());
      packet.vc = v;
      packet.serial = serial++;
      occupancy[v] += packet.flit_count;
      active[v] = packet;
      next_flit[v] = 0;
      return v;
    endfunction

    // Offer a flit and model what the input does with it
    function flit_t send_flit(int v);
      rtr_packet packet = active[v];
      int k = next_flit[v];
      flit_action_e action;
      int fillers_before;
      int fillers_after;
      flit_t flit;
      flit.valid = 1;
      flit.head = packet.head_mark[k];
      flit.tail = packet.tail_mark[k];
      flit.vc = 2'(v);
      flit.data = packet.flit[k];
      packet.offer_cycle[k] = board.cycle;
      packet.sent = 1;
      action = board.framing[port].accept(v, flit.head, flit.tail, flit.data, board.configuration,
                                          packet.overflow && k == 0, fillers_before, fillers_after);
      if (fillers_before > 0)
        board.close_packet(port, v, fillers_before);
      if (action == FLIT_HEAD)
        board.head_stored(port, v, flit.data);
      else if (action == FLIT_BODY)
        board.body_stored(port, v, flit.data);
      if (fillers_after > 0)
        board.close_packet(port, v, fillers_after);
      if (action == FLIT_DISCARD || action == FLIT_OVERFLOW)
        release_flit(v, board.cycle + DISCARD_CREDIT_DELAY);
      next_flit[v] = k + 1;
      if (k + 1 == packet.flit_count)
        active[v] = null;
      return flit;
    endfunction

    // Offer a one-flit packet that the input must drop, since it is not ready
    function flit_t probe_flit();
      rtr_packet packet;
      flit_t flit;
      packet = board.packet_to(port, probe_output, 1, 0, 0);
      packet.vc = 0;
      packet.sent = 1;
      packet.offer_cycle[0] = board.cycle;
      flit.valid = 1;
      flit.head = 1;
      flit.tail = 1;
      flit.vc = 2'd0;
      flit.data = packet.flit[0];
      return flit;
    endfunction

    // Script a packet whose head goes first and whose body flits follow back to back after a gap
    function void send_split(rtr_packet packet, int gap);
      script.push_back(packet);
      for (int k = 0; k < gap; k++)
        script.push_back(null);
      for (int k = 1; k < packet.flit_count; k++)
        script.push_back(packet);
    endfunction

    // Script the flits of packets in the given order, one entry for each flit
    function void script_packets(rtr_packet order[$]);
      foreach (order[k])
        script.push_back(order[k]);
    endfunction

    function void script_packet(rtr_packet packet);
      script.push_back(packet);
    endfunction

    // Script idle cycles
    function void script_gap(int cycles);
      for (int k = 0; k < cycles; k++)
        script.push_back(null);
    endfunction

    // Send the next flit of the scripted order, one entry for each flit and null for an idle cycle
    function flit_t script_flit();
      rtr_packet packet = script.pop_front();
      int v;
      if (packet == null)
        return '0;
      v = packet.vc;
      if (active[v] != packet) begin
        if (active[v] != null)
          board.fail($sformatf("bench: input %0d VC %0d scripted over open packet %0d at flit %0d of %0d", port, v,
                               active[v].id, next_flit[v], active[v].flit_count));
        packet.serial = serial++;
        occupancy[v] += packet.flit_count;
        active[v] = packet;
        next_flit[v] = 0;
      end
      return send_flit(v);
    endfunction

    // Choose the flit for this cycle, sending only while the input is ready
    function flit_t step(bit credit, logic [1:0] credit_vc, bit ready);
      flit_t idle;
      int choices[$];
      int v;
      idle = '0;
      if (credit)
        take_credit(credit_vc);
      check_credits(credit);
      if (!ready)
        return probe ? probe_flit() : idle;
      if (script.size() > 0)
        return script_flit();
      if (gap_percent > 0 && board.random.chance(gap_percent))
        return idle;

      // continue a packet
      for (int u = 0; u < MAX_VCS; u++)
        if (active[u] != null)
          choices.push_back(u);
      if (choices.size() > 0 && !interleave)
        return send_flit(choices[0]);
      if (choices.size() > 0 && (board.random.chance(50) || choices.size() >= num_vcs)) begin
        v = choices[board.random.below(choices.size())];
        return send_flit(v);
      end

      // start a packet
      v = start_packet();
      if (v >= 0)
        return send_flit(v);
      if (choices.size() > 0)
        return send_flit(choices[board.random.below(choices.size())]);
      return idle;
    endfunction
  endclass

  class rtr_receiver;
    rtr_scoreboard board;
    int port;
    int num_vcs;

    // credit return, with a few credits let through a stall when release_budget is set
    bit stalled;
    int release_budget;
    int delay_min;
    int delay_max;
    int interval;
    int last_credit;
    int held_release[$];
    int held_vc[$];
    bit held_stale[$];
    logic [MAX_VCS-1:0] stale_allowed;
    bit stale_counted;
    int spurious_vc[$];
    int stream_vc;
    int stream_left;
    int stream_sent;
    int stream_first;
    int stream_base;
    int ignored_vc[$];
    int discard_due[$];
    int discard_vc[$];
    int credit_errors;

    // partner ready
    bit ready;
    partner_ready rule;
    int rise_cycle;
    int fall_cycle;
    int first_head_cycle;
    int dropped_packets;

    // this router's count of the downstream buffer, as far as the pins show it
    int granted[MAX_VCS];
    int applied[MAX_VCS];
    int history_cycle[$];
    int history_vc[$];
    int credits_sent[MAX_VCS];
    limit_t limits[$];
    limit_t pending_limits[$];
    int occupancy[MAX_VCS];

    // packet on the output
    rtr_packet current;
    int next_index;
    bit filler_wait;
    bit current_missed;
    int window_flits;
    int flits_out;
    bit record_heads;
    int head_inputs[$];
    int head_cycles[$];
    int head_classes[$];
    int head_vcs[$];
    int head_lengths[$];
    int credit_cycles[$];
    int credit_vcs[$];

    function new(rtr_scoreboard scoreboard, int port_number);
      board = scoreboard;
      port = port_number;
      num_vcs = scoreboard.num_vcs;
      stalled = 0;
      release_budget = 0;
      delay_min = 1;
      delay_max = 1;
      interval = 1;
      last_credit = 0;
      stale_allowed = '0;
      stale_counted = 0;
      credit_errors = 0;
      stream_vc = 0;
      stream_left = 0;
      stream_sent = 0;
      stream_first = -1;
      stream_base = 0;
      window_flits = 0;
      flits_out = 0;
      record_heads = 0;
      ready = 1;
      rule = new(READY_LATENCY, QUIET_CYCLES);
      rise_cycle = -1;
      fall_cycle = -1;
      first_head_cycle = -1;
      dropped_packets = 0;
      limits.delete();
      limits.push_back(LIMIT_DEFAULT);
      pending_limits.delete();
      for (int v = 0; v < MAX_VCS; v++)
        occupancy[v] = 0;
      link_reset();
    endfunction

    // Drop the packet on the wire and clear the count model, as after a core reset
    function void link_reset();
      current = null;
      next_index = 0;
      history_cycle.delete();
      history_vc.delete();
      for (int v = 0; v < MAX_VCS; v++) begin
        granted[v] = 0;
        applied[v] = 0;
        credits_sent[v] = 0;
      end
      foreach (held_stale[k])
        held_stale[k] = 1;
    endfunction

    function void set_delay(int low, int high);
      delay_min = low;
      delay_max = high;
    endfunction

    // Forget the partner's buffer and credits
    // The output meanwhile clears its counts and takes its newest limits.
    function void partner_reset();
      held_release.delete();
      held_vc.delete();
      held_stale.delete();
      discard_due.delete();
      discard_vc.delete();
      history_cycle.delete();
      history_vc.delete();
      for (int v = 0; v < MAX_VCS; v++) begin
        granted[v] = 0;
        applied[v] = 0;
        credits_sent[v] = 0;
        occupancy[v] = 0;
      end
      commit_limit();
    endfunction

    // Follow the ready pin
    function void follow_ready();
      if (ready == rule.level)
        return;
      rule.drive(ready, board.cycle);
      if (ready) begin
        rise_cycle = board.cycle;
        first_head_cycle = -1;
      end else begin
        fall_cycle = board.cycle;
        current_missed = current != null;
        partner_reset();
      end
    endfunction

    // Return a credit that the output must ignore
    function void ignored_credit(int vc);
      ignored_vc.push_back(vc);
    endfunction

    // Hold new limits back until the counts may all be 0, since the output takes them only then
    function void add_limit(limit_t limit);
      pending_limits.push_back(limit);
    endfunction

    function bit counts_may_be_zero();
      for (int v = 0; v < MAX_VCS; v++)
        if (granted[v] != credits_sent[v])
          return 0;
      return 1;
    endfunction

    // Keep only the newest limits, once the output is known to have taken them
    function void commit_limit();
      while (pending_limits.size() > 0)
        limits.push_back(pending_limits.pop_front());
      while (limits.size() > 1)
        void'(limits.pop_front());
    endfunction

    // Tell whether a packet has room under all the limits the output may use
    function bit sure_room(int vc_class_number, int length);
      occupancy_t counts;
      bit room = 1;
      for (int v = 0; v < MAX_VCS; v++)
        counts[v] = granted[v] - credits_sent[v];
      foreach (limits[l])
        if (choose_vc(counts, vc_class_number, length, limits[l], num_vcs) < 0)
          room = 0;
      return room;
    endfunction

    // Fail when a waiting packet of this class and length would have room, with the credits stalled
    function void check_full(int vc_class_number, int length);
      occupancy_t counts;
      for (int v = 0; v < MAX_VCS; v++)
        counts[v] = granted[v] - credits_sent[v];
      if (sure_room(vc_class_number, length))
        board.fail($sformatf("output %0d holds back a packet of class %0d and length %0d with room (counts %0d %0d %0d %0d)",
                             port, vc_class_number, length, counts[0], counts[1], counts[2], counts[3]));
    endfunction

    function int held();
      return held_release.size() + discard_due.size();
    endfunction

    // Start a record of heads and credits, with the counts as they stand
    function void start_record(output occupancy_t base);
      for (int v = 0; v < MAX_VCS; v++)
        base[v] = granted[v] - credits_sent[v];
      head_inputs.delete();
      head_cycles.delete();
      head_classes.delete();
      head_vcs.delete();
      head_lengths.delete();
      credit_cycles.delete();
      credit_vcs.delete();
      record_heads = 1;
    endfunction

    // Find the first credit after a cycle that gives a packet room, counting every head granted by then, or -1
    function int room_credit(occupancy_t base, int from_cycle, int vc_class_number, int length);
      occupancy_t counts;
      foreach (credit_cycles[k]) begin
        if (credit_cycles[k] < from_cycle)
          continue;
        counts = base;
        foreach (head_cycles[n])
          if (head_cycles[n] <= credit_cycles[k] + READY_LATENCY - 1)
            counts[head_vcs[n]] += head_lengths[n];
        for (int j = 0; j <= k; j++)
          counts[credit_vcs[j]]--;
        foreach (limits[l])
          if (choose_vc(counts, vc_class_number, length, limits[l], num_vcs) >= 0)
            return credit_cycles[k];
      end
      return -1;
    endfunction

    // Return a credit for a VC whose count is 0, which the router must count as an error
    function void spurious_credit(int vc);
      spurious_vc.push_back(vc);
    endfunction

    // Return such a credit in each of the next cycles, with no gap
    function void spurious_stream(int vc, int cycles);
      stream_vc = vc;
      stream_left = cycles;
      stream_sent = 0;
      stream_first = -1;
      stream_base = credit_errors;
    endfunction

    // Count the errors of the stream whose credits were on the pins by the end of a cycle
    function int stream_count(int by_cycle);
      int sent;
      if (stream_first < 0 || by_cycle < stream_first)
        return stream_base;
      sent = by_cycle - stream_first + 1;
      return stream_base + ((sent < stream_sent) ? sent : stream_sent);
    endfunction

    // Check the VC against the room rule and the VC choice for every state that the grant may have seen
    function void check_choice(rtr_packet packet, int vc);
      occupancy_t base;
      occupancy_t state;
      int uncertain[$];
      int choice;
      bit legal;
      string seen;
      while (history_cycle.size() > 0 && history_cycle[0] <= board.cycle - SEEN_CREDIT_AGE) begin
        applied[history_vc[0]]++;
        void'(history_cycle.pop_front());
        void'(history_vc.pop_front());
      end
      foreach (history_cycle[k])
        if (history_cycle[k] <= board.cycle - UNSEEN_CREDIT_AGE - 1)
          uncertain.push_back(history_vc[k]);
      for (int v = 0; v < MAX_VCS; v++)
        base[v] = (granted[v] > applied[v]) ? granted[v] - applied[v] : 0;
      legal = 0;
      seen = "";
      foreach (limits[l]) begin
        state = base;
        for (int k = 0; k <= uncertain.size(); k++) begin
          choice = choose_vc(state, int'(packet.route.output_class), packet.length, limits[l], num_vcs);
          if (choice == vc)
            legal = 1;
          seen = {seen, $sformatf(" %0d", choice)};
          if (k < uncertain.size() && state[uncertain[k]] > 0)
            state[uncertain[k]]--;
        end
      end
      if (!legal)
        board.fail($sformatf("output %0d sent packet %0d (length %0d, class %0d) on VC %0d; counts %0d %0d %0d %0d allow%s",
                             port, packet.id, packet.length, packet.route.output_class, vc, base[0], base[1], base[2],
                             base[3], seen));
      granted[vc] += packet.length;
    endfunction

    function void check_buffer(int vc);
      bit fits = 0;
      foreach (limits[l])
        if (within_limits(occupancy, limits[l], num_vcs) && occupancy[vc] <= int'(limits[l].total))
          fits = 1;
      if (!fits)
        board.fail($sformatf("output %0d overflowed the downstream buffer on VC %0d (held %0d %0d %0d %0d)", port, vc,
                             occupancy[0], occupancy[1], occupancy[2], occupancy[3]));
    endfunction

    function void take_head(logic head, logic tail, logic [1:0] vc, logic [127:0] data);
      int id = int'(data[127:96]);
      rtr_packet packet;
      int latency;
      int v = int'(vc);
      if (!head)
        board.fail($sformatf("output %0d sent a flit without the head mark where a packet starts", port));
      if (!board.packets.exists(id)) begin
        board.fail($sformatf("output %0d sent a head that matches no packet (data %h)", port, data));
        return;
      end
      packet = board.packets[id];
      if (!packet.sent || packet.delivered || packet.output_vc >= 0) begin
        board.fail($sformatf("output %0d sent packet %0d again", port, id));
        return;
      end
      if (!rule.head_allowed(board.cycle))
        board.fail($sformatf("output %0d started packet %0d although its partner was not ready %0d cycles before", port,
                             id, READY_LATENCY));
      if (first_head_cycle < 0)
        first_head_cycle = board.cycle;
      if (!packet.expect_delivery) begin
        board.fail($sformatf("output %0d sent packet %0d from input %0d, which the router had to discard", port, id,
                             packet.input_port));
        return;
      end
      if (int'(packet.route.output_port) != port)
        board.fail($sformatf("packet %0d from input %0d left on output %0d instead of %0d", id, packet.input_port, port,
                             packet.route.output_port));
      if (data != packet.expected[0])
        board.fail($sformatf("output %0d head of packet %0d: data %h, expected %h", port, id, data, packet.expected[0]));
      if (tail != (packet.length == 1))
        board.fail($sformatf("output %0d head of packet %0d (length %0d) has tail mark %0d", port, id, packet.length, tail));
      if (v >= num_vcs || vc_class(v, num_vcs) != int'(packet.route.output_class))
        board.fail($sformatf("output %0d sent packet %0d on VC %0d, expected class %0d", port, id, v,
                             packet.route.output_class));
      else if (ready)
        check_choice(packet, v);
      if (!board.order.leave(packet.input_port, packet.vc, packet.position))
        board.fail($sformatf("packet %0d left before an older packet of input %0d VC %0d", id, packet.input_port,
                             packet.vc));
      if (board.last_tail_cycle[packet.input_port][packet.vc] >= board.cycle)
        board.fail($sformatf("packet %0d of input %0d VC %0d left before its predecessor's tail", id,
                             packet.input_port, packet.vc));

      // latency
      latency = board.cycle - packet.arrival[0];
      if (latency > board.max_head_latency)
        board.max_head_latency = latency;
      if (latency < HEAD_LATENCY || (board.exact_latency && latency != HEAD_LATENCY))
        board.fail($sformatf("packet %0d from input %0d to output %0d: head latency %0d cycles, expected %0d", id,
                             packet.input_port, port, latency, HEAD_LATENCY));

      packet.output_vc = v;
      if (record_heads) begin
        head_inputs.push_back(packet.input_port);
        head_cycles.push_back(board.cycle);
        head_classes.push_back(int'(packet.route.output_class));
        head_vcs.push_back(v);
        head_lengths.push_back(packet.length);
      end
      if (ready) begin
        occupancy[v] += packet.length;
        check_buffer(v);
      end
      current = packet;
      next_index = 0;
      filler_wait = 0;
      current_missed = !ready;
      take_flit();
    endfunction

    function void take_body(logic head, logic tail, logic [1:0] vc, logic [127:0] data);
      rtr_packet packet = current;
      if (head)
        board.fail($sformatf("output %0d packet %0d flit %0d has the head mark", port, packet.id, next_index));
      if (tail != (next_index == packet.length - 1))
        board.fail($sformatf("output %0d packet %0d flit %0d of %0d has tail mark %0d", port, packet.id, next_index,
                             packet.length, tail));
      if (int'(vc) != packet.output_vc)
        board.fail($sformatf("output %0d packet %0d flit %0d on VC %0d, head on VC %0d", port, packet.id, next_index,
                             vc, packet.output_vc));
      if (packet.arrival[next_index] < 0)
        board.fail($sformatf("output %0d packet %0d flit %0d left before it was stored", port, packet.id, next_index));
      else if (data != packet.expected[next_index])
        board.fail($sformatf("output %0d packet %0d flit %0d%s: data %h, expected %h", port, packet.id, next_index,
                             packet.filler[next_index] ? " (filler)" : "", data, packet.expected[next_index]));
      else if (board.exact_latency && board.cycle - packet.arrival[next_index] != HEAD_LATENCY)
        board.fail($sformatf("output %0d packet %0d flit %0d latency %0d, expected %0d", port, packet.id, next_index,
                             board.cycle - packet.arrival[next_index], HEAD_LATENCY));
      take_flit();
    endfunction

    // Count a flit in, and schedule its credit
    function void take_flit();
      rtr_packet packet = current;
      packet.out_cycle[next_index] = board.cycle;
      if (!packet.filler[next_index])
        board.flit_left(packet, next_index);
      if (ready && current_missed) begin
        discard_due.push_back(board.cycle + PARTNER_DISCARD_DELAY);
        discard_vc.push_back(packet.output_vc);
      end else if (ready) begin
        held_release.push_back(board.cycle + board.random.between(delay_min, delay_max));
        held_vc.push_back(packet.output_vc);
        held_stale.push_back(0);
      end else if (next_index == 0 || packet.out_cycle[next_index - 1] < fall_cycle)
        dropped_packets++;
      if (board.in_window())
        window_flits++;
      flits_out++;
      next_index++;
      if (next_index == packet.length) begin
        packet.delivered = 1;
        board.delivered_packets++;
        board.last_tail_cycle[packet.input_port][packet.vc] = board.cycle;
        current = null;
      end
    endfunction

    // Pick the oldest credit that is due. Credits left from before a core reset go out only on the allowed VCs.
    function void credit_step(output bit credit, output logic [1:0] credit_vc);
      int v;
      int k = -1;
      credit = 0;
      credit_vc = '0;
      if (stream_left > 0) begin
        if (stream_first < 0)
          stream_first = board.cycle;
        credit = 1;
        credit_vc = 2'(stream_vc);
        stream_left--;
        stream_sent++;
        credit_errors++;
        return;
      end
      if (spurious_vc.size() > 0) begin
        credit = 1;
        credit_vc = 2'(spurious_vc.pop_front());
        credit_errors++;
        return;
      end
      if (ignored_vc.size() > 0 && !ready && board.cycle >= fall_cycle + 2) begin
        credit = 1;
        credit_vc = 2'(ignored_vc.pop_front());
        return;
      end

      // A partner that is back discards the rest of a packet whose head it missed, and returns its credits
      if (discard_due.size() > 0 && discard_due[0] <= board.cycle) begin
        void'(discard_due.pop_front());
        credit = 1;
        credit_vc = 2'(discard_vc.pop_front());
        return;
      end
      if ((stalled && release_budget == 0) || board.cycle - last_credit < interval)
        return;
      foreach (held_release[n])
        if (k < 0 && held_release[n] <= board.cycle && (!held_stale[n] || stale_allowed[held_vc[n]]))
          k = n;
      if (k < 0)
        return;
      v = held_vc[k];
      credit = 1;
      credit_vc = 2'(v);
      last_credit = board.cycle;
      if (stalled)
        release_budget--;
      if (held_stale[k]) begin
        if (stale_counted)
          credit_errors++;
      end else begin
        credits_sent[v]++;
        history_cycle.push_back(board.cycle);
        history_vc.push_back(v);
        if (record_heads) begin
          credit_cycles.push_back(board.cycle);
          credit_vcs.push_back(v);
        end
      end
      if (occupancy[v] > 0)
        occupancy[v]--;
      held_release.delete(k);
      held_vc.delete(k);
      held_stale.delete(k);
    endfunction

    // Allow an idle cycle inside a packet only while its next flit cannot have reached the output.
    // The first filler flit may follow the last stored one after one idle cycle.
    function void check_idle();
      int offered = current.arrival[next_index];
      if (current.filler[next_index] && !current.filler[next_index - 1] && !filler_wait) begin
        filler_wait = 1;
        return;
      end
      if (offered >= 0 && board.cycle >= offered + HEAD_LATENCY)
        board.fail($sformatf("output %0d idle inside packet %0d although flit %0d arrived at cycle %0d", port,
                             current.id, next_index, offered));
    endfunction

    function void step(logic valid, logic head, logic tail, logic [1:0] vc, logic [127:0] data, output bit credit,
                       output logic [1:0] credit_vc);
      follow_ready();
      if (board.checking && valid) begin
        if (!board.outputs_allowed)
          board.fail($sformatf("output %0d sent a flit while the core is in reset or not ready", port));
        else if (current == null)
          take_head(head, tail, vc, data);
        else
          take_body(head, tail, vc, data);
      end else if (board.checking && current != null)
        check_idle();
      rule.observe(board.cycle, valid, current != null);
      credit_step(credit, credit_vc);
      if (pending_limits.size() > 0 && counts_may_be_zero())
        while (pending_limits.size() > 0)
          limits.push_back(pending_limits.pop_front());
    endfunction
  endclass

  function void rtr_scoreboard::flit_left(rtr_packet packet, int index);
    delivered_flits++;
    senders[packet.input_port].release_flit(packet.vc, cycle + FREED_CREDIT_DELAY);
  endfunction

  // Open the packet whose head the input stored, found by the id in its data
  // A head can be a flit that the bench sent inside another packet, so the data decides.
  function void rtr_scoreboard::head_stored(int port, int vc, logic [127:0] data);
    int id = int'(data[127:96]);
    rtr_packet packet;
    if (!packets.exists(id) || packets[id].expect_delivery || packets[id].delivered) begin
      fail($sformatf("bench: head stored on input %0d VC %0d matches no fresh packet (data %h)", port, vc, data));
      return;
    end
    packet = packets[id];
    if (packet.input_port != port)
      fail($sformatf("bench: packet %0d was built for input %0d and sent on %0d", id, packet.input_port, port));
    packet.sent = 1;
    packet.vc = vc;
    packet.input_class = vc_class(vc, num_vcs);
    packet.length = head_length(data);
    packet.route = route(configuration, port, packet.input_class, data);
    packet.expect_delivery = 1;
    packet.position = order.arrive(port, vc);
    expected_packets++;
    packet.stored = 0;
    open_packet[port][vc] = packet;
    body_stored(port, vc, data);
  endfunction

  function void rtr_scoreboard::body_stored(int port, int vc, logic [127:0] data);
    rtr_packet packet = open_packet[port][vc];
    if (packet == null) begin
      fail($sformatf("bench: input %0d VC %0d stored a body flit with no open packet", port, vc));
      return;
    end
    packet.expected[packet.stored] = data;
    packet.arrival[packet.stored] = cycle;
    packet.filler[packet.stored] = 0;
    packet.stored++;
    if (packet.stored >= packet.length)
      open_packet[port][vc] = null;
  endfunction

  // End the open packet short, with filler flits of zero data up to its length
  function void rtr_scoreboard::close_packet(int port, int vc, int fillers);
    rtr_packet packet = open_packet[port][vc];
    if (packet == null) begin
      fail($sformatf("bench: input %0d VC %0d ended a packet that is not open", port, vc));
      return;
    end
    repeat (fillers) begin
      packet.expected[packet.stored] = '0;
      packet.arrival[packet.stored] = cycle;
      packet.filler[packet.stored] = 1;
      packet.stored++;
    end
    if (packet.stored != packet.length)
      fail($sformatf("bench: packet %0d closed with %0d flits for length %0d", packet.id, packet.stored, packet.length));
    open_packet[port][vc] = null;
  endfunction

  // Fail when a packet at the front of its input VC still waits for this output although it has room, with credits stalled.
  // A class in which some waiting packet lacks room may be held for it, so its other packets can wait with room.
  function void rtr_scoreboard::check_blocked(int output_port);
    rtr_packet waiting[$];
    bit held[2] = '{0, 0};
    foreach (packets[id]) begin
      rtr_packet packet = packets[id];
      if (packet.sent && packet.expect_delivery && packet.output_vc < 0 && int'(packet.route.output_port) == output_port
          && order.departed[packet.input_port * MAX_VCS + packet.vc] == packet.position) begin
        waiting.push_back(packet);
        if (!receivers[output_port].sure_room(int'(packet.route.output_class), packet.length))
          held[packet.route.output_class] = 1;
      end
    end
    foreach (waiting[k])
      if (!held[waiting[k].route.output_class])
        receivers[output_port].check_full(int'(waiting[k].route.output_class), waiting[k].length);
    if (waiting.size() == 0)
      fail($sformatf("bench: no packet waits for output %0d", output_port));
  endfunction

  function int rtr_scoreboard::undelivered();
    return expected_packets - delivered_packets;
  endfunction

endpackage
