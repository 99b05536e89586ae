// Input buffer manager

module rtr_buffer_manager
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        append_valid,
  input  logic [1:0]                  append_vc,
  input  logic                        append_head,
  input  logic                        append_short,
  input  route_record_t               append_record,
  input  logic                        close_valid,
  output logic [SLOT_BITS-1:0]        write_slot,

  input  logic                        read_valid,
  input  logic [1:0]                  read_vc,
  input  logic                        read_head,
  input  logic                        read_tail,
  output logic [SLOT_BITS-1:0]        read_slot,
  output logic                        read_filler,

  output logic [NUM_VCS-1:0]          first_valid,
  output route_record_t [NUM_VCS-1:0] first_record,
  output logic [NUM_VCS-1:0]          second_valid,
  output route_record_t [NUM_VCS-1:0] second_record,
  output logic [NUM_VCS-1:0]          filling_next,
  output logic [NUM_VCS-1:0]          flit_waiting
);

  localparam int COUNT_BITS = SLOT_BITS + 1;

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // Head slot and route record of the packet that follows a stored head on its VC
  typedef struct packed {
    slot_t         slot;
    route_record_t record;
  } packet_link_t;

  // per-slot arrays
  slot_t        next_pointer [SLOTS];
  packet_link_t packet_link [SLOTS];

  // free list
  slot_t  free_head;
  slot_t  free_tail;
  count_t free_count;
  logic   freed_valid;
  slot_t  freed_slot;

  // VC lists
  logic [NUM_VCS-1:0] filling;
  slot_t  vc_head [NUM_VCS];
  slot_t  vc_tail [NUM_VCS];
  count_t vc_count [NUM_VCS];

  // Last stored flit of a packet cut short, per slot
  logic [SLOTS-1:0] short_end;

  // packets not yet granted, per VC
  slot_t                second_slot [NUM_VCS];
  logic [SLOT_BITS-1:0] later_count [NUM_VCS];
  slot_t                last_slot [NUM_VCS];

  logic [NUM_VCS-1:0] append_onehot;
  logic [NUM_VCS-1:0] read_onehot;
  logic [NUM_VCS-1:0] arrive_onehot;
  logic [NUM_VCS-1:0] grant_onehot;
  logic [NUM_VCS-1:0] close_onehot;
  logic [NUM_VCS-1:0] close_drained;
  logic [NUM_VCS-1:0] last_read_onehot;
  logic               close_stored;
  logic               read_short_end;

  logic   free_empty;
  logic   free_single;
  count_t free_count_next;
  logic   free_link_write;
  slot_t  free_head_next_pointer;
  slot_t  read_next_pointer;

  slot_t         append_tail;
  logic          append_linked;
  slot_t         append_last;
  logic          append_deep;
  packet_link_t  packet_link_data;
  slot_t         second_slot_read;
  packet_link_t  packet_link_read;

  logic [SLOTS-1:0] tail_match;
  logic [SLOTS-1:0] next_write_free;
  logic [SLOTS-1:0] link_write;

  // Decode the VC of each operation
  // A read of a VC that is filling takes no slot, so read_onehot leaves it out.
  always_comb begin
    read_filler = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      append_onehot[v] = append_valid && append_vc == 2'(v);
      read_onehot[v] = read_valid && read_vc == 2'(v) && !filling[v];
      arrive_onehot[v] = append_onehot[v] && append_head;
      grant_onehot[v] = read_onehot[v] && read_head;
      close_onehot[v] = close_valid && append_vc == 2'(v);
      last_read_onehot[v] = read_valid && read_vc == 2'(v) && read_tail;
      read_filler = read_filler || (read_valid && read_vc == 2'(v) && filling[v]);
    end
  end

  // Pop a free slot
  // With the free list empty, the slot pushed in this cycle is handed straight to the append.
  assign write_slot = free_empty ? freed_slot : free_head;

  // Read the head slot of the read VC
  always_comb begin
    read_slot = vc_head[0];
    for (int v = 1; v < NUM_VCS; v++)
      if (read_onehot[v])
        read_slot = vc_head[v];
  end

  // Look up the two next pointers
  assign free_head_next_pointer = next_pointer[free_head];
  assign read_next_pointer = next_pointer[read_slot];

  // Link the appended slot behind its VC tail
  // Take the tail and the need for a link from registers only, so that the late append_valid enters last.
  // An append to a VC whose only flit is being read needs no link, because the new slot becomes the head.
  always_comb begin
    append_tail = vc_tail[0];
    append_linked = 1'b0;
    for (int v = 0; v < NUM_VCS; v++)
      if (append_vc == 2'(v)) begin
        append_tail = vc_tail[v];
        append_linked = vc_count[v] > COUNT_BITS'(1) || (vc_count[v] == COUNT_BITS'(1) && !read_onehot[v]);
      end
  end

  // Link the freed slot behind the free tail
  assign free_link_write = freed_valid && !free_empty && !(append_valid && free_single);

  // Decode the next-pointer writes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      tail_match[s] = append_linked && append_tail == SLOT_BITS'(s);
      next_write_free[s] = free_link_write && free_tail == SLOT_BITS'(s);
    end
  end

  // Store next pointers, one clock gate per slot
  // A gate per slot leaves out the hold multiplexer of every array flip-flop, which costs more area than the gate.
  for (genvar s = 0; s < SLOTS; s++) begin : g_next
    logic  slot_clk;
    slot_t pointer;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (append_valid && tail_match[s]) || next_write_free[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // Reset to a chain through every slot, which is the free list after reset
    // A VC tail never lies on the free list, so tail_match alone can steer the data.
    always_ff @(posedge slot_clk)
      if (rst)
        pointer <= SLOT_BITS'(s + 1);
      else if (tail_match[s])
        pointer <= write_slot;
      else
        pointer <= freed_slot;

    assign next_pointer[s] = pointer;
  end

  // Pick the packet link write
  // A head goes to the link array only when two older packets of its VC are still waiting for a grant.
  always_comb begin
    append_last = last_slot[0];
    append_deep = 1'b0;
    for (int v = 0; v < NUM_VCS; v++)
      if (append_vc == 2'(v)) begin
        append_last = last_slot[v];
        append_deep = second_valid[v] && (!grant_onehot[v] || later_count[v] != '0);
      end
  end

  // Decode the link writes
  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      link_write[s] = append_valid && append_head && append_deep && append_last == SLOT_BITS'(s);
  end

  // Store packet links, one clock gate per slot
  assign packet_link_data = rst ? '0 : {write_slot, append_record};

  for (genvar s = 0; s < SLOTS; s++) begin : g_link
    logic         slot_clk;
    packet_link_t entry;

    rtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || link_write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      entry <= packet_link_data;

    assign packet_link[s] = entry;
  end

  // Mark the last stored flit of a packet cut short
  // An early tail marks its own slot. A packet cut by a head mark marks its VC tail, unless
  // that flit is read in this cycle or already gone, and then the VC starts filling at once.
  always_comb begin
    close_stored = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      close_drained[v] = close_onehot[v]
        && (vc_count[v] == '0 || (vc_count[v] == COUNT_BITS'(1) && read_onehot[v]));
      close_stored = close_stored || (close_onehot[v] && !close_drained[v]);
    end
  end

  always_ff @(posedge clk)
    if (rst)
      short_end <= '0;
    else
      for (int s = 0; s < SLOTS; s++)
        if (append_valid && write_slot == SLOT_BITS'(s))
          short_end[s] <= append_short;
        else if (close_stored && append_tail == SLOT_BITS'(s))
          short_end[s] <= 1'b1;

  // Fill from the read of a marked slot until the packet's last read
  // The flag comes from flip-flops in the next cycle, so the read loop only sees it registered.
  assign read_short_end = short_end[read_slot];

  // The next value also goes to the allocator, which keeps a register of its own, so that its
  // loop starts from a flip-flop beside it and not from this one at the input port. Every term
  // comes from registers at the start of the cycle: the allocator's read registers, the append
  // side and this manager's own state.
  always_comb
    for (int v = 0; v < NUM_VCS; v++)
      filling_next[v] = (read_onehot[v] && read_short_end) || close_drained[v]
                     || (filling[v] && !last_read_onehot[v]);

  always_ff @(posedge clk)
    if (rst)
      filling <= '0;
    else
      filling <= filling_next;

  // Look up the packet behind the second one of the granted VC
  always_comb begin
    second_slot_read = second_slot[0];
    for (int v = 1; v < NUM_VCS; v++)
      if (read_onehot[v])
        second_slot_read = second_slot[v];
  end

  assign packet_link_read = packet_link[second_slot_read];

  // Update the free list
  // Keep the empty and single flags in flip-flops, because write_slot and the bypasses wait on them.
  assign free_count_next = free_count + COUNT_BITS'(freed_valid) - COUNT_BITS'(append_valid);

  always_ff @(posedge clk)
    if (rst) begin
      free_head <= '0;
      free_tail <= SLOT_BITS'(SLOTS - 1);
      free_count <= COUNT_BITS'(SLOTS);
      free_empty <= 1'b0;
      free_single <= 1'b0;
      freed_valid <= 1'b0;
      freed_slot <= '0;
    end else begin
      if (append_valid && !free_empty && !(freed_valid && free_single))
        free_head <= free_head_next_pointer;
      else if (freed_valid && (free_empty ? !append_valid : append_valid && free_single))
        free_head <= freed_slot;

      if (freed_valid && !(append_valid && free_empty))
        free_tail <= freed_slot;

      free_count <= free_count_next;
      free_empty <= free_count_next == '0;
      free_single <= free_count_next == COUNT_BITS'(1);

      // Free the read slot one cycle late, so that it is never written in its read cycle
      freed_valid <= read_valid && !read_filler;
      freed_slot <= read_slot;
    end

  // Update the VC lists
  for (genvar v = 0; v < NUM_VCS; v++) begin : g_vc
    logic empty;
    logic single;

    assign empty = vc_count[v] == '0;
    assign single = vc_count[v] == COUNT_BITS'(1);

    always_ff @(posedge clk)
      if (rst) begin
        vc_head[v] <= '0;
        vc_tail[v] <= '0;
        vc_count[v] <= '0;
      end else begin
        if (append_onehot[v] && (empty || (single && read_onehot[v])))
          vc_head[v] <= write_slot;
        else if (read_onehot[v])
          vc_head[v] <= read_next_pointer;

        if (append_onehot[v])
          vc_tail[v] <= write_slot;

        vc_count[v] <= vc_count[v] + COUNT_BITS'(append_onehot[v]) - COUNT_BITS'(read_onehot[v]);
      end

    // Track the packets not yet granted
    always_ff @(posedge clk)
      if (rst) begin
        first_valid[v] <= 1'b0;
        first_record[v] <= '0;
        second_valid[v] <= 1'b0;
        second_record[v] <= '0;
        second_slot[v] <= '0;
        later_count[v] <= '0;
        last_slot[v] <= '0;
      end else begin
        if (grant_onehot[v]) begin
          if (!second_valid[v]) begin
            first_valid[v] <= arrive_onehot[v];
            first_record[v] <= append_record;
          end else begin
            first_record[v] <= second_record[v];
            if (later_count[v] != '0) begin
              second_record[v] <= packet_link_read.record;
              second_slot[v] <= packet_link_read.slot;
              later_count[v] <= later_count[v] - SLOT_BITS'(!arrive_onehot[v]);
            end else begin
              second_valid[v] <= arrive_onehot[v];
              second_record[v] <= append_record;
              second_slot[v] <= write_slot;
            end
          end
        end else if (arrive_onehot[v]) begin
          if (!first_valid[v]) begin
            first_valid[v] <= 1'b1;
            first_record[v] <= append_record;
          end else if (!second_valid[v]) begin
            second_valid[v] <= 1'b1;
            second_record[v] <= append_record;
            second_slot[v] <= write_slot;
          end else begin
            later_count[v] <= later_count[v] + 1'b1;
          end
        end

        if (arrive_onehot[v])
          last_slot[v] <= write_slot;
      end

    assign flit_waiting[v] = append_onehot[v] || filling[v] || vc_count[v] > COUNT_BITS'(1) || (single && !read_onehot[v]);
  end

endmodule
