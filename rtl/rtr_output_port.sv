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
  localparam logic [7:0] DEFAULT_HEADROOM = 8'(LIMIT_DEFAULT.total) - 8'(LIMIT_DEFAULT.reserved) * 8'(NUM_VCS - 1);

  // Credit input register
  logic credit_valid;
  logic [1:0] credit_vc;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= 1'b0;
      credit_vc <= '0;
    end else begin
      credit_valid <= tx_credit;
      credit_vc <= tx_credit_vc;
    end
  end

  // Occupancy state
  // Headroom is the free shared slots plus the VC's unused reserved slots, and a packet of length L
  // has room when L <= headroom. This equals the room rule while the shared slots are never
  // overdrawn, which the rule itself ensures. The comparisons are also kept registered as a
  // thermometer (room) to start the allocation loop at flip-flops.
  logic [6:0] occupancy [NUM_VCS];
  logic signed [7:0] headroom [NUM_VCS];
  logic [MAX_LENGTH:1] room [NUM_VCS];
  logic [4:0] reserved;

  // Rank VCs by occupancy, the lower number first on a tie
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

  // Pick a VC for every length ahead of the grant
  logic [MAX_LENGTH:1] pick [NUM_VCS];

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      pick[v] = room[v];
      for (int u = 0; u < NUM_VCS; u++) begin
        if (u != v && (u >= CLASS_ONE_FIRST) == (v >= CLASS_ONE_FIRST)) begin
          pick[v] = pick[v] & (~room[u] | {MAX_LENGTH{better[v][u]}});
        end
      end
    end
  end

  // Apply the registered credit
  // A credit for a VC whose count is 0, or for a VC that does not exist, is refused.
  logic [NUM_VCS-1:0] credit_hit;
  logic [NUM_VCS-1:0] over_reserved;
  logic credit_shared;
  logic all_zero;

  always_comb begin
    all_zero = 1'b1;
    for (int v = 0; v < NUM_VCS; v++) begin
      credit_hit[v] = credit_valid & (credit_vc == 2'(v)) & (occupancy[v] != 7'd0);
      over_reserved[v] = occupancy[v] > 7'(reserved);
      all_zero = all_zero & (occupancy[v] == 7'd0);
    end
    credit_shared = |(credit_hit & over_reserved);
  end

  // Headroom with the credit applied, or from new limits when every count is 0
  logic [7:0] limit_headroom;
  logic [6:0] occupancy_after [NUM_VCS];
  logic signed [7:0] headroom_after [NUM_VCS];

  assign limit_headroom = 8'(limit.total) - 8'(limit.reserved) * 8'(NUM_VCS - 1);

  always_comb begin
    for (int v = 0; v < NUM_VCS; v++) begin
      occupancy_after[v] = occupancy[v] - 7'(credit_hit[v]);
      if (all_zero) begin
        headroom_after[v] = limit_headroom;
      end else begin
        headroom_after[v] = headroom[v] + 8'(credit_shared | credit_hit[v]);
      end
    end
  end

  // Shared slots that a packet of each length would take on each VC
  logic [2:0] growth [NUM_VCS][1:MAX_LENGTH];
  logic signed [8:0] excess;

  always_comb begin
    excess = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        excess = 9'(occupancy_after[v]) + 9'(length) - 9'(reserved);
        if (excess <= 9'sd0) begin
          growth[v][length] = 3'd0;
        end else if (excess >= 9'(length)) begin
          growth[v][length] = 3'(length);
        end else begin
          growth[v][length] = excess[2:0];
        end
      end
    end
  end

  // Work out what each possible grant takes from every VC
  // The granted VC loses the whole length and every other VC loses the shared slots it took.
  logic [2:0] taken [NUM_VCS][2][1:MAX_LENGTH];
  logic [2:0] shared_taken;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        shared_taken = '0;
        for (int v = 0; v < NUM_VCS; v++) begin
          if ((v >= CLASS_ONE_FIRST) == (c == 1)) begin
            shared_taken = shared_taken | ({3{pick[v][length]}} & growth[v][length]);
          end
        end
        for (int v = 0; v < NUM_VCS; v++) begin
          if ((v >= CLASS_ONE_FIRST) == (c == 1) && pick[v][length]) begin
            taken[v][c][length] = 3'(length);
          end else begin
            taken[v][c][length] = shared_taken;
          end
        end
      end
    end
  end

  // Decode the grant
  logic [1:0][MAX_LENGTH:1] grant_case;
  logic no_grant;
  logic [NUM_VCS-1:0] chosen;
  logic [1:0] chosen_vc;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        grant_case[c][length] = assign_valid & (assign_class == 1'(c)) & (assign_length == 3'(length));
      end
    end
    no_grant = ~|grant_case;
    chosen_vc = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      chosen[v] = |(grant_case[v >= CLASS_ONE_FIRST] & pick[v]);
      chosen_vc = chosen_vc | ({2{chosen[v]}} & 2'(v));
    end
  end

  // Select every next value by the amount taken, from copies prepared for each amount
  logic [MAX_LENGTH:0] taken_hot [NUM_VCS];
  logic [2:0] amount_taken;
  logic borrow;
  logic [2:0] low_headroom;
  logic [4:0] high_headroom;
  logic [3:0] low_occupancy;
  logic [3:0] high_occupancy;
  logic [6:0] occupancy_next [NUM_VCS];
  logic signed [7:0] headroom_next [NUM_VCS];
  logic [MAX_LENGTH:1] room_next [NUM_VCS];

  always_comb begin
    amount_taken = '0;
    borrow = 1'b0;
    low_headroom = '0;
    high_headroom = '0;
    low_occupancy = '0;
    high_occupancy = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      taken_hot[v] = '0;
      taken_hot[v][0] = no_grant;
      for (int c = 0; c < 2; c++) begin
        for (int length = 1; length <= MAX_LENGTH; length++) begin
          for (int amount = 0; amount <= MAX_LENGTH; amount++) begin
            if (taken[v][c][length] == 3'(amount)) begin
              taken_hot[v][amount] = taken_hot[v][amount] | grant_case[c][length];
            end
          end
        end
      end

      // Room thermometer
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        room_next[v][length] = 1'b0;
        for (int amount = 0; amount <= MAX_LENGTH; amount++) begin
          room_next[v][length] = room_next[v][length] | (taken_hot[v][amount] & (headroom_after[v] >= 8'(length + amount)));
        end
      end

      // Headroom, the low bits subtracted late and the borrow selecting the high bits
      amount_taken = '0;
      for (int amount = 0; amount <= MAX_LENGTH; amount++) begin
        amount_taken = amount_taken | ({3{taken_hot[v][amount]}} & 3'(amount));
      end
      {borrow, low_headroom} = {1'b0, headroom_after[v][2:0]} - {1'b0, amount_taken};
      high_headroom = borrow ? headroom_after[v][7:3] - 5'd1 : headroom_after[v][7:3];
      headroom_next[v] = {high_headroom, low_headroom};

      // Occupancy, the carry selecting the high bits
      low_occupancy = {1'b0, occupancy_after[v][2:0]} + {1'b0, assign_length};
      high_occupancy = low_occupancy[3] ? occupancy_after[v][6:3] + 4'd1 : occupancy_after[v][6:3];
      occupancy_next[v] = chosen[v] ? {high_occupancy, low_occupancy[2:0]} : occupancy_after[v];
    end
  end

  // Encode the longest packet each class can take, registered for the allocator
  logic [1:0][MAX_LENGTH:1] class_room;
  logic [1:0][2:0] room_length_next;

  always_comb begin
    class_room = '0;
    for (int v = 0; v < NUM_VCS; v++) begin
      class_room[v >= CLASS_ONE_FIRST] = class_room[v >= CLASS_ONE_FIRST] | room_next[v];
    end
    for (int c = 0; c < 2; c++) begin
      room_length_next[c] = 3'd0;
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        if (class_room[c][length]) begin
          room_length_next[c] = 3'(length);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_length <= {2{3'(MAX_LENGTH)}};
      reserved <= LIMIT_DEFAULT.reserved;
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy[v] <= '0;
        headroom[v] <= DEFAULT_HEADROOM;
        room[v] <= '1;
      end
    end else begin
      room_length <= room_length_next;
      if (all_zero) begin
        reserved <= limit.reserved;
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        occupancy[v] <= occupancy_next[v];
        headroom[v] <= headroom_next[v];
        room[v] <= room_next[v];
      end
    end
  end

  // Count refused credits
  always_ff @(posedge clk) begin
    if (rst) begin
      error_credit <= 1'b0;
    end else begin
      error_credit <= credit_valid & ~|credit_hit;
    end
  end

  // Hold the VC of the packet in flight
  logic [1:0] packet_vc;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_vc <= '0;
    end else if (assign_valid) begin
      packet_vc <= chosen_vc;
    end
  end

  // Delay the send by one cycle to meet the SRAM data
  logic stage_valid;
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
      stage_vc <= packet_vc;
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
