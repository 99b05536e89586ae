// Router output port

module rtr_output_port
  import rtr_pkg::*;
#(
  parameter int PORT = 0,
  parameter int NUM_VCS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  credit_limit_t limit,
  input  logic tx_credit,
  input  logic [1:0] tx_credit_vc,
  input  logic tx_ready,
  output logic link_ready_next,
  output logic [1:0][2:0] room_length,
  input  logic assign_valid,
  input  logic assign_class,
  input  logic [2:0] assign_length,
  input  logic send_valid,
  input  logic send_head,
  input  logic send_tail,
  input  logic [NUM_PORTS-1:0] send_select,
  input  logic [NUM_PORTS-1:0][FLIT_BITS-1:0] read_data,
  output logic tx_valid,
  output logic tx_head,
  output logic tx_tail,
  output logic [1:0] tx_vc,
  output logic [FLIT_BITS-1:0] tx_data,
  output logic error_credit
);

  localparam int CLASS_ONE_FIRST = class_one_first(NUM_VCS);

  // Largest deduction for grants not yet counted that can still meet a free output
  localparam int MAX_DEDUCTED = 2;
  localparam int MAX_NEED = MAX_LENGTH + MAX_DEDUCTED;
  localparam logic [7:0] DEFAULT_HEADROOM = 8'(LIMIT_DEFAULT.total) - 8'(LIMIT_DEFAULT.reserved) * 8'(NUM_VCS - 1);

  // Credit and ready input registers
  logic credit_valid;
  logic [1:0] credit_vc;
  logic partner_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
      credit_vc <= '0;
      partner_ready <= 1'b0;
    end else begin
      credit_valid <= tx_credit;
      credit_vc <= tx_credit_vc;
      partner_ready <= tx_ready;
    end
  end

  // Hold the link down after a packet that was still leaving when the partner dropped ready
  // Such a packet is finished on the pins. If the partner is back by then, it discards the rest
  // of the packet and returns credits, so the link comes up only once the packet has left and
  // QUIET_CYCLES more have passed, and those credits are ignored. A link that comes up idle comes
  // up at once.
  localparam logic [2:0] QUIET_CYCLES = 3'd7;

  logic packet_open;
  logic stage_valid;
  logic [2:0] quiet;
  logic ready_seen;
  logic output_idle;

  // No grant is made while the link is down, so a flit at the send stage always belongs to an open packet.
  logic link_ready;

  assign output_idle = ~packet_open & ~stage_valid & ~tx_valid & (quiet == '0);
  assign link_ready = partner_ready & (ready_seen | output_idle);

  // The same figure one cycle ahead, for the allocator's own register
  // It is built from the next values of the terms above: the ready and send-stage inputs are
  // registers or pins, so it settles early in the cycle and the allocator reads the link state from
  // a flip-flop of its own rather than across the die.
  logic packet_open_next;
  logic [2:0] quiet_next;
  logic output_idle_next;

  always_comb begin
    packet_open_next = send_valid ? ~send_tail : packet_open;
    if (tx_valid & ~link_ready) begin
      quiet_next = QUIET_CYCLES;
    end else if (quiet != '0) begin
      quiet_next = quiet - 3'd1;
    end else begin
      quiet_next = quiet;
    end
    output_idle_next = ~packet_open_next & ~send_valid & ~stage_valid & (quiet_next == '0);
    link_ready_next = ~rst & tx_ready & (link_ready | output_idle_next);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
      quiet <= '0;
      ready_seen <= 1'b0;
    end else begin
      if (send_valid) begin
        packet_open <= ~send_tail;
      end
      if (tx_valid & ~link_ready) begin
        quiet <= QUIET_CYCLES;
      end else if (quiet != '0) begin
        quiet <= quiet - 3'd1;
      end
      ready_seen <= link_ready;
    end
  end

  // Grant of the previous cycle
  // The allocator decides only the class and length. The VC is picked here one cycle later from
  // exact counts, which keeps the VC choice and the count update out of the allocation loop.
  logic grant_valid;
  logic grant_class;
  logic [2:0] grant_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant_class <= 1'b0;
      grant_length <= '0;
    end else begin
      grant_valid <= assign_valid;
      grant_class <= assign_class;
      grant_length <= assign_length;
    end
  end

  // Occupancy state
  // Headroom is the free shared slots plus the VC's unused reserved slots, and a packet of length L
  // has room when L <= headroom. This equals the room rule while the shared slots are never
  // overdrawn, which the rule itself ensures. Spare is reserved minus the count, so it is negative
  // while the VC holds shared slots.
  logic [6:0] occupancy [NUM_VCS];
  logic signed [7:0] headroom [NUM_VCS];
  logic signed [7:0] spare [NUM_VCS];

  // Apply the registered credit
  // A credit for a VC whose count is 0, or for a VC that does not exist, is refused.
  logic [NUM_VCS-1:0] credit_hit;
  logic credit_shared;
  logic all_zero;
  logic take_limit;

  always_comb begin
    all_zero = 1'b1;
    credit_shared = 1'b0;
    for (int v = 0; v < NUM_VCS; v++) begin
      credit_hit[v] = credit_valid & (credit_vc == 2'(v)) & (occupancy[v] != 7'd0);
      credit_shared = credit_shared | (credit_hit[v] & spare[v][7]);
      all_zero = all_zero & (occupancy[v] == 7'd0);
    end
  end

  // Take new limits only with every count at 0 and no grant waiting to be counted
  // While the link is down, the counts are held at 0 on the limits and every credit is ignored.
  assign take_limit = ~link_ready | (all_zero & ~grant_valid);

  logic [6:0] occupancy_after [NUM_VCS];
  logic signed [7:0] headroom_after [NUM_VCS];
  logic signed [7:0] spare_after [NUM_VCS];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      occupancy_after[v] = occupancy[v] - 7'(credit_hit[v]);
      headroom_after[v] = headroom[v] + 8'(credit_shared | credit_hit[v]);
      spare_after[v] = spare[v] + 8'(credit_hit[v]);
    end
  end

  // Rank VCs by occupancy, the lower number first on a tie
  // The choice works from the counts before this cycle's credit, which keeps the credit adders
  // off its path. This is safe because a credit only adds room, and the room figure that let the
  // grant through did not count on it.
  logic [NUM_VCS-1:0] better [NUM_VCS];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int u = 0; u < NUM_VCS; u++) begin
        if (v < u) begin
          better[v][u] = occupancy[v] <= occupancy[u];
        end else begin
          better[v][u] = occupancy[v] < occupancy[u];
        end
      end
    end
  end

  // Pick the VC for the registered grant
  logic [NUM_VCS-1:0] fits;
  logic [NUM_VCS-1:0] chosen;
  logic [1:0] chosen_vc;

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      fits[v] = grant_valid & ((v >= CLASS_ONE_FIRST) == grant_class) & (int'(headroom[v]) >= int'(grant_length));
    end
    chosen_vc = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      chosen[v] = fits[v];
      for (int u = 0; u < NUM_VCS; u++) begin
        if (u != v) begin
          chosen[v] = chosen[v] & (~fits[u] | better[v][u]);
        end
      end
      chosen_vc = chosen_vc | ({2{chosen[v]}} & 2'(v));
    end
  end

  // Count the grant
  // The chosen VC loses the whole length and every other VC loses the shared slots it took.
  logic signed [7:0] growth [NUM_VCS];
  logic [2:0] shared_taken;
  logic [7:0] limit_headroom;
  logic [6:0] occupancy_next [NUM_VCS];
  logic signed [7:0] headroom_next [NUM_VCS];
  logic signed [7:0] spare_next [NUM_VCS];

  assign limit_headroom = 8'(limit.total) - 8'(limit.reserved) * 8'(NUM_VCS - 1);

  always_comb begin
    shared_taken = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      growth[v] = 8'(grant_length) - (spare_after[v][7] ? 8'sd0 : spare_after[v]);
      if (growth[v] > 8'sd0) begin
        shared_taken = shared_taken | ({3{chosen[v]}} & growth[v][2:0]);
      end
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      if (take_limit) begin
        occupancy_next[v] = '0;
        headroom_next[v] = limit_headroom;
        spare_next[v] = 8'(limit.reserved);
      end else if (chosen[v]) begin
        occupancy_next[v] = occupancy_after[v] + 7'(grant_length);
        headroom_next[v] = headroom_after[v] - 8'(grant_length);
        spare_next[v] = spare_after[v] - 8'(grant_length);
      end else begin
        occupancy_next[v] = occupancy_after[v];
        headroom_next[v] = headroom_after[v] - 8'(shared_taken);
        spare_next[v] = spare_after[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy[v] <= '0;
        headroom[v] <= DEFAULT_HEADROOM;
        spare[v] <= 8'(LIMIT_DEFAULT.reserved);
      end
    end else begin
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy[v] <= occupancy_next[v];
        headroom[v] <= headroom_next[v];
        spare[v] <= spare_next[v];
      end
    end
  end

  // Find the room of each class before the registered grant
  // A class has room for L when some VC has headroom or unused reserved slots of at least L. The
  // room is taken from the new limits in the cycle they are taken, because a grant of this cycle
  // is counted under them. The unused reserved slots that a VC choice can rely on are those before
  // this cycle's credit, as the choice does not see it.
  logic signed [7:0] headroom_basis [NUM_VCS];
  logic signed [7:0] spare_basis [NUM_VCS];
  logic signed [7:0] spare_chosen_basis [NUM_VCS];
  logic [MAX_NEED:1] headroom_at_least [2];
  logic [MAX_NEED:1] spare_at_least [2];
  logic [MAX_NEED:1] spare_chosen_at_least [2];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      headroom_basis[v] = take_limit ? limit_headroom : headroom_after[v];
      spare_basis[v] = take_limit ? 8'(limit.reserved) : spare_after[v];
      spare_chosen_basis[v] = take_limit ? 8'(limit.reserved) : spare[v];
    end
    for (int c = 0; c < 2; c++) begin
      headroom_at_least[c] = '0;
      spare_at_least[c] = '0;
      spare_chosen_at_least[c] = '0;
    end
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int length = 1; length <= MAX_NEED; length++) begin
        headroom_at_least[v >= CLASS_ONE_FIRST][length] = headroom_at_least[v >= CLASS_ONE_FIRST][length]
          | (int'(headroom_basis[v]) >= length);
        spare_at_least[v >= CLASS_ONE_FIRST][length] = spare_at_least[v >= CLASS_ONE_FIRST][length]
          | (int'(spare_basis[v]) >= length);
        spare_chosen_at_least[v >= CLASS_ONE_FIRST][length] = spare_chosen_at_least[v >= CLASS_ONE_FIRST][length]
          | (int'(spare_chosen_basis[v]) >= length);
      end
    end
  end

  // Longest packet that still fits after deducting the given amounts
  function automatic logic [2:0] room_after(
    input logic [MAX_NEED:1] headroom_hot,
    input logic [MAX_NEED:1] spare_hot,
    input logic [3:0] all_deducted,
    input logic [3:0] same_deducted
  );
    logic [2:0] longest;
    longest = 3'd0;
    for (int length = 1; length <= MAX_LENGTH; length++) begin
      for (int amount = 0; amount <= MAX_DEDUCTED; amount++) begin
        if ((all_deducted == 4'(amount) && headroom_hot[length + amount])
            || (same_deducted == 4'(amount) && spare_hot[length + amount])) begin
          longest = 3'(length);
        end
      end
    end
    return longest;
  endfunction

  // Part of a class's grants that its best unused reserved slots cannot hold
  function automatic logic [3:0] beyond_spare(
    input logic [3:0] amount,
    input logic [MAX_NEED:1] spare_hot
  );
    logic [3:0] beyond;
    beyond = amount;
    for (int covered = 1; covered <= MAX_NEED; covered++) begin
      if (spare_hot[covered] && 4'(covered) <= amount) begin
        beyond = amount - 4'(covered);
      end
    end
    return beyond;
  endfunction

  // Deduct the grants that the counts do not yet hold
  // A grant takes at most its length from the headroom of a VC of its own class. A grant of the
  // other class takes only shared slots, and only the part that the least occupied VC of that class
  // cannot hold in its unused reserved slots. The figure is conservative, so a packet can wait a
  // cycle longer near a full buffer but never overfills it. The room for the next cycle is
  // prepared three ways and picked by this cycle's grant: none, one of the same class or one of
  // the other class. Only a one-flit grant can be followed by another grant in the
  // next cycle, so one flit is deducted for it. A deduction above two flits leaves no room, which
  // is harmless because it happens only while the output is still busy.
  logic [3:0] pending [2];
  logic [1:0][2:0] room_none;
  logic [1:0][2:0] room_same;
  logic [1:0][2:0] room_other;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pending[c] = (grant_valid && grant_class == 1'(c)) ? 4'(grant_length) : 4'd0;
    end
    for (int c = 0; c < 2; c++) begin
      room_none[c] = room_after(headroom_at_least[c], spare_at_least[c],
        pending[c] + beyond_spare(pending[1 - c], spare_chosen_at_least[1 - c]), pending[c]);
      room_same[c] = room_after(headroom_at_least[c], spare_at_least[c],
        pending[c] + 4'd1 + beyond_spare(pending[1 - c], spare_chosen_at_least[1 - c]), pending[c] + 4'd1);
      room_other[c] = room_after(headroom_at_least[c], spare_at_least[c],
        pending[c] + beyond_spare(pending[1 - c] + 4'd1, spare_chosen_at_least[1 - c]), pending[c]);
    end
  end

  // Register the room that goes with this cycle's grant
  // The select comes late from the allocator, so the room leaves this port straight from
  // flip-flops at the start of the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      room_length <= {2{3'(MAX_LENGTH)}};
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (!assign_valid) begin
          room_length[c] <= room_none[c];
        end else if (assign_class == 1'(c)) begin
          room_length[c] <= room_same[c];
        end else begin
          room_length[c] <= room_other[c];
        end
      end
    end
  end

  // Count refused credits
  always_ff @(posedge clk) begin
    if (rst) begin
      error_credit <= 1'b0;
    end else begin
      error_credit <= credit_valid & link_ready & ~|credit_hit;
    end
  end

  // Hold the VC of the packet in flight
  logic [1:0] packet_vc;
  logic [1:0] send_vc;

  assign send_vc = grant_valid ? chosen_vc : packet_vc;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_vc <= '0;
    end else begin
      packet_vc <= send_vc;
    end
  end

  // Delay the send by one cycle to meet the SRAM data
  // The head is sent in the cycle after its grant, so its VC comes straight from the choice.
  logic stage_head;
  logic stage_tail;
  logic [1:0] stage_vc;
  logic [NUM_PORTS-1:0] stage_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_head <= 1'b0;
      stage_tail <= 1'b0;
      stage_vc <= '0;
      stage_select <= '0;
    end else begin
      stage_valid <= send_valid;
      stage_head <= send_head;
      stage_tail <= send_tail;
      stage_vc <= send_vc;
      stage_select <= send_select;
    end
  end

  // Crossbar slice
  logic [FLIT_BITS-1:0] switched_data;

  rtr_crossbar u_crossbar (
    .select(stage_select),
    .read_data(read_data),
    .data(switched_data)
  );

  // Output register, control flip-flops never gated
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_head <= 1'b0;
      tx_tail <= 1'b0;
      tx_vc <= '0;
    end else begin
      tx_valid <= stage_valid;
      tx_head <= stage_head;
      tx_tail <= stage_tail;
      tx_vc <= stage_vc;
    end
  end

  // Output data register on a gated clock
  logic data_clk;

  rtr_clock_gate u_data_gate (
    .clk(clk),
    .enable(stage_valid | rst),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (rst) begin
      tx_data <= '0;
    end else begin
      tx_data <= switched_data;
    end
  end

endmodule
