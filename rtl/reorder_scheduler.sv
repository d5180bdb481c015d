// Egress scheduler of the reorder unit, with a ready list per port and bank and the bank reads.
module reorder_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  // committed departures from the descriptor pipeline
  input  logic         ready_valid,
  input  logic         ready_bank,
  input  logic [5:0]   ready_slot,
  // slot fields of both banks
  input  logic [511:0] slot_stream_a,
  input  logic [511:0] slot_stream_b,
  input  logic [191:0] slot_last_a,
  input  logic [191:0] slot_last_b,
  // pops through the descriptor pipeline
  output logic [1:0]   pop_request,
  output logic [1:0]   pop_bank,
  output logic [11:0]  pop_slot,
  output logic [15:0]  pop_stream,
  input  logic [1:0]   pop_accept,
  input  logic [1:0]   pop_done,
  // bank read ports
  output logic         read_enable_a,
  output logic [8:0]   read_address_a,
  input  logic [63:0]  read_data_a,
  output logic         read_enable_b,
  output logic [8:0]   read_address_b,
  input  logic [63:0]  read_data_b,
  // egress ports
  output logic [1:0]   egress_valid,
  output logic [127:0] egress_data,
  output logic [1:0]   egress_start,
  output logic [1:0]   egress_end,
  input  logic [1:0]   egress_credit,
  // slots done with, per port
  output logic [1:0]   release_valid,
  output logic [1:0]   release_bank,
  output logic [11:0]  release_slot,
  output logic [1:0]   delivered
);

  // Reads leave the bank register three cycles after the grant, reach the port's output
  // register a cycle later and return their credit the cycle after that, so five words
  // are in flight at full rate. The egress port stores exactly that many.
  localparam logic [2:0] CREDITS = 3'd5;

  // READY LISTS
  // List 2p+b holds the committed heads in bank b for port p, by slot within the half.
  logic [31:0] ready_q [4];
  logic [4:0]  pointer_q [4];
  logic [5:0]  count_q [4];
  logic [3:0]  list_set;          // list given a committed slot in this cycle
  logic [3:0]  select_list;       // list taken from in this cycle
  logic [4:0]  select_slot [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int list = 0; list < 4; list++) begin
        ready_q[list] <= '0;
        pointer_q[list] <= '0;
        count_q[list] <= '0;
      end
    end else begin
      for (int list = 0; list < 4; list++) begin
        for (int index = 0; index < 32; index++) begin
          if (list_set[list] && (ready_slot[4:0] == 5'(index))) begin
            ready_q[list][index] <= 1'b1;
          end else if (select_list[list] && (select_slot[list] == 5'(index))) begin
            ready_q[list][index] <= 1'b0;
          end
        end
        if (select_list[list]) begin
          pointer_q[list] <= select_slot[list] + 5'd1;
        end
        count_q[list] <= 6'($countones(ready_q[list]));
      end
    end
  end

  // CANDIDATES
  // Each list offers the next ready slot at or after its pointer, or a slot committed
  // into an empty list at once. A list that was just taken from offers nothing until
  // its map has settled.
  logic       offer_valid_q [4];
  logic [4:0] offer_slot_q [4];
  logic [4:0] round_robin [4];

  always_comb begin
    for (int list = 0; list < 4; list++) begin
      list_set[list] = ready_valid && (ready_slot[5] == list[1]) && (ready_bank == list[0]);
      round_robin[list] = '0;
      for (int index = 31; index >= 0; index--) begin
        if (ready_q[list][index]) begin
          round_robin[list] = 5'(index);
        end
      end
      for (int index = 31; index >= 0; index--) begin
        if (ready_q[list][index] && (5'(index) >= pointer_q[list])) begin
          round_robin[list] = 5'(index);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int list = 0; list < 4; list++) begin
        offer_valid_q[list] <= 1'b0;
      end
    end else begin
      for (int list = 0; list < 4; list++) begin
        offer_valid_q[list] <= ((ready_q[list] != '0) || list_set[list]) && !select_list[list];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int list = 0; list < 4; list++) begin
      offer_slot_q[list] <= (ready_q[list] == '0) ? ready_slot[4:0] : round_robin[list];
    end
  end

  // IN-FLIGHT SLOTS PER PORT
  // Each port keeps the packets it has taken, in order, until both the read of the
  // last word and the pop in the descriptor pipeline are done.
  logic       entry_bank_q [2][4];
  logic [4:0] entry_slot_q [2][4];
  logic [7:0] entry_stream_q [2][4];
  logic [2:0] entry_last_q [2][4];
  logic [2:0] tail_q [2];
  logic [2:0] read_q [2];
  logic [2:0] issue_q [2];
  logic [2:0] done_q [2];
  logic [2:0] free_q [2];
  logic [2:0] index_q [2];
  logic [2:0] credit_q [2];

  logic [1:0] take;
  logic [1:0] take_bank;
  logic [1:0] room;
  logic [1:0] reading;
  logic [1:0] current_bank;
  logic [4:0] current_slot [2];
  logic [2:0] current_last [2];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      room[port] = (3'(tail_q[port] - read_q[port]) < 3'd2) && (3'(tail_q[port] - free_q[port]) < 3'd4);
      reading[port] = (read_q[port] != tail_q[port]);
      current_bank[port] = entry_bank_q[port][read_q[port][1:0]];
      current_slot[port] = entry_slot_q[port][read_q[port][1:0]];
      current_last[port] = entry_last_q[port][read_q[port][1:0]];
    end
  end

  // SELECTION
  // Both ports are served together so that they read different banks whenever the
  // offers allow, and the fuller list is preferred where the choice is free. A port
  // choosing alone, or a tie, alternates between its banks. Keeping away from the bank
  // of the other port would lock the two ports onto one bank each and starve a stream.
  logic [1:0] offer_a;
  logic [1:0] offer_b;
  logic [1:0] fuller_a_q;          // bank A list of the port holds at least as many
  logic       first_pairing_q;     // port 0 on bank A and port 1 on bank B fills more
  logic       pairing_equal_q;     // both pairings fill the same
  logic [1:0] last_bank_q;         // bank of the packet each port took last
  logic [1:0] need;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      offer_a[port] = offer_valid_q[2*port];
      offer_b[port] = offer_valid_q[2*port + 1];
      need[port] = room[port] && (offer_a[port] || offer_b[port]);
    end

    take = need;
    take_bank = '0;
    if (need[0] && need[1]) begin
      if (offer_a[0] && offer_b[0] && offer_a[1] && offer_b[1]) begin
        take_bank[0] = pairing_equal_q ? !last_bank_q[0] : !first_pairing_q;
        take_bank[1] = !take_bank[0];
      end else if (!offer_b[0]) begin
        take_bank[0] = 1'b0;
        take_bank[1] = offer_b[1];
      end else if (!offer_a[0]) begin
        take_bank[0] = 1'b1;
        take_bank[1] = !offer_a[1];
      end else begin
        take_bank[1] = offer_b[1];
        take_bank[0] = !take_bank[1];
      end
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (offer_a[port] && offer_b[port]) begin
          take_bank[port] = reading[1 - port] ? !last_bank_q[port] : !fuller_a_q[port];
        end else begin
          take_bank[port] = !offer_a[port];
        end
      end
    end

    for (int list = 0; list < 4; list++) begin
      select_list[list] = take[list / 2] && (take_bank[list / 2] == list[0]);
      select_slot[list] = offer_slot_q[list];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pairing_q <= 1'b1;
      pairing_equal_q <= 1'b0;
      fuller_a_q <= '1;
      last_bank_q <= '0;
    end else begin
      first_pairing_q <= (7'(count_q[0]) + 7'(count_q[3])) >= (7'(count_q[1]) + 7'(count_q[2]));
      pairing_equal_q <= (7'(count_q[0]) + 7'(count_q[3])) == (7'(count_q[1]) + 7'(count_q[2]));
      for (int port = 0; port < 2; port++) begin
        fuller_a_q[port] <= (count_q[2*port] >= count_q[2*port + 1]);
        if (take[port]) begin
          last_bank_q[port] <= take_bank[port];
        end
      end
    end
  end

  // BANK ARBITRATION
  // When both ports need one bank, they take turns word by word. A port about to start
  // a packet waits instead for the other port's packet to end, so that the packets of
  // both ports start together again. Turns alone keep the offset between the ports, and
  // every later change of bank then costs a turn-taking packet.
  logic [1:0] want;
  logic [1:0] grant;
  logic [1:0] last_word;
  logic [1:0] starting;
  logic       conflict;
  logic       alternate;
  logic       turn_q;

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      want[port] = reading[port] && ((credit_q[port] != '0) || egress_credit[port]);
      last_word[port] = (index_q[port] == current_last[port]);
      starting[port] = (index_q[port] == 3'd0);
    end
    conflict = want[0] && want[1] && (current_bank[0] == current_bank[1]);
    alternate = conflict && (starting[0] == starting[1]);
    grant[0] = want[0] && (!conflict || (alternate ? !turn_q : starting[1]));
    grant[1] = want[1] && (!conflict || (alternate ? turn_q : starting[0]));
  end

  // PORT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= 1'b0;
      delivered <= '0;
      for (int port = 0; port < 2; port++) begin
        tail_q[port] <= '0;
        read_q[port] <= '0;
        issue_q[port] <= '0;
        done_q[port] <= '0;
        free_q[port] <= '0;
        index_q[port] <= '0;
        credit_q[port] <= CREDITS;
      end
    end else begin
      if (alternate) begin
        turn_q <= !turn_q;
      end
      for (int port = 0; port < 2; port++) begin
        if (take[port]) begin
          tail_q[port] <= tail_q[port] + 3'd1;
        end
        if (grant[port]) begin
          index_q[port] <= last_word[port] ? 3'd0 : index_q[port] + 3'd1;
          if (last_word[port]) begin
            read_q[port] <= read_q[port] + 3'd1;
          end
        end
        if (pop_accept[port]) begin
          issue_q[port] <= issue_q[port] + 3'd1;
        end
        if (pop_done[port]) begin
          done_q[port] <= done_q[port] + 3'd1;
        end
        if (release_valid[port]) begin
          free_q[port] <= free_q[port] + 3'd1;
        end
        credit_q[port] <= credit_q[port] - 3'(grant[port]) + 3'(egress_credit[port]);
        delivered[port] <= grant[port] && last_word[port];
        assert (!pop_done[port] || (done_q[port] != issue_q[port]))
          else $error("reorder_scheduler: pop done on port %0d without a pop issued", port);
        assert (!(egress_credit[port] && !grant[port] && (credit_q[port] == CREDITS)))
          else $error("reorder_scheduler: credit returned on port %0d beyond the limit", port);
      end
    end
  end

  // The stream and length of every offer are looked up beside the selection.
  logic [5:0] offer_index [4];
  logic [7:0] offer_stream [4];
  logic [2:0] offer_last [4];
  logic [4:0] take_slot [2];
  logic [7:0] take_stream [2];
  logic [2:0] take_last [2];

  always_comb begin
    for (int list = 0; list < 4; list++) begin
      offer_index[list] = {1'(list / 2), offer_slot_q[list]};
      offer_stream[list] = list[0] ? slot_stream_b[8*offer_index[list] +: 8] : slot_stream_a[8*offer_index[list] +: 8];
      offer_last[list] = list[0] ? slot_last_b[3*offer_index[list] +: 3] : slot_last_a[3*offer_index[list] +: 3];
    end
    for (int port = 0; port < 2; port++) begin
      take_slot[port] = take_bank[port] ? offer_slot_q[2*port + 1] : offer_slot_q[2*port];
      take_stream[port] = take_bank[port] ? offer_stream[2*port + 1] : offer_stream[2*port];
      take_last[port] = take_bank[port] ? offer_last[2*port + 1] : offer_last[2*port];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      if (take[port]) begin
        entry_bank_q[port][tail_q[port][1:0]] <= take_bank[port];
        entry_slot_q[port][tail_q[port][1:0]] <= take_slot[port];
        entry_stream_q[port][tail_q[port][1:0]] <= take_stream[port];
        entry_last_q[port][tail_q[port][1:0]] <= take_last[port];
      end
    end
  end

  // POPS AND RELEASES
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      pop_request[port] = (issue_q[port] != tail_q[port]);
      pop_bank[port] = entry_bank_q[port][issue_q[port][1:0]];
      pop_slot[6*port +: 6] = {1'(port), entry_slot_q[port][issue_q[port][1:0]]};
      pop_stream[8*port +: 8] = entry_stream_q[port][issue_q[port][1:0]];
      release_valid[port] = (free_q[port] != done_q[port]) && (free_q[port] != read_q[port]);
      release_bank[port] = entry_bank_q[port][free_q[port][1:0]];
      release_slot[6*port +: 6] = {1'(port), entry_slot_q[port][free_q[port][1:0]]};
    end
  end

  // BANK READS
  logic [1:0] grant_a;
  logic [1:0] grant_b;
  logic       tag_valid_a_q [3];
  logic       tag_port_a_q [3];
  logic       tag_start_a_q [3];
  logic       tag_end_a_q [3];
  logic       tag_valid_b_q [3];
  logic       tag_port_b_q [3];
  logic       tag_start_b_q [3];
  logic       tag_end_b_q [3];

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      grant_a[port] = grant[port] && !current_bank[port];
      grant_b[port] = grant[port] && current_bank[port];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_a <= 1'b0;
      read_enable_b <= 1'b0;
      for (int stage = 0; stage < 3; stage++) begin
        tag_valid_a_q[stage] <= 1'b0;
        tag_valid_b_q[stage] <= 1'b0;
      end
    end else begin
      read_enable_a <= (grant_a != '0);
      read_enable_b <= (grant_b != '0);
      tag_valid_a_q[0] <= (grant_a != '0);
      tag_valid_b_q[0] <= (grant_b != '0);
      for (int stage = 1; stage < 3; stage++) begin
        tag_valid_a_q[stage] <= tag_valid_a_q[stage - 1];
        tag_valid_b_q[stage] <= tag_valid_b_q[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address_a <= grant_a[1] ? {1'b1, current_slot[1], index_q[1]} : {1'b0, current_slot[0], index_q[0]};
    read_address_b <= grant_b[1] ? {1'b1, current_slot[1], index_q[1]} : {1'b0, current_slot[0], index_q[0]};
    tag_port_a_q[0] <= grant_a[1];
    tag_port_b_q[0] <= grant_b[1];
    tag_start_a_q[0] <= grant_a[1] ? (index_q[1] == '0) : (index_q[0] == '0);
    tag_start_b_q[0] <= grant_b[1] ? (index_q[1] == '0) : (index_q[0] == '0);
    tag_end_a_q[0] <= grant_a[1] ? last_word[1] : last_word[0];
    tag_end_b_q[0] <= grant_b[1] ? last_word[1] : last_word[0];
    for (int stage = 1; stage < 3; stage++) begin
      tag_port_a_q[stage] <= tag_port_a_q[stage - 1];
      tag_port_b_q[stage] <= tag_port_b_q[stage - 1];
      tag_start_a_q[stage] <= tag_start_a_q[stage - 1];
      tag_start_b_q[stage] <= tag_start_b_q[stage - 1];
      tag_end_a_q[stage] <= tag_end_a_q[stage - 1];
      tag_end_b_q[stage] <= tag_end_b_q[stage - 1];
    end
  end

  // EGRESS DATA
  // Both banks can deliver in one cycle, but never two words for one port.
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      logic from_a;
      logic from_b;
      from_a = tag_valid_a_q[2] && (tag_port_a_q[2] == 1'(port));
      from_b = tag_valid_b_q[2] && (tag_port_b_q[2] == 1'(port));
      egress_valid[port] = from_a || from_b;
      egress_data[64*port +: 64] = from_a ? read_data_a : read_data_b;
      egress_start[port] = from_a ? tag_start_a_q[2] : tag_start_b_q[2];
      egress_end[port] = from_a ? tag_end_a_q[2] : tag_end_b_q[2];
    end
  end

endmodule
