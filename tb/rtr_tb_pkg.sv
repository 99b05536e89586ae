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
    bit blind;
    int serial;
    int position;
    int output_vc;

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
      blind = 0;
      serial = 0;
      position = -1;
      output_vc = -1;
      for (int k = 0; k < MAX_FLITS; k++) begin
        flit[k] = '0;
        head_mark[k] = 0;
        tail_mark[k] = 0;
        offer_cycle[k] = -1;
        out_cycle[k] = -1;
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
    rtr_packet packets[int];
    int next_id;
    packet_order order;
    input_framing framing[NUM_PORTS];
    rtr_sender senders[NUM_PORTS];
    rtr_receiver receivers[NUM_PORTS];
    int last_tail_cycle[NUM_PORTS][MAX_VCS];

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

    // first packets accepted after a core reset
    int first_accept_cycle[NUM_PORTS];

    function new(int vcs, int seed);
      cycle = 0;
      num_vcs = vcs;
      failures = 0;
      max_failures = 20;
      random = new(seed);
      configuration = CONFIG_DEFAULT;
      next_id = 1;
      order = new();
      for (int p = 0; p < NUM_PORTS; p++) begin
        framing[p] = new(vcs);
        first_accept_cycle[p] = -1;
        for (int v = 0; v < MAX_VCS; v++)
          last_tail_cycle[p][v] = -1;
      end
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
    extern function void first_delivery(rtr_packet packet);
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

    // offering without the room rule after a core reset, until the first packet leaves
    bit blind;
    int blind_credits[MAX_VCS];
    rtr_packet blind_sent[$];

    // credit checks
    int obligations[MAX_VCS];
    int early_cycle[$];
    int early_vc[$];
    int due[$];
    int credits_received;
    int credits_required;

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
      blind = 0;
      link_reset();
    endfunction

    // Forget everything on the link, as after a reset of both ends
    function void link_reset();
      queue.delete();
      script.delete();
      blind_sent.delete();
      due.delete();
      for (int v = 0; v < MAX_VCS; v++) begin
        active[v] = null;
        next_flit[v] = 0;
        occupancy[v] = 0;
        blind_credits[v] = 0;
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
      if (blind) begin
        blind_credits[v]++;
        return;
      end
      if (occupancy[v] <= 0)
        board.fail($sformatf("input %0d returned a credit for VC %0d with no flit outstanding", port, v));
      else
        occupancy[v]--;
    endfunction

    // Hold credits to the bounds, none before its flit leaves and none late
    function void check_credits();
      while (early_cycle.size() > 0 && early_cycle[0] < board.cycle - EARLY_CREDIT_WINDOW) begin
        board.fail($sformatf("input %0d returned a credit for VC %0d at cycle %0d that matches no freed or discarded flit",
                             port, early_vc[0], early_cycle[0]));
        void'(early_cycle.pop_front());
        void'(early_vc.pop_front());
      end
      if (due.size() > 0 && due[0] <= board.cycle) begin
        void'(due.pop_front());
        credits_required++;
      end
      if (credits_received < credits_required) begin
        board.fail($sformatf("input %0d is late with a credit (%0d returned, %0d due by now)", port, credits_received,
                             credits_required));
        credits_required = credits_received;
      end
    endfunction

    // Rebuild the room count from the first packet that left after a core reset
    function void end_blind(rtr_packet first);
      int accepted[MAX_VCS];
      for (int v = 0; v < MAX_VCS; v++)
        accepted[v] = 0;
      foreach (blind_sent[k])
        if (blind_sent[k].serial >= first.serial)
          accepted[blind_sent[k].vc] += blind_sent[k].flit_count;
        else if (blind_sent[k].expect_delivery) begin
          blind_sent[k].expect_delivery = 0;
          board.expected_packets--;
        end
      for (int v = 0; v < MAX_VCS; v++) begin
        occupancy[v] = accepted[v] - blind_credits[v];
        if (occupancy[v] < 0)
          board.fail($sformatf("input %0d returned %0d credits for VC %0d after the reset for %0d accepted flits", port,
                               blind_credits[v], v, accepted[v]));
      end
      blind_sent.delete();
      blind = 0;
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
      if (blind)
        v = packet.vc;
      else if (packet.vc >= 0) begin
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
      packet.blind = blind;
      if (blind)
        blind_sent.push_back(packet);
      else
        occupancy[v] += packet.flit_count;
      active[v] = packet;
      next_flit[v] = 0;
      return v;
    endfunction

    function flit_t send_flit(int v);
      rtr_packet packet = active[v];
      int k = next_flit[v];
      flit_action_e action;
      flit_t flit;
      flit.valid = 1;
      flit.head = packet.head_mark[k];
      flit.tail = packet.tail_mark[k];
      flit.vc = 2'(v);
      flit.data = packet.flit[k];
      packet.offer_cycle[k] = board.cycle;
      packet.sent = 1;
      action = board.framing[port].accept(v, flit.head, flit.tail, flit.data, board.configuration, packet.overflow);
      if (k == 0) begin
        packet.expect_delivery = (action == FLIT_HEAD);
        if (packet.expect_delivery) begin
          board.expected_packets++;
          packet.position = board.order.arrive(port, v);
          if (packet.flit_count != packet.length)
            board.fail($sformatf("bench: packet %0d is stored with %0d flits for length %0d", packet.id,
                                 packet.flit_count, packet.length));
        end
      end
      if (!blind && (action == FLIT_DISCARD || action == FLIT_OVERFLOW))
        release_flit(v, board.cycle + DISCARD_CREDIT_DELAY);
      next_flit[v] = k + 1;
      if (k + 1 == packet.flit_count)
        active[v] = null;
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

    // Choose the flit for this cycle
    function flit_t step(bit credit, logic [1:0] credit_vc);
      flit_t idle;
      int choices[$];
      int v;
      idle = '0;
      if (credit)
        take_credit(credit_vc);
      check_credits();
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
    int credit_errors;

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
    int window_flits;
    bit record_heads;
    int head_inputs[$];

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
      window_flits = 0;
      record_heads = 0;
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

    // Fail when a waiting packet of this class and length would have room, with the credits stalled
    function void check_full(int vc_class_number, int length);
      occupancy_t counts;
      bit room = 1;
      for (int v = 0; v < MAX_VCS; v++)
        counts[v] = granted[v] - credits_sent[v];
      foreach (limits[l])
        if (choose_vc(counts, vc_class_number, length, limits[l], num_vcs) < 0)
          room = 0;
      if (room)
        board.fail($sformatf("output %0d holds back a packet of class %0d and length %0d with room (counts %0d %0d %0d %0d)",
                             port, vc_class_number, length, counts[0], counts[1], counts[2], counts[3]));
    endfunction

    function int held();
      return held_release.size();
    endfunction

    // Return a credit for a VC whose count is 0, which the router must count as an error
    function void spurious_credit(int vc);
      spurious_vc.push_back(vc);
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
      if (packet.blind && board.senders[packet.input_port].blind)
        board.first_delivery(packet);
      if (!packet.expect_delivery) begin
        board.fail($sformatf("output %0d sent packet %0d from input %0d, which the router had to discard", port, id,
                             packet.input_port));
        return;
      end
      if (int'(packet.route.output_port) != port)
        board.fail($sformatf("packet %0d from input %0d left on output %0d instead of %0d", id, packet.input_port, port,
                             packet.route.output_port));
      if (data != packet.flit[0])
        board.fail($sformatf("output %0d head of packet %0d: data %h, expected %h", port, id, data, packet.flit[0]));
      if (tail != (packet.length == 1))
        board.fail($sformatf("output %0d head of packet %0d (length %0d) has tail mark %0d", port, id, packet.length, tail));
      if (v >= num_vcs || vc_class(v, num_vcs) != int'(packet.route.output_class))
        board.fail($sformatf("output %0d sent packet %0d on VC %0d, expected class %0d", port, id, v,
                             packet.route.output_class));
      else
        check_choice(packet, v);
      if (!board.order.leave(packet.input_port, packet.vc, packet.position))
        board.fail($sformatf("packet %0d left before an older packet of input %0d VC %0d", id, packet.input_port,
                             packet.vc));
      if (board.last_tail_cycle[packet.input_port][packet.vc] >= board.cycle)
        board.fail($sformatf("packet %0d of input %0d VC %0d left before its predecessor's tail", id,
                             packet.input_port, packet.vc));

      // latency
      latency = board.cycle - packet.offer_cycle[0];
      if (latency > board.max_head_latency)
        board.max_head_latency = latency;
      if (latency < HEAD_LATENCY || (board.exact_latency && latency != HEAD_LATENCY))
        board.fail($sformatf("packet %0d from input %0d to output %0d: head latency %0d cycles, expected %0d", id,
                             packet.input_port, port, latency, HEAD_LATENCY));

      packet.output_vc = v;
      if (record_heads)
        head_inputs.push_back(packet.input_port);
      occupancy[v] += packet.length;
      check_buffer(v);
      current = packet;
      next_index = 0;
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
      if (data != packet.flit[next_index])
        board.fail($sformatf("output %0d packet %0d flit %0d: data %h, expected %h", port, packet.id, next_index, data,
                             packet.flit[next_index]));
      if (packet.offer_cycle[next_index] < 0)
        board.fail($sformatf("output %0d packet %0d flit %0d left before it was offered", port, packet.id, next_index));
      else if (board.exact_latency && board.cycle - packet.offer_cycle[next_index] != HEAD_LATENCY)
        board.fail($sformatf("output %0d packet %0d flit %0d latency %0d, expected %0d", port, packet.id, next_index,
                             board.cycle - packet.offer_cycle[next_index], HEAD_LATENCY));
      take_flit();
    endfunction

    // Count a flit in, and schedule its credit
    function void take_flit();
      rtr_packet packet = current;
      packet.out_cycle[next_index] = board.cycle;
      board.flit_left(packet, next_index);
      held_release.push_back(board.cycle + board.random.between(delay_min, delay_max));
      held_vc.push_back(packet.output_vc);
      held_stale.push_back(0);
      if (board.in_window())
        window_flits++;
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
      if (spurious_vc.size() > 0) begin
        credit = 1;
        credit_vc = 2'(spurious_vc.pop_front());
        credit_errors++;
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
      end
      if (occupancy[v] > 0)
        occupancy[v]--;
      held_release.delete(k);
      held_vc.delete(k);
      held_stale.delete(k);
    endfunction

    // Allow an idle cycle inside a packet only while its next flit cannot have reached the output
    function void check_idle();
      int offered = current.offer_cycle[next_index];
      if (offered >= 0 && board.cycle >= offered + HEAD_LATENCY)
        board.fail($sformatf("output %0d idle inside packet %0d although flit %0d arrived at cycle %0d", port,
                             current.id, next_index, offered));
    endfunction

    function void step(logic valid, logic head, logic tail, logic [1:0] vc, logic [127:0] data, output bit credit,
                       output logic [1:0] credit_vc);
      if (board.checking && valid) begin
        if (!board.outputs_allowed)
          board.fail($sformatf("output %0d sent a flit while the core is in reset or not ready", port));
        else if (current == null)
          take_head(head, tail, vc, data);
        else
          take_body(head, tail, vc, data);
      end else if (board.checking && current != null)
        check_idle();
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

  // Take the first packet that left after a core reset as the first one accepted
  function void rtr_scoreboard::first_delivery(rtr_packet packet);
    order.forget_before(packet.input_port, packet.vc, packet.position);
    first_accept_cycle[packet.input_port] = packet.offer_cycle[0];
    senders[packet.input_port].end_blind(packet);
    $display("  cycle %0d: input %0d first accepted the packet offered at cycle %0d", cycle, packet.input_port,
             packet.offer_cycle[0]);
  endfunction

  // Fail when a packet at the front of its input VC still waits for this output although it has room, with credits stalled
  function void rtr_scoreboard::check_blocked(int output_port);
    int waiting = 0;
    foreach (packets[id]) begin
      rtr_packet packet = packets[id];
      if (packet.sent && packet.expect_delivery && packet.output_vc < 0 && int'(packet.route.output_port) == output_port
          && order.departed[packet.input_port * MAX_VCS + packet.vc] == packet.position) begin
        receivers[output_port].check_full(int'(packet.route.output_class), packet.length);
        waiting++;
      end
    end
    if (waiting == 0)
      fail($sformatf("bench: no packet waits for output %0d", output_port));
  endfunction

  function int rtr_scoreboard::undelivered();
    return expected_packets - delivered_packets;
  endfunction

endpackage
