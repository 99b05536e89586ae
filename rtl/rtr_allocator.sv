// Packet allocator

module rtr_allocator
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] first_valid,
  input  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] first_record,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] second_valid,
  input  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] second_record,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] filling_next,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] flit_waiting,
  output logic [NUM_PORTS-1:0] read_valid,
  output logic [NUM_PORTS-1:0] read_head,
  output logic [NUM_PORTS-1:0][1:0] read_vc,
  output logic [NUM_PORTS-1:0] read_tail,
  input  logic [NUM_PORTS-1:0][1:0][2:0] room_length,
  input  logic [NUM_PORTS-1:0] output_ready_next,
  output logic [NUM_PORTS-1:0] assign_valid,
  output logic [NUM_PORTS-1:0] assign_class,
  output logic [NUM_PORTS-1:0][2:0] assign_length,
  output logic [NUM_PORTS-1:0] send_valid,
  output logic [NUM_PORTS-1:0] send_head,
  output logic [NUM_PORTS-1:0] send_tail,
  output logic [NUM_PORTS-1:0][NUM_PORTS-1:0] send_select
);

  // Packet state of inputs and outputs
  logic [NUM_PORTS-1:0] input_busy;
  logic [2:0] remaining [NUM_PORTS];
  logic [NUM_PORTS-1:0] output_busy;
  logic [NUM_PORTS-1:0] send_class;

  // Packet that keeps the turn of each output and class, and the held packet each input serves
  // hold_state is the register of the holds in force, and hold_active reads it per output.
  logic [NUM_PORTS-1:0][1:0] hold_state;
  logic [1:0] hold_active [NUM_PORTS];
  logic [NUM_PORTS-1:0] hold_port [NUM_PORTS][2];
  logic [NUM_VCS-1:0] hold_vc [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] serve_saved;
  logic [NUM_VCS-1:0] serve_vc [NUM_PORTS];

  // Link state of each output, registered here from the output port's figure for the next cycle
  // The output ports stand at the die's edges, and every input's candidates read this bit, so it
  // comes from a flip-flop of the allocator's own at the start of the cycle.
  logic [NUM_PORTS-1:0] output_ready;

  // The buffer managers' filler flags, registered here the same way from their next values
  logic [NUM_PORTS-1:0][NUM_VCS-1:0] filling;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_ready <= '0;
      filling <= '0;
    end else begin
      output_ready <= output_ready_next;
      filling <= filling_next;
    end
  end

  // Decode the holds
  // A hold ends in the cycle after its packet is granted. The hold registers below already leave
  // out the class granted in the last cycle, so the class is free again for a back-to-back grant
  // and the registered grant stays off the start of the loop.
  logic [NUM_VCS-1:0] held [NUM_PORTS];
  logic [1:0] serve_case [NUM_PORTS];
  logic [NUM_PORTS-1:0] serve_active;
  logic [NUM_PORTS-1:0] output_blocked;
  logic [NUM_VCS-1:0] vc_allowed [NUM_PORTS][2];
  logic [1:0][NUM_PORTS-1:0] class_free [NUM_PORTS][NUM_VCS];
  logic [1:0][NUM_PORTS-1:0] class_open [NUM_PORTS][NUM_VCS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      hold_active[o] = hold_state[o];
    end
    output_blocked = output_busy | ~output_ready;
    for (int p = 0; p < NUM_PORTS; p++) begin
      serve_case[p][0] = serve_saved[p];
      serve_case[p][1] = serve_saved[p];
      for (int v = 0; v < NUM_VCS; v++) begin
        serve_case[p][1] = serve_case[p][1] & ~((read_vc[p] == 2'(v)) & serve_vc[p][v]);
      end
      serve_active[p] = read_head[p] ? serve_case[p][1] : serve_case[p][0];
      for (int v = 0; v < NUM_VCS; v++) begin
        held[p][v] = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          for (int c = 0; c < 2; c++) begin
            held[p][v] = held[p][v] | (hold_active[o][c] & hold_port[o][c][p] & hold_vc[o][c][v]);
            class_free[p][v][c][o] = ~hold_active[o][c] | (hold_port[o][c][p] & hold_vc[o][c][v]);
            class_open[p][v][c][o] = class_free[p][v][c][o] & ~output_blocked[o];
          end
        end
        for (int h = 0; h < 2; h++) begin
          vc_allowed[p][h][v] = ~input_busy[p] & (~serve_case[p][h] | serve_vc[p][v]);
        end
      end
    end
  end

  // Test both waiting packets of every VC
  // The first packet is offered until its head is read, and the second one from that cycle on.
  // Both are tested from flip-flops in parallel, and the read state only selects between the
  // results, so it stays off the room lookup. Each test reads the room
  // and the hold of the packet's own output and class. Port 7 names no output, and its zero
  // entries keep such a record from being eligible.
  logic [2:0] room_table [8][2];
  logic [1:0] open_table [NUM_PORTS][NUM_VCS][8];
  logic [1:0] candidate_valid [NUM_PORTS][NUM_VCS];
  route_record_t candidate_record [NUM_PORTS][NUM_VCS][2];
  logic [1:0] candidate_fits [NUM_PORTS][NUM_VCS];
  logic [1:0] candidate_open [NUM_PORTS][NUM_VCS];

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int c = 0; c < 2; c++) begin
        room_table[o][c] = o < NUM_PORTS ? room_length[o % NUM_PORTS][c] : '0;
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int o = 0; o < 8; o++) begin
          for (int c = 0; c < 2; c++) begin
            open_table[p][v][o][c] = o < NUM_PORTS ? class_open[p][v][c][o % NUM_PORTS] : 1'b0;
          end
        end
        candidate_valid[p][v] = {second_valid[p][v], first_valid[p][v]};
        candidate_record[p][v][0] = first_record[p][v];
        candidate_record[p][v][1] = second_record[p][v];
        for (int k = 0; k < 2; k++) begin
          candidate_fits[p][v][k] = candidate_valid[p][v][k]
            & (candidate_record[p][v][k].length != '0)
            & (candidate_record[p][v][k].length <= 3'(MAX_LENGTH))
            & (room_table[candidate_record[p][v][k].output_port][candidate_record[p][v][k].output_class]
               >= candidate_record[p][v][k].length);
          candidate_open[p][v][k] = candidate_fits[p][v][k]
            & open_table[p][v][candidate_record[p][v][k].output_port][candidate_record[p][v][k].output_class];
        end
      end
    end
  end

  // Select the packet each VC offers in this cycle, once for each read case
  // Whether the input read a head flit in the last cycle decides which of the two packets its VCs
  // offer, which of its VCs a held packet leaves free and where its VC turn stands. Both cases
  // are arbitrated in parallel from flip-flops, and the registered grant (read_head) picks one of
  // the two offers after the input arbiters, so that it stays off their inputs. Case 0 offers the
  // first packet of every VC. Case 1 repeats the buffer manager's own grant decode from the
  // registered read state, and takes the second packet of the VC that was read while its first
  // packet is no longer being filled.
  logic [NUM_VCS-1:0] take_second [NUM_PORTS];
  logic [NUM_VCS-1:0] request_valid [NUM_PORTS][2];
  route_record_t request_record [NUM_PORTS][2][NUM_VCS];
  logic [NUM_VCS-1:0] fits_case [NUM_PORTS][2];
  logic [NUM_VCS-1:0] eligible [NUM_PORTS][2];
  logic [1:0][NUM_PORTS-1:0] route [NUM_PORTS][2][NUM_VCS];
  logic [1:0][NUM_PORTS-1:0] route_open_case [NUM_PORTS][2][NUM_VCS];
  logic [1:0][NUM_PORTS-1:0] route_lacking_case [NUM_PORTS][2][NUM_VCS];
  logic [NUM_VCS-1:0] vc_favoured_case [NUM_PORTS][2];
  logic [NUM_VCS-1:0] vc_favoured_saved [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        take_second[p][v] = read_valid[p] & (read_vc[p] == 2'(v)) & ~filling[p][v];
        for (int h = 0; h < 2; h++) begin
          if (h == 1 && take_second[p][v]) begin
            request_valid[p][h][v] = second_valid[p][v];
            request_record[p][h][v] = second_record[p][v];
            fits_case[p][h][v] = candidate_fits[p][v][1];
            eligible[p][h][v] = candidate_open[p][v][1] & vc_allowed[p][h][v];
          end else begin
            request_valid[p][h][v] = first_valid[p][v];
            request_record[p][h][v] = first_record[p][v];
            fits_case[p][h][v] = candidate_fits[p][v][0];
            eligible[p][h][v] = candidate_open[p][v][0] & vc_allowed[p][h][v];
          end
          for (int o = 0; o < NUM_PORTS; o++) begin
            for (int c = 0; c < 2; c++) begin
              route[p][h][v][c][o] = request_valid[p][h][v]
                & (request_record[p][h][v].output_port == 3'(o))
                & (request_record[p][h][v].output_class == 1'(c));
              route_open_case[p][h][v][c][o] = route[p][h][v][c][o] & class_free[p][v][c][o];
              route_lacking_case[p][h][v][c][o] = route_open_case[p][h][v][c][o] & ~fits_case[p][h][v];
            end
          end
        end
        // The VC turn moves past the VC just read, or stays where it was saved
        vc_favoured_case[p][0][v] = vc_favoured_saved[p][v];
        vc_favoured_case[p][1][v] = 2'(v) > read_vc[p];
      end
    end
  end

  // Pick one VC per input and read case among those whose output can take the packet now, a held
  // packet first
  logic [NUM_VCS-1:0] vc_pick_case [NUM_PORTS][2];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input_arbiter
    for (genvar h = 0; h < 2; h++) begin : g_case
      rtr_round_robin #(
        .WIDTH(NUM_VCS)
      ) u_arbiter (
        .request(eligible[p][h]),
        .favoured(vc_favoured_case[p][h]),
        .preferred(held[p]),
        .grant(vc_pick_case[p][h])
      );
    end
  end

  // Offer the picked packet of each read case to its output and class
  logic [1:0] offer_case [NUM_PORTS][2][NUM_PORTS];
  logic [2:0] length_case [NUM_PORTS][2];
  logic [1:0] vc_case [NUM_PORTS][2];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int h = 0; h < 2; h++) begin
        length_case[p][h] = '0;
        vc_case[p][h] = '0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          for (int c = 0; c < 2; c++) begin
            offer_case[p][h][o][c] = 1'b0;
          end
        end
        for (int v = 0; v < NUM_VCS; v++) begin
          length_case[p][h] = length_case[p][h] | ({3{vc_pick_case[p][h][v]}} & request_record[p][h][v].length);
          vc_case[p][h] = vc_case[p][h] | ({2{vc_pick_case[p][h][v]}} & 2'(v));
          for (int o = 0; o < NUM_PORTS; o++) begin
            for (int c = 0; c < 2; c++) begin
              offer_case[p][h][o][c] = offer_case[p][h][o][c] | (vc_pick_case[p][h][v] & route[p][h][v][c][o]);
            end
          end
        end
      end
    end
  end

  // Keep the offer, the tests and the VC turn of the case that happened
  logic [NUM_PORTS-1:0] class_offer [NUM_PORTS][2];
  logic [2:0] offer_length [NUM_PORTS];
  logic [1:0] offer_vc [NUM_PORTS];
  logic [NUM_VCS-1:0] fits [NUM_PORTS];
  logic [1:0][NUM_PORTS-1:0] route_open [NUM_PORTS][NUM_VCS];
  logic [1:0][NUM_PORTS-1:0] route_lacking [NUM_PORTS][NUM_VCS];
  logic [NUM_VCS-1:0] vc_favoured [NUM_PORTS];
  // The pick of the case that happened, which nothing here reads but the unit test does
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_VCS-1:0] vc_pick [NUM_PORTS];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      vc_pick[p] = vc_pick_case[p][1'(read_head[p])];
      if (read_head[p]) begin
        offer_length[p] = length_case[p][1];
        offer_vc[p] = vc_case[p][1];
        fits[p] = fits_case[p][1];
        vc_favoured[p] = vc_favoured_case[p][1];
        for (int o = 0; o < NUM_PORTS; o++) begin
          for (int c = 0; c < 2; c++) begin
            class_offer[o][c][p] = offer_case[p][1][o][c];
          end
        end
        for (int v = 0; v < NUM_VCS; v++) begin
          route_open[p][v] = route_open_case[p][1][v];
          route_lacking[p][v] = route_lacking_case[p][1][v];
        end
      end else begin
        offer_length[p] = length_case[p][0];
        offer_vc[p] = vc_case[p][0];
        fits[p] = fits_case[p][0];
        vc_favoured[p] = vc_favoured_case[p][0];
        for (int o = 0; o < NUM_PORTS; o++) begin
          for (int c = 0; c < 2; c++) begin
            class_offer[o][c][p] = offer_case[p][0][o][c];
          end
        end
        for (int v = 0; v < NUM_VCS; v++) begin
          route_open[p][v] = route_open_case[p][0][v];
          route_lacking[p][v] = route_lacking_case[p][0][v];
        end
      end
    end
  end

  // Sort the open requests by output and class for the room hold
  logic [NUM_PORTS-1:0] waiting [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] lacking [NUM_PORTS][2];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          waiting[o][c][p] = 1'b0;
          lacking[o][c][p] = 1'b0;
          for (int v = 0; v < NUM_VCS; v++) begin
            waiting[o][c][p] = waiting[o][c][p] | route_open[p][v][c][o];
            lacking[o][c][p] = lacking[o][c][p] | route_lacking[p][v][c][o];
          end
        end
      end
    end
  end

  // Arbitrate each output and class from its own turn
  // The first waiting input at the turn stops the class while one of its packets lacks room, and
  // the hold registered below then keeps the class for that packet alone, so that shorter packets
  // cannot take the room a long packet waits for.
  logic [NUM_PORTS-1:0] turn [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] class_winner [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] turn_holder [NUM_PORTS][2];
  logic [1:0] ready [NUM_PORTS];

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_output_arbiter
    for (genvar c = 0; c < 2; c++) begin : g_class
      rtr_round_robin #(
        .WIDTH(NUM_PORTS)
      ) u_arbiter (
        .request(class_offer[o][c]),
        .favoured(turn[o][c]),
        .preferred('0),
        .grant(class_winner[o][c])
      );

      rtr_round_robin #(
        .WIDTH(NUM_PORTS)
      ) u_turn_holder (
        .request(waiting[o][c]),
        .favoured(turn[o][c]),
        .preferred('0),
        .grant(turn_holder[o][c])
      );

      assign ready[o][c] = |class_offer[o][c] & ~|(turn_holder[o][c] & lacking[o][c]);
    end
  end

  // Choose the class, alternating when both are ready
  // Each class decides from its own offers in parallel with its arbiter, and the winner is then
  // gated by the class choice in one AND-OR. A class with a hold is favoured while the other has
  // none.
  logic [NUM_PORTS-1:0] class_favoured;
  logic [1:0] class_take [NUM_PORTS];
  logic [NUM_PORTS-1:0] output_grant [NUM_PORTS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      class_take[o][0] = ready[o][0] & (~ready[o][1] | ~class_favoured[o]);
      class_take[o][1] = ready[o][1] & (~ready[o][0] | class_favoured[o]);
      assign_valid[o] = ready[o][0] | ready[o][1];
      assign_class[o] = class_take[o][1];
      output_grant[o] = ({NUM_PORTS{class_take[o][0]}} & class_winner[o][0])
        | ({NUM_PORTS{class_take[o][1]}} & class_winner[o][1]);
      assign_length[o] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        assign_length[o] = assign_length[o] | ({3{output_grant[o][p]}} & offer_length[p]);
      end
    end
  end

  // Collect the grants per input
  logic [NUM_PORTS-1:0] input_grant;

  always_comb begin
    input_grant = '0;
    for (int o = 0; o < NUM_PORTS; o++) begin
      input_grant = input_grant | output_grant[o];
    end
  end

  // Read the next flit of a granted packet once it is stored
  logic [NUM_PORTS-1:0] continue_read;
  logic [NUM_PORTS-1:0] last_read;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      continue_read[p] = 1'b0;
      for (int v = 0; v < NUM_VCS; v++) begin
        continue_read[p] = continue_read[p] | (flit_waiting[p][v] & (read_vc[p] == 2'(v)));
      end
      continue_read[p] = continue_read[p] & input_busy[p];
      last_read[p] = continue_read[p] & (remaining[p] == 3'd1);
    end
  end

  // Input side registers
  // An idle input loads its offer whether it is granted or not, because the VC and the count of
  // flits left matter only while it reads. This keeps the grant off their enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_head <= '0;
      read_tail <= '0;
      read_vc <= '0;
      input_busy <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        remaining[p] <= '0;
      end
    end else begin
      read_valid <= continue_read | input_grant;
      read_head <= input_grant;
      for (int p = 0; p < NUM_PORTS; p++) begin
        read_tail[p] <= input_busy[p] ? last_read[p] : input_grant[p] & (offer_length[p] == 3'd1);
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!input_busy[p]) begin
          read_vc[p] <= offer_vc[p];
          remaining[p] <= offer_length[p] - 3'd1;
        end else begin
          remaining[p] <= remaining[p] - 3'(continue_read[p]);
        end
        if (input_busy[p]) begin
          input_busy[p] <= ~last_read[p];
        end else begin
          input_busy[p] <= input_grant[p] & (offer_length[p] != 3'd1);
        end
      end
    end
  end

  // Move the turns past last cycle's winners
  // The pointers advance at the start of the next cycle from the registered grant (read_head and
  // read_vc at the inputs, send_head and send_select at the outputs), in parallel with the room
  // lookup, which keeps their update off the end of the loop. The saved copies hold the result.
  logic [NUM_PORTS-1:0] turn_saved [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] class_favoured_saved;
  logic [NUM_PORTS-1:0] class_turn;
  logic [NUM_PORTS-1:0] after_winner [NUM_PORTS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      class_turn[o] = send_head[o] ? ~send_class[o] : class_favoured_saved[o];
      if (hold_active[o][0] != hold_active[o][1]) begin
        class_favoured[o] = hold_active[o][1];
      end else begin
        class_favoured[o] = class_turn[o];
      end
      after_winner[o][0] = 1'b0;
      for (int p = 1; p < NUM_PORTS; p++) begin
        after_winner[o][p] = after_winner[o][p - 1] | send_select[o][p - 1];
      end
      for (int c = 0; c < 2; c++) begin
        if (send_head[o] && send_class[o] == 1'(c)) begin
          turn[o][c] = after_winner[o];
        end else begin
          turn[o][c] = turn_saved[o][c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      class_favoured_saved <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        vc_favoured_saved[p] <= '1;
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        turn_saved[o][0] <= '1;
        turn_saved[o][1] <= '1;
      end
    end else begin
      class_favoured_saved <= class_turn;
      for (int p = 0; p < NUM_PORTS; p++) begin
        vc_favoured_saved[p] <= vc_favoured[p];
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        turn_saved[o] <= turn[o];
      end
    end
  end

  // Hold the turn for a packet that lacks room
  // The turn holder's packet is picked among its VCs that lack room, in the input's own VC order.
  // Every term here ends in a flip-flop, so none of it lengthens the allocation loop.
  logic [1:0] hold_set [NUM_PORTS];
  logic [NUM_VCS-1:0] lacking_vc [NUM_PORTS][2];
  logic [NUM_VCS-1:0] holder_favoured [NUM_PORTS][2];
  logic [NUM_VCS-1:0] hold_pick [NUM_PORTS][2];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        hold_set[o][c] = ~hold_active[o][c] & ~output_busy[o] & output_ready[o]
          & |(turn_holder[o][c] & lacking[o][c]);
        lacking_vc[o][c] = '0;
        holder_favoured[o][c] = '0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          holder_favoured[o][c] = holder_favoured[o][c] | ({NUM_VCS{turn_holder[o][c][p]}} & vc_favoured[p]);
          for (int v = 0; v < NUM_VCS; v++) begin
            lacking_vc[o][c][v] = lacking_vc[o][c][v] | (turn_holder[o][c][p] & route_lacking[p][v][c][o]);
          end
        end
      end
    end
  end

  for (genvar o = 0; o < NUM_PORTS; o++) begin : g_hold
    for (genvar c = 0; c < 2; c++) begin : g_class
      rtr_round_robin #(
        .WIDTH(NUM_VCS)
      ) u_pick (
        .request(lacking_vc[o][c]),
        .favoured(holder_favoured[o][c]),
        .preferred('0),
        .grant(hold_pick[o][c])
      );
    end
  end

  // A class granted in this cycle is no longer held in the next. A grant is only made to an output
  // that is not busy, so the class taken here is the class that send_class registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        hold_state[o] <= '0;
        for (int c = 0; c < 2; c++) begin
          hold_port[o][c] <= '0;
          hold_vc[o][c] <= '0;
        end
      end
    end else begin
      for (int o = 0; o < NUM_PORTS; o++) begin
        for (int c = 0; c < 2; c++) begin
          hold_state[o][c] <= (hold_active[o][c] | hold_set[o][c]) & ~class_take[o][c];
          if (hold_set[o][c]) begin
            hold_port[o][c] <= turn_holder[o][c];
            hold_vc[o][c] <= hold_pick[o][c];
          end
        end
      end
    end
  end

  // Serve one held packet per input once it has room
  // From the next cycle the input offers that packet alone, so that its other VCs cannot keep it
  // busy while the output frees. It goes back to its other VCs if the room is lost again.
  logic [NUM_VCS-1:0] held_room [NUM_PORTS];
  logic [NUM_VCS-1:0] serve_pick [NUM_PORTS];
  logic [NUM_PORTS-1:0] serve_keep;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        held_room[p][v] = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          for (int c = 0; c < 2; c++) begin
            held_room[p][v] = held_room[p][v]
              | (hold_active[o][c] & hold_port[o][c][p] & hold_vc[o][c][v] & output_ready[o] & fits[p][v]);
          end
        end
      end
      serve_keep[p] = serve_active[p] & |(serve_vc[p] & held_room[p]);
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_serve
    rtr_round_robin #(
      .WIDTH(NUM_VCS)
    ) u_pick (
      .request(held_room[p]),
      .favoured(vc_favoured[p]),
      .preferred('0),
      .grant(serve_pick[p])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      serve_saved <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        serve_vc[p] <= '0;
      end
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (!serve_keep[p]) begin
          serve_saved[p] <= |held_room[p];
          serve_vc[p] <= serve_pick[p];
        end
      end
    end
  end

  // Output side registers, loaded the same way while the output is idle
  logic [NUM_PORTS-1:0] output_continue;
  logic [NUM_PORTS-1:0] output_last;

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      output_continue[o] = output_busy[o] & |(send_select[o] & continue_read);
      output_last[o] = output_busy[o] & |(send_select[o] & last_read);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      send_valid <= '0;
      send_head <= '0;
      send_tail <= '0;
      send_select <= '0;
      send_class <= '0;
      output_busy <= '0;
    end else begin
      send_valid <= output_continue | assign_valid;
      send_head <= assign_valid;
      for (int o = 0; o < NUM_PORTS; o++) begin
        if (!output_busy[o]) begin
          send_class[o] <= assign_class[o];
          send_tail[o] <= assign_length[o] == 3'd1;
          send_select[o] <= output_grant[o];
        end else begin
          send_tail[o] <= output_last[o];
        end
        if (output_busy[o]) begin
          output_busy[o] <= ~output_last[o];
        end else begin
          output_busy[o] <= assign_valid[o] & (assign_length[o] != 3'd1);
        end
      end
    end
  end

endmodule
