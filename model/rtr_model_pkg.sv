// Router reference model

package rtr_model_pkg;

  // sizes
  localparam int NUM_PORTS = 7;
  localparam int MAX_VCS = 4;
  localparam int MAX_LENGTH = 5;
  localparam int BUFFER_SLOTS = 64;
  localparam int COUNTER_MAX = 65535;

  // port numbers
  localparam int PORT_XP = 0;
  localparam int PORT_XM = 1;
  localparam int PORT_YP = 2;
  localparam int PORT_YM = 3;
  localparam int PORT_ZP = 4;
  localparam int PORT_ZM = 5;
  localparam int PORT_LOCAL = 6;

  // register offsets
  localparam logic [11:0] REG_NODE = 12'h000;
  localparam logic [11:0] REG_SIZE = 12'h004;
  localparam logic [11:0] REG_DATELINE = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LIMIT = 12'h010;
  localparam logic [11:0] REG_DISCARD = 12'h100;
  localparam logic [11:0] REG_MARKS = 12'h104;
  localparam logic [11:0] REG_OVERFLOW = 12'h108;
  localparam logic [11:0] REG_CREDIT = 12'h10C;
  localparam logic [11:0] REG_COMMIT = 12'h030;

  // node configuration, indexed by dimension (0 = X, 1 = Y, 2 = Z)
  typedef struct packed {
    logic [2:0][4:0] node;
    logic [2:0][4:0] size;
    logic [2:0][4:0] dateline;
  } node_config_t;

  // downstream buffer limits of one output
  typedef struct packed {
    logic [6:0] total;
    logic [4:0] reserved;
  } limit_t;

  // routing decision for one head
  typedef struct packed {
    logic [2:0] output_port;
    logic       output_class;
  } route_t;

  typedef int occupancy_t[MAX_VCS];

  localparam node_config_t CONFIG_DEFAULT = '{
    node: '{5'd0, 5'd0, 5'd0},
    size: '{5'd16, 5'd8, 5'd8},
    dateline: '{5'd15, 5'd7, 5'd7}
  };
  localparam limit_t LIMIT_DEFAULT = '{total: 7'd64, reserved: 5'd5};

  // register images
  function automatic logic [31:0] node_register(node_config_t configuration);
    return {12'd0, configuration.node[2][3:0], 4'd0, configuration.node[1][3:0], 4'd0, configuration.node[0][3:0]};
  endfunction

  function automatic logic [31:0] size_register(node_config_t configuration);
    return {11'd0, configuration.size[2], 3'd0, configuration.size[1], 3'd0, configuration.size[0]};
  endfunction

  function automatic logic [31:0] dateline_register(node_config_t configuration);
    return {12'd0, configuration.dateline[2][3:0], 4'd0, configuration.dateline[1][3:0], 4'd0, configuration.dateline[0][3:0]};
  endfunction

  function automatic logic [31:0] limit_register(limit_t limit);
    return {19'd0, limit.reserved, 1'b0, limit.total};
  endfunction

  function automatic limit_t limit_from_register(logic [31:0] value);
    limit_t limit;
    limit.total = value[6:0];
    limit.reserved = value[12:8];
    return limit;
  endfunction

  // Judge a LIMIT write as the register map does
  function automatic bit limit_legal(logic [31:0] value, int num_vcs);
    int total = int'(value[6:0]);
    int reserved = int'(value[12:8]);
    return reserved >= MAX_LENGTH && total <= BUFFER_SLOTS && num_vcs * reserved <= total;
  endfunction

  // Judge NODE and SIZE writes against the registers as they stand, so that every node coordinate stays inside its ring
  function automatic bit size_legal(logic [31:0] value, node_config_t registers);
    for (int d = 0; d < 3; d++)
      if (!(value[8*d +: 5] inside {[1:16]}) || value[8*d +: 5] <= registers.node[d])
        return 0;
    return 1;
  endfunction

  function automatic bit node_legal(logic [31:0] value, node_config_t registers);
    for (int d = 0; d < 3; d++)
      if (5'(value[8*d +: 4]) >= registers.size[d])
        return 0;
    return 1;
  endfunction

  // VC classes
  function automatic int vc_class(int vc, int num_vcs);
    return (vc >= (num_vcs + 1) / 2) ? 1 : 0;
  endfunction

  function automatic int class_first_vc(int vc_class_number, int num_vcs);
    return (vc_class_number == 0) ? 0 : (num_vcs + 1) / 2;
  endfunction

  function automatic int class_last_vc(int vc_class_number, int num_vcs);
    return (vc_class_number == 0) ? (num_vcs + 1) / 2 - 1 : num_vcs - 1;
  endfunction

  // head flit fields
  function automatic int head_length(logic [127:0] data);
    return int'(data[14:12]);
  endfunction

  function automatic int head_destination(logic [127:0] data, int dimension);
    return int'(data[4*dimension +: 4]);
  endfunction

  function automatic bit destination_legal(node_config_t configuration, logic [127:0] data);
    for (int dimension = 0; dimension < 3; dimension++)
      if (head_destination(data, dimension) >= int'(configuration.size[dimension]))
        return 0;
    return 1;
  endfunction

  // Route one head by dimension order with the dateline rule
  function automatic route_t route(node_config_t configuration, int input_port, int input_class, logic [127:0] head);
    route_t result;
    result.output_port = 3'(PORT_LOCAL);
    result.output_class = 1'b0;
    for (int dimension = 0; dimension < 3; dimension++) begin
      int node = int'(configuration.node[dimension]);
      int size = int'(configuration.size[dimension]);
      int dateline = int'(configuration.dateline[dimension]);
      int destination = head_destination(head, dimension);
      int distance;
      bit plus;
      bit same_dimension;
      if (destination != node) begin
        distance = ((destination - node) % size + size) % size;
        plus = (2 * distance <= size);
        same_dimension = (input_port != PORT_LOCAL) && (input_port / 2 == dimension);
        result.output_port = 3'(2 * dimension + (plus ? 0 : 1));
        result.output_class = same_dimension ? 1'(input_class) : 1'b0;
        if (dateline < size) begin
          if (plus && node == dateline)
            result.output_class = 1'b1;
          if (!plus && node == (dateline + 1) % size)
            result.output_class = 1'b1;
        end
        return result;
      end
    end
    return result;
  endfunction

  // Apply the room rule to one downstream VC
  function automatic bit has_room(occupancy_t occupancy, int vc, int length, limit_t limit, int num_vcs);
    int reserved = int'(limit.reserved);
    int shared_free = int'(limit.total) - num_vcs * reserved;
    int growth;
    for (int v = 0; v < num_vcs; v++)
      if (occupancy[v] > reserved)
        shared_free -= occupancy[v] - reserved;
    if (occupancy[vc] + length <= reserved)
      return 1;
    growth = ((occupancy[vc] + length > reserved) ? occupancy[vc] + length - reserved : 0)
           - ((occupancy[vc] > reserved) ? occupancy[vc] - reserved : 0);
    return growth <= shared_free;
  endfunction

  // Pick the least occupied VC of a class with room, or -1
  function automatic int choose_vc(occupancy_t occupancy, int vc_class_number, int length, limit_t limit, int num_vcs);
    int best = -1;
    for (int v = class_first_vc(vc_class_number, num_vcs); v <= class_last_vc(vc_class_number, num_vcs); v++)
      if (has_room(occupancy, v, length, limit, num_vcs) && (best < 0 || occupancy[v] < occupancy[best]))
        best = v;
    return best;
  endfunction

  // Check that a downstream buffer holds no more than the limits allow
  function automatic bit within_limits(occupancy_t occupancy, limit_t limit, int num_vcs);
    int reserved = int'(limit.reserved);
    int shared_used = 0;
    for (int v = 0; v < num_vcs; v++)
      if (occupancy[v] > reserved)
        shared_used += occupancy[v] - reserved;
    return shared_used <= int'(limit.total) - num_vcs * reserved;
  endfunction

  // Framing and error counting of one input
  typedef enum int {FLIT_HEAD, FLIT_BODY, FLIT_DISCARD, FLIT_OVERFLOW} flit_action_e;

  class input_framing;
    int num_vcs;
    int body_due[MAX_VCS];
    bit overflowing[MAX_VCS];
    int discard_count;
    int marks_count;
    int overflow_count;

    function new(int vcs);
      num_vcs = vcs;
      discard_count = 0;
      marks_count = 0;
      overflow_count = 0;
      restart();
    endfunction

    // Expect a head on every VC
    function void restart();
      for (int v = 0; v < MAX_VCS; v++) begin
        body_due[v] = 0;
        overflowing[v] = 0;
      end
    endfunction

    function void clear_counts();
      discard_count = 0;
      marks_count = 0;
      overflow_count = 0;
    endfunction

    // Classify one arriving flit, with overflow set when a good head finds too few free slots.
    // A head mark where a body flit is due ends the open packet of the VC, which is owed
    // fillers_before filler flits, and the flit is then judged as a head. A tail mark before the
    // length ends the flit's own packet, which is owed fillers_after filler flits. Each of these
    // counts once in MARKS.
    function flit_action_e accept(int vc, bit head_mark, bit tail_mark, logic [127:0] data, node_config_t configuration,
                                  bit overflow, output int fillers_before, output int fillers_after);
      int length;
      fillers_before = 0;
      fillers_after = 0;
      if (vc >= num_vcs) begin
        count_discard();
        return FLIT_DISCARD;
      end

      // body flit due
      if (body_due[vc] > 0 && !head_mark) begin
        body_due[vc]--;
        if (overflowing[vc]) begin
          count_overflow();
          return FLIT_OVERFLOW;
        end
        if (tail_mark && body_due[vc] > 0) begin
          fillers_after = body_due[vc];
          body_due[vc] = 0;
          count_marks();
        end else if (!tail_mark && body_due[vc] == 0)
          count_marks();
        return FLIT_BODY;
      end

      // end the open packet at a missing tail, with fillers only for a packet that is stored
      if (body_due[vc] > 0) begin
        fillers_before = overflowing[vc] ? 0 : body_due[vc];
        body_due[vc] = 0;
        count_marks();
      end

      // head due
      length = head_length(data);
      if (!head_mark || !(length inside {[1:MAX_LENGTH]}) || !destination_legal(configuration, data)) begin
        count_discard();
        return FLIT_DISCARD;
      end
      body_due[vc] = length - 1;
      overflowing[vc] = overflow;
      if (overflow) begin
        count_overflow();
        return FLIT_OVERFLOW;
      end
      if (tail_mark && length > 1) begin
        fillers_after = length - 1;
        body_due[vc] = 0;
        count_marks();
      end else if (!tail_mark && length == 1)
        count_marks();
      return FLIT_HEAD;
    endfunction

    function void count_discard();
      if (discard_count < COUNTER_MAX)
        discard_count++;
    endfunction

    function void count_marks();
      if (marks_count < COUNTER_MAX)
        marks_count++;
    endfunction

    function void count_overflow();
      if (overflow_count < COUNTER_MAX)
        overflow_count++;
    endfunction
  endclass

  // Order of packets on every input VC, kept as arrival and departure positions
  class packet_order;
    int arrived[NUM_PORTS * MAX_VCS];
    int departed[NUM_PORTS * MAX_VCS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int q = 0; q < NUM_PORTS * MAX_VCS; q++) begin
        arrived[q] = 0;
        departed[q] = 0;
      end
    endfunction

    // Give an arriving packet its position on its input VC
    function int arrive(int input_port, int vc);
      int q = input_port * MAX_VCS + vc;
      arrived[q]++;
      return arrived[q] - 1;
    endfunction

    // Accept a head only when it is the oldest of its input VC
    function bit leave(int input_port, int vc, int position);
      int q = input_port * MAX_VCS + vc;
      if (position != departed[q])
        return 0;
      departed[q]++;
      return 1;
    endfunction

    // Forget the packets that were offered before this position (dropped by a core reset)
    function void forget_before(int input_port, int vc, int position);
      departed[input_port * MAX_VCS + vc] = position;
    endfunction
  endclass

  // Register file and the core's shadow of it
  // Writes change only the registers. A copy carries every register, and is sent by a COMMIT write
  // and when the core leaves reset. An APB reset returns the registers to their reset values and
  // leaves the shadow alone.
  class config_copy;
    node_config_t registers;
    limit_t register_limit[NUM_PORTS];
    node_config_t sent;
    limit_t sent_limit[NUM_PORTS];
    node_config_t shadow;
    limit_t shadow_limit[NUM_PORTS];
    bit copy_owed;

    function new();
      registers = CONFIG_DEFAULT;
      sent = CONFIG_DEFAULT;
      shadow = CONFIG_DEFAULT;
      for (int p = 0; p < NUM_PORTS; p++) begin
        register_limit[p] = LIMIT_DEFAULT;
        sent_limit[p] = LIMIT_DEFAULT;
        shadow_limit[p] = LIMIT_DEFAULT;
      end
      copy_owed = 0;
    endfunction

    function void apb_reset();
      registers = CONFIG_DEFAULT;
      for (int p = 0; p < NUM_PORTS; p++)
        register_limit[p] = LIMIT_DEFAULT;
    endfunction

    // Take a write that the register map accepts
    function void write(logic [11:0] address, logic [31:0] value);
      if (address == REG_NODE)
        for (int d = 0; d < 3; d++)
          registers.node[d] = {1'b0, value[8*d +: 4]};
      if (address == REG_SIZE)
        for (int d = 0; d < 3; d++)
          registers.size[d] = value[8*d +: 5];
      if (address == REG_DATELINE)
        for (int d = 0; d < 3; d++)
          registers.dateline[d] = {1'b0, value[8*d +: 4]};
      if (address >= REG_LIMIT && address < REG_LIMIT + 12'(4 * NUM_PORTS) && address[1:0] == 2'b00)
        register_limit[int'(address - REG_LIMIT) / 4] = limit_from_register(value);
      if (address == REG_COMMIT && value[0])
        send();
    endfunction

    // Start a copy of every register, as a COMMIT write or the core's start-up does
    function void send();
      sent = registers;
      for (int p = 0; p < NUM_PORTS; p++)
        sent_limit[p] = register_limit[p];
      copy_owed = 1;
    endfunction

    function void landed();
      if (!copy_owed)
        return;
      shadow = sent;
      for (int p = 0; p < NUM_PORTS; p++)
        shadow_limit[p] = sent_limit[p];
      copy_owed = 0;
    endfunction
  endclass

  // Ready of a link partner, as the output on that link must obey it
  // The output registers the partner's ready and grants only while its link is up, and a head
  // leaves the pins 3 cycles after its grant. The link goes down with the registered ready. It comes
  // up with the registered ready once no packet is open, and no earlier than quiet cycles after the
  // last flit that left while it was down, since a partner that is back discards such flits and
  // returns their credits. A packet already granted is finished whatever the ready does.
  class partner_ready;
    int latency;
    int quiet;
    bit level;
    int change_cycle[$];
    bit change_level[$];
    bit link_up;
    int up_cycle;
    int down_flit;
    int link_cycle[$];
    bit link_level[$];

    function new(int cycles, int quiet_cycles);
      latency = cycles;
      quiet = quiet_cycles;
      level = 1;
      link_up = 1;
      up_cycle = -1;
      down_flit = -1000;
    endfunction

    function void drive(bit value, int cycle);
      if (value == level)
        return;
      level = value;
      change_cycle.push_back(cycle);
      change_level.push_back(value);
    endfunction

    function bit level_at(int cycle);
      bit value = 1;
      foreach (change_cycle[k])
        if (change_cycle[k] <= cycle)
          value = change_level[k];
      return value;
    endfunction

    // Follow the output once per cycle, with a flit on its pins and whether a packet is still open
    function void observe(int cycle, bit valid, bit packet_open);
      bit seen = level_at(cycle - 1);
      if (link_up && !seen)
        set_link(0, cycle);
      if (!link_up && valid)
        down_flit = cycle;
      if (!link_up && seen && !valid && !packet_open && cycle >= down_flit + quiet) begin
        set_link(1, cycle);
        up_cycle = cycle;
      end
    endfunction

    function void set_link(bit value, int cycle);
      link_up = value;
      link_cycle.push_back(cycle);
      link_level.push_back(value);
    endfunction

    function bit link_at(int cycle);
      bit value = 1;
      foreach (link_cycle[k])
        if (link_cycle[k] <= cycle)
          value = link_level[k];
      return value;
    endfunction

    // Whether a head may be on the pins in this cycle, from a grant made while the link was up
    function bit head_allowed(int cycle);
      return link_at(cycle - (latency - 1));
    endfunction

    // Cycle at which a waiting head must leave an idle output after the link came up
    function int first_head();
      return up_cycle + latency - 1;
    endfunction
  endclass

endpackage
