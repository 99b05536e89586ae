// Packet allocator

module rtr_allocator
  import rtr_pkg::*;
#(
  parameter int NUM_VCS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] request_valid,
  input  logic [NUM_PORTS-1:0][NUM_VCS-1:0] flit_waiting,
  input  route_record_t [NUM_PORTS-1:0][NUM_VCS-1:0] request_record,
  output logic [NUM_PORTS-1:0] read_valid,
  output logic [NUM_PORTS-1:0] read_head,
  output logic [NUM_PORTS-1:0][1:0] read_vc,
  input  logic [NUM_PORTS-1:0][1:0][2:0] room_length,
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

  // Decode every request into a one-hot route and length
  logic [NUM_PORTS-1:0] target [NUM_PORTS][NUM_VCS];
  logic [1:0][NUM_PORTS-1:0] route [NUM_PORTS][NUM_VCS];
  logic [MAX_LENGTH:1] length_hot [NUM_PORTS][NUM_VCS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        for (int length = 1; length <= MAX_LENGTH; length++) begin
          length_hot[p][v][length] = request_record[p][v].length == 3'(length);
        end
        for (int o = 0; o < NUM_PORTS; o++) begin
          target[p][v][o] = request_record[p][v].output_port == 3'(o);
          for (int c = 0; c < 2; c++) begin
            route[p][v][c][o] = request_valid[p][v] & target[p][v][o] & (request_record[p][v].output_class == 1'(c));
          end
        end
      end
    end
  end

  // Look up the room of every request
  // The room figures come straight from flip-flops in the output ports, and each request reads its
  // own output and class through the one-hot route, so no binary decode lies between the room and
  // the arbiters.
  logic [MAX_LENGTH:1] room_at_least [NUM_PORTS][2];
  logic [NUM_VCS-1:0] fits [NUM_PORTS];
  logic [NUM_VCS-1:0] eligible [NUM_PORTS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        for (int length = 1; length <= MAX_LENGTH; length++) begin
          room_at_least[o][c][length] = room_length[o][c] >= 3'(length);
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        fits[p][v] = 1'b0;
        for (int o = 0; o < NUM_PORTS; o++) begin
          for (int c = 0; c < 2; c++) begin
            fits[p][v] = fits[p][v] | (route[p][v][c][o] & |(length_hot[p][v] & room_at_least[o][c]));
          end
        end
        eligible[p][v] = fits[p][v] & ~input_busy[p] & ~|(target[p][v] & output_busy);
      end
    end
  end

  // Pick one VC per input among those whose output can take the packet now
  logic [NUM_VCS-1:0] vc_favoured [NUM_PORTS];
  logic [NUM_VCS-1:0] vc_pick [NUM_PORTS];

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_input_arbiter
    rtr_round_robin #(
      .WIDTH(NUM_VCS)
    ) u_arbiter (
      .request(eligible[p]),
      .favoured(vc_favoured[p]),
      .grant(vc_pick[p])
    );
  end

  // Offer the picked packet to its output and class
  logic [NUM_PORTS-1:0] class_offer [NUM_PORTS][2];
  logic [2:0] offer_length [NUM_PORTS];
  logic [1:0] offer_vc [NUM_PORTS];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          class_offer[o][c][p] = 1'b0;
          for (int v = 0; v < NUM_VCS; v++) begin
            class_offer[o][c][p] = class_offer[o][c][p] | (vc_pick[p][v] & route[p][v][c][o]);
          end
        end
      end
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      offer_length[p] = '0;
      offer_vc[p] = '0;
      for (int v = 0; v < NUM_VCS; v++) begin
        offer_length[p] = offer_length[p] | ({3{vc_pick[p][v]}} & request_record[p][v].length);
        offer_vc[p] = offer_vc[p] | ({2{vc_pick[p][v]}} & 2'(v));
      end
    end
  end

  // Sort every request by output and class for the room hold
  logic [NUM_PORTS-1:0] waiting [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] waiting_fits [NUM_PORTS][2];

  always_comb begin
    for (int o = 0; o < NUM_PORTS; o++) begin
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          waiting[o][c][p] = 1'b0;
          waiting_fits[o][c][p] = 1'b0;
          for (int v = 0; v < NUM_VCS; v++) begin
            waiting[o][c][p] = waiting[o][c][p] | route[p][v][c][o];
            waiting_fits[o][c][p] = waiting_fits[o][c][p] | (route[p][v][c][o] & fits[p][v]);
          end
        end
      end
    end
  end

  // Arbitrate each output and class from its own turn
  // The first waiting input at the turn holds the class while none of its packets fits, so
  // that shorter packets of other inputs cannot take the room a long packet waits for.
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
        .grant(class_winner[o][c])
      );

      rtr_round_robin #(
        .WIDTH(NUM_PORTS)
      ) u_turn_holder (
        .request(waiting[o][c]),
        .favoured(turn[o][c]),
        .grant(turn_holder[o][c])
      );

      assign ready[o][c] = |class_offer[o][c] & ~|(turn_holder[o][c] & ~waiting_fits[o][c]);
    end
  end

  // Choose the class, alternating when both are ready
  // Each class decides from its own offers in parallel with its arbiter, and the winner is then
  // gated by the class choice in one AND-OR.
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
      read_vc <= '0;
      input_busy <= '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        remaining[p] <= '0;
      end
    end else begin
      read_valid <= continue_read | input_grant;
      read_head <= input_grant;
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
  logic [NUM_VCS-1:0] vc_favoured_saved [NUM_PORTS];
  logic [NUM_PORTS-1:0] turn_saved [NUM_PORTS][2];
  logic [NUM_PORTS-1:0] class_favoured_saved;
  logic [NUM_PORTS-1:0] send_class;
  logic [NUM_PORTS-1:0] after_winner [NUM_PORTS];

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int v = 0; v < NUM_VCS; v++) begin
        vc_favoured[p][v] = read_head[p] ? (2'(v) > read_vc[p]) : vc_favoured_saved[p][v];
      end
    end
    for (int o = 0; o < NUM_PORTS; o++) begin
      class_favoured[o] = send_head[o] ? ~send_class[o] : class_favoured_saved[o];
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
      class_favoured_saved <= class_favoured;
      for (int p = 0; p < NUM_PORTS; p++) begin
        vc_favoured_saved[p] <= vc_favoured[p];
      end
      for (int o = 0; o < NUM_PORTS; o++) begin
        turn_saved[o] <= turn[o];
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
