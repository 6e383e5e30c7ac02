module transmit_arbiter
  import karaj_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [3:0]            class_policy,

  // class candidates
  input  logic [3:0]            candidate_valid,
  input  logic [3:0][7:0]       candidate_destination,
  input  logic [3:0][27:0]      candidate_handle,
  input  logic [3:0][11:0]      candidate_index,
  input  logic [3:0]            candidate_last,
  input  logic [3:0]            candidate_spec,
  input  logic [3:0][4:0]       candidate_spec_slot,
  input  logic [3:0][3:0]       candidate_offset,
  input  logic [3:0]            candidate_urgent,
  input  logic [3:0]            candidate_lead,
  output logic [3:0]            candidate_take,

  // replays
  input  logic                  replay_valid,
  input  logic [7:0]            replay_destination,
  input  logic [1:0]            replay_class,
  input  logic [27:0]           replay_handle,
  input  logic [11:0]           replay_index,
  input  logic                  replay_last,
  input  logic [11:0]           replay_tag,
  output logic                  replay_take,

  // slot generation and time-to-wait
  output logic [4:0]            info_slot,
  input  logic [2:0]            info_generation,
  input  logic [TTW_W-1:0]      info_ttw,

  // speculative decision issued
  output logic                  issue_valid,
  output logic [4:0]            issue_slot,
  output logic [3:0]            issue_offset,
  output logic [27:0]           issue_handle,
  output logic [11:0]           issue_index,
  output logic                  issue_last,
  output logic [1:0]            issue_class,

  // decisions between the arbiter and the transfer
  output logic [2:0]            held_valid,
  output logic [2:0][7:0]       held_destination,
  output logic [SPEC_SLOTS-1:0] held_replay_slot,

  // transmit port
  output logic                  tx_valid,
  input  logic                  tx_ready,
  output logic [TX_W-1:0]       tx_data
);

  // class choice: stale speculative candidates first, then replays, then policy classes and
  // awaited train segments, round robin inside a level
  logic [3:0] priority_valid;
  logic       urgent;
  logic [3:0] eligible;
  logic [3:0] rr_mask;
  logic [3:0] eligible_high;
  logic [3:0] first_high;
  logic [3:0] first_any;
  logic [3:0] chosen;
  logic [1:0] chosen_class;
  logic       class_valid;

  assign urgent = candidate_urgent != '0;
  // a class whose buffer holds the last decision of a train segment that a follower in another
  // window waits for is chosen at the policy level, so that the follower's class is not held behind it
  assign priority_valid = candidate_valid & (class_policy | candidate_lead);
  always_comb begin
    if (urgent)
      eligible = candidate_urgent;
    else if (priority_valid != '0)
      eligible = priority_valid;
    else
      eligible = candidate_valid;
  end
  assign eligible_high = eligible & rr_mask;
  assign first_high = eligible_high & (~eligible_high + 4'd1);
  assign first_any = eligible & (~eligible + 4'd1);
  assign chosen = (eligible_high != '0) ? first_high : first_any;
  assign class_valid = eligible != '0;

  always_comb begin
    chosen_class = '0;
    for (int c = 0; c < 4; c++) begin
      if (chosen[c])
        chosen_class = chosen_class | 2'(c);
    end
  end

  // tx_ready is taken into a port register. The output register holds its decision until a
  // transfer, so only its own load enable follows the pin; everything else learns of the
  // transfer a cycle later from the port register, and a two-entry skid holds the decisions
  // made meanwhile.
  logic                  ready_port;
  logic                  valid_before;
  logic                  skid_filled_before;
  logic [1:0]            skid_valid;
  logic [1:0][TX_W-1:0]  skid_data;
  logic                  taken;
  logic [1:0]            skid_count;
  logic [1:0]            skid_left;
  logic                  load;

  // the output register took the skid's head at the last edge
  assign taken = (!valid_before || ready_port) && skid_filled_before;
  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign skid_left = skid_count - {1'b0, taken};
  assign load = skid_left <= 2'd1;

  logic replay_first;
  assign replay_first = replay_valid && !urgent;
  assign replay_take = load && replay_first;
  assign candidate_take = (load && !replay_first) ? chosen : 4'd0;

  assign info_slot = candidate_spec_slot[chosen_class];

  // decision
  logic [TX_W-1:0] class_decision;
  logic [TX_W-1:0] replay_decision;
  logic            chosen_spec;

  assign chosen_spec = candidate_spec[chosen_class];

  always_comb begin
    class_decision = '0;
    class_decision[TX_HANDLE_LSB +: HANDLE_W] = candidate_handle[chosen_class];
    class_decision[TX_DEST_LSB +: 8] = candidate_destination[chosen_class];
    class_decision[TX_CLASS_LSB +: 2] = chosen_class;
    class_decision[TX_INDEX_LSB +: SIZE_W] = candidate_index[chosen_class];
    class_decision[TX_LAST_BIT] = candidate_last[chosen_class];
    class_decision[TX_SPEC_BIT] = chosen_spec;
    if (chosen_spec) begin
      class_decision[TX_TAG_LSB +: TAG_W] = {candidate_spec_slot[chosen_class], candidate_offset[chosen_class], info_generation};
      class_decision[TX_TTW_LSB +: TTW_W] = info_ttw;
    end
    replay_decision = '0;
    replay_decision[TX_HANDLE_LSB +: HANDLE_W] = replay_handle;
    replay_decision[TX_DEST_LSB +: 8] = replay_destination;
    replay_decision[TX_CLASS_LSB +: 2] = replay_class;
    replay_decision[TX_INDEX_LSB +: SIZE_W] = replay_index;
    replay_decision[TX_LAST_BIT] = replay_last;
    replay_decision[TX_REPLAY_BIT] = 1'b1;
    replay_decision[TX_TAG_LSB +: TAG_W] = replay_tag;
  end

  assign issue_valid = load && !replay_first && class_valid && chosen_spec;

  assign issue_slot = candidate_spec_slot[chosen_class];
  assign issue_offset = candidate_offset[chosen_class];
  assign issue_handle = candidate_handle[chosen_class];
  assign issue_index = candidate_index[chosen_class];
  assign issue_last = candidate_last[chosen_class];
  assign issue_class = chosen_class;

  logic              push;
  logic [TX_W-1:0]   decision;

  assign push = load && (replay_valid || class_valid);
  assign decision = replay_first ? replay_decision : class_decision;

  always_ff @(posedge clk) begin
    if (!reset_n)
      rr_mask <= '0;
    else if (load && !replay_first && class_valid)
      rr_mask <= ~((chosen << 1) - 4'd1);
  end

  // skid: the taken head leaves, the new decision joins behind what is left
  always_ff @(posedge clk) begin
    if (taken) begin
      skid_data[0] <= (skid_valid[1] || !push) ? skid_data[1] : decision;
      skid_data[1] <= decision;
    end else if (skid_valid[0]) begin
      if (!skid_valid[1])
        skid_data[1] <= decision;
    end else begin
      skid_data[0] <= decision;
    end
    if (!reset_n) begin
      skid_valid <= '0;
      skid_filled_before <= 1'b0;
      valid_before <= 1'b0;
      ready_port <= 1'b0;
    end else begin
      if (taken)
        skid_valid <= {skid_valid[1] && push, skid_valid[1] || push};
      else if (skid_valid[0])
        skid_valid <= {skid_valid[1] || push, 1'b1};
      else
        skid_valid <= {1'b0, push};
      skid_filled_before <= skid_left != 2'd0;
      valid_before <= tx_valid;
      ready_port <= tx_ready;
    end
  end

  // output register, loaded from the head that is left
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
    end else if (!tx_valid || tx_ready) begin
      tx_valid <= skid_left != 2'd0;
      tx_data <= taken ? skid_data[1] : skid_data[0];
    end
  end

  // decisions chosen but not yet transferred: the two skid entries and the output register.
  // A chunk counts as done only once its last decision has left the port, so the reservation
  // unit starts no further chunk of a destination held here, and a slot whose replay is held
  // here does not start its rest.
  logic [2:0][TX_W-1:0] held_data;

  assign held_data = {tx_data, skid_data[1], skid_data[0]};
  assign held_valid = {tx_valid, skid_valid[1], skid_valid[0]};

  always_comb begin
    held_replay_slot = '0;
    for (int k = 0; k < 3; k++) begin
      held_destination[k] = held_data[k][TX_DEST_LSB +: 8];
      if (held_valid[k] && held_data[k][TX_REPLAY_BIT])
        held_replay_slot[held_data[k][TX_TAG_LSB + 7 +: 5]] = 1'b1;
    end
  end

endmodule
