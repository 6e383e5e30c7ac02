module class_window
  import karaj_pkg::*;
#(
  parameter int WINDOW_DEPTH = 12,
  localparam int ENTRY_W = $clog2(WINDOW_DEPTH)
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [11:0]           now_low,
  input  logic [8:0]            reserve_tick,
  input  logic                  spec_enable,
  input  logic                  quiet,
  input  logic                  refill_wanted,

  // entry reservation for a refill read
  input  logic                  reserve_valid,
  input  logic [7:0]            reserve_destination,
  output logic                  reserve_ready,
  output logic                  reserve_spare,
  output logic [ENTRY_W-1:0]    reserve_entry,

  // insert write
  input  logic                  insert_valid,
  input  logic                  insert_victim,
  input  logic                  insert_free_only,
  input  logic                  insert_release,
  input  logic [ENTRY_W-1:0]    insert_entry,
  input  logic [3:0]            insert_phase,
  input  logic [7:0]            insert_destination,
  input  logic [9:0]            insert_slot,
  input  logic [9:0]            insert_link,
  input  logic [11:0]           insert_size,
  input  logic [11:0]           insert_index,
  input  logic [27:0]           insert_handle,
  input  logic [6:0]            insert_left,
  input  logic [1:0]            insert_chunk,
  input  logic [11:0]           insert_start,
  input  logic                  insert_started,
  input  logic                  insert_far,
  input  logic                  insert_has_slot,
  input  logic [4:0]            insert_spec_slot,
  input  logic                  insert_tail,
  input  logic                  insert_dirty,
  output logic                  insert_done,
  input  logic                  victim_arm,
  input  logic                  park_room,

  // plain trains: the next messages of two plain entries' destinations, read ahead by the queue
  // state and written from the insert bus, for the train that owns it, into the entry in place (same
  // class) or into a free entry of another class's window (cross)
  input  logic [1:0][ENTRY_W-1:0] ahead_entry,
  input  logic [1:0]            ahead_active,
  input  logic [1:0]            ahead_kept,
  input  logic [1:0]            ahead_next,
  input  logic [1:0]            ahead_guard,
  input  logic [1:0]            next_guard,
  input  logic [1:0][ENTRY_W-1:0] next_entry,
  input  logic [1:0]            succ_guard,
  input  logic [1:0][ENTRY_W-1:0] succ_entry,
  input  logic                  bus_train,
  input  logic [ENTRY_W-1:0]    bus_entry,
  input  logic                  ahead_use,
  input  logic                  ahead_free,
  input  logic                  insert_train,
  input  logic [4:0]            train_epoch,
  input  logic                  cross_write,
  output logic                  ahead_handin,
  output logic [1:0]            ahead_last,
  output logic                  ahead_final_now,
  output logic                  ahead_done_now,
  output logic [1:0]            train_done_now,
  output logic [1:0]            ahead_lost,
  output logic                  cross_room,
  output logic [ENTRY_W-1:0]    cross_entry,

  // train order across the windows: the epochs of train segments still open or whose last decision
  // waits in a candidate buffer, and of followers waiting at a buffer's head, from all four windows;
  // an epoch's top bit names its train
  output logic [31:0]            train_order,
  output logic [31:0]            train_wait,
  input  logic [31:0]            train_busy,
  input  logic [31:0]            train_waiting,
  output logic                  candidate_lead,

  // entry read port: the evicted victim, or the service stage
  output logic                  evict_valid,
  output logic [3:0]            read_phase,
  output logic [7:0]            read_destination,
  output logic [9:0]            read_slot,
  output logic [9:0]            read_link,
  output logic [11:0]           read_size,
  output logic [11:0]           read_index,
  output logic [27:0]           read_handle,
  output logic [6:0]            read_left,
  output logic [4:0]            read_offset,
  output logic [1:0]            read_chunk,
  output logic [11:0]           read_lead,
  output logic                  read_moved,
  output logic                  read_started,
  output logic [11:0]           read_start,

  // response lookup, applied in the next cycle
  input  logic                  lookup_valid,
  input  logic                  lookup_stop,
  input  logic [7:0]            lookup_destination,
  input  logic [1:0]            lookup_chunk,
  input  logic [11:0]           lookup_start,
  input  logic                  lookup_started,
  input  logic                  lookup_far,
  input  logic                  lookup_distant,
  input  logic [10:0]           lookup_code,
  output logic                  lookup_hit,

  // service stage
  output logic                  service_valid,
  output logic [2:0]            service_kind,
  output logic [7:0]            service_destination,
  output logic [9:0]            service_slot,
  output logic [9:0]            service_link,
  output logic [11:0]           service_size,
  output logic [11:0]           service_index,
  output logic [27:0]           service_handle,
  output logic [6:0]            service_left,
  output logic [4:0]            service_offset,
  output logic [1:0]            service_chunk,
  output logic [11:0]           service_start,
  output logic [11:0]           service_lead,
  output logic                  service_dirty,
  output logic [3:0]            service_phase,
  output logic [ENTRY_W-1:0]    service_entry,
  output logic                  service_staged_done,
  input  logic                  service_accept,
  input  logic                  service_continue,
  input  logic [1:0]            service_result,
  input  logic [6:0]            service_result_left,
  input  logic                  service_result_has_slot,
  input  logic [4:0]            service_result_spec_slot,

  // replay start and end
  output logic                  go_valid,
  output logic [4:0]            go_slot,
  input  logic                  done_valid,
  input  logic [4:0]            done_slot,

  // candidate to the transmit arbiter
  output logic                  candidate_valid,
  output logic [7:0]            candidate_destination,
  output logic [27:0]           candidate_handle,
  output logic [11:0]           candidate_index,
  output logic                  candidate_last,
  output logic                  candidate_spec,
  output logic [4:0]            candidate_spec_slot,
  output logic [3:0]            candidate_offset,
  output logic                  candidate_urgent,
  input  logic                  candidate_take
);

  localparam logic [3:0] P_FREE = 4'd0;
  localparam logic [3:0] P_RSVD = 4'd1;
  localparam logic [3:0] P_NEW = 4'd2;
  localparam logic [3:0] P_PLAIN = 4'd3;
  localparam logic [3:0] P_SPEC = 4'd4;
  localparam logic [3:0] P_WAIT = 4'd5;
  localparam logic [3:0] P_GRANT = 4'd6;
  localparam logic [3:0] P_REPLAY = 4'd7;
  localparam logic [3:0] P_SEND = 4'd8;
  localparam logic [3:0] P_DONE = 4'd9;
  localparam logic [3:0] P_FAR = 4'd10;

  localparam logic [2:0] S_DONE = 3'd0;
  localparam logic [2:0] S_PARK = 3'd1;
  localparam logic [2:0] S_FAR = 3'd2;
  localparam logic [2:0] S_NEW = 3'd3;
  localparam logic [2:0] S_EVICT = 3'd4;
  localparam logic [2:0] S_RESEND = 3'd5;

  localparam logic [1:0] R_PLAIN = 2'd0;
  localparam logic [1:0] R_SPEC = 2'd1;
  localparam logic [1:0] R_WAIT = 2'd2;

  localparam int D = WINDOW_DEPTH;

  // bit i set when any bit at or below i is set, by a log-depth prefix or
  function automatic logic [WINDOW_DEPTH-1:0] at_or_above_first(input logic [WINDOW_DEPTH-1:0] vector);
    logic [WINDOW_DEPTH-1:0] prefix;
    prefix = vector;
    for (int shift = 1; shift < WINDOW_DEPTH; shift = shift * 2)
      prefix = prefix | (prefix << shift);
    at_or_above_first = prefix;
  endfunction

  // a chunk waiting for its grant sends its reserve flit again 8192 cycles after the flit left;
  // the tick counts 64 cycles of the reserve time, which stands still while a reserve flit waits
  // for channel 0, and 130 ticks are more than 8192 cycles after a departure up to three reserve
  // time cycles after the tick
  function automatic logic wait_expired(input logic [8:0] tick_now, input logic [8:0] tick_sent);
    logic [8:0] difference;
    difference = tick_now - tick_sent;
    wait_expired = difference >= 9'(RESERVE_TIMEOUT / 64 + 2);
  endfunction

  function automatic logic [WINDOW_DEPTH-1:0] lowest_one(input logic [WINDOW_DEPTH-1:0] vector);
    lowest_one = vector & ~(at_or_above_first(vector) << 1);
  endfunction

  // entry state
  logic [3:0]  phase [D];
  logic [7:0]  destination [D];
  logic [9:0]  slot [D];
  logic [9:0]  link [D];
  logic [11:0] size [D];
  logic [11:0] index [D];
  logic [27:0] handle [D];
  logic [6:0]  left [D];
  logic [1:0]  chunk [D];
  logic [11:0] start [D];
  logic        started [D];
  logic        far [D];
  logic        has_slot [D];
  logic [4:0]  spec_slot [D];
  logic [4:0]  offset [D];
  logic        tail [D];
  logic        dirty [D];
  logic        moved [D];
  logic        blocked [D];
  logic        train [D];
  logic        follow [D];
  logic [4:0]  epoch [D];
  logic [D-1:0] resend_due;
  logic [D-1:0] ready;

  logic [3:0]  phase_next [D];
  logic [7:0]  destination_next [D];
  logic [9:0]  slot_next [D];
  logic [9:0]  link_next [D];
  logic [11:0] size_next [D];
  logic [11:0] index_next [D];
  logic [27:0] handle_next [D];
  logic [6:0]  left_next [D];
  logic [1:0]  chunk_next [D];
  logic [11:0] start_next [D];
  logic        started_next [D];
  logic        far_next [D];
  logic        has_slot_next [D];
  logic [4:0]  spec_slot_next [D];
  logic [4:0]  offset_next [D];
  logic        tail_next [D];
  logic        dirty_next [D];
  logic        moved_next [D];
  logic        blocked_next [D];
  logic        train_next [D];
  logic        follow_next [D];
  logic [4:0]  epoch_next [D];
  logic [D-1:0] ready_next;
  logic [D-1:0] ready_other;

  // candidate buffer, two deep
  logic                buffer_valid [2];
  logic [ENTRY_W-1:0]  buffer_entry [2];
  logic [7:0]          buffer_destination [2];
  logic [27:0]         buffer_handle [2];
  logic [11:0]         buffer_index [2];
  logic                buffer_last [2];
  logic                buffer_spec [2];
  logic [4:0]          buffer_spec_slot [2];
  logic [3:0]          buffer_offset [2];
  logic                buffer_stale [2];
  logic                buffer_behind [2];
  logic                buffer_lead [2];
  logic [4:0]          buffer_epoch [2];

  // follower hold: a train segment's first decision, which waits here, beside the candidate buffer,
  // until the segment before it has no pick left and no decision in any buffer or hold, so that it
  // holds only its own destination; its entry gives at most one more decision to the buffer while it
  // waits, marked behind, and the class offers the rest of its buffer past that one
  logic                hold_valid;
  logic [ENTRY_W-1:0]  hold_entry;
  logic [7:0]          hold_destination;
  logic [27:0]         hold_handle;
  logic [11:0]         hold_index;
  logic                hold_last;
  logic [3:0]          hold_offset;
  logic                hold_lead;
  logic [4:0]          hold_epoch;

  // lookup applied this cycle
  logic [D-1:0]  update_hit;
  logic          update_stop;
  logic [1:0]    update_chunk;
  logic [11:0]   update_start;
  logic          update_started;
  logic          update_far;
  logic          update_distant;
  logic [10:0]   update_code;

  // the start code comes a cycle after the lookup, already for the update
  assign update_code = lookup_code;

  // service pipeline
  logic [ENTRY_W-1:0]  select_entry;
  logic [2:0]          select_kind;
  logic [ENTRY_W-1:0]  stage_entry;
  logic [2:0]          stage_kind;
  logic [D-1:0]        select_here;
  logic [D-1:0]        stage_here;
  logic [D-1:0]        service_done;

  logic [D-1:0] rr_mask;

  logic [11:0] now_plus_one;
  assign now_plus_one = now_low + 12'd1;

  // per-entry classification
  logic [D-1:0] plain_vector;
  logic [D-1:0] is_free;
  logic [D-1:0] in_buffer;
  logic [D-1:0] hold_vector;
  logic [D-1:0] pick_final;
  logic [D-1:0] lookup_match;
  logic [D-1:0] spec_over;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      is_free[i] = phase[i] == P_FREE;
      plain_vector[i] = phase[i] == P_PLAIN;
      in_buffer[i] = (buffer_valid[0] && buffer_entry[0] == ENTRY_W'(i))
                   || (buffer_valid[1] && buffer_entry[1] == ENTRY_W'(i))
                   || (hold_valid && hold_entry == ENTRY_W'(i));
      hold_vector[i] = hold_valid && hold_entry == ENTRY_W'(i);
      lookup_match[i] = lookup_valid && phase[i] != P_FREE && destination[i] == lookup_destination;
      spec_over[i] = offset[i][4] || left[i] == 7'd0 || !spec_enable;
      case (phase[i])
        P_PLAIN: pick_final[i] = index[i] == size[i];
        P_SPEC:  pick_final[i] = left[i] == 7'd1 || offset[i] == 5'd15;
        default: pick_final[i] = left[i] == 7'd1;
      endcase
    end
  end

  // entries that an insert writes this cycle, set below with the victim choice
  logic [D-1:0] insert_target;

  // the entries whose next message is read ahead or held, one a train: they do not leave when they
  // are done, and the held message takes its entry in place at its last pick, or once it is done;
  // ahead_here is the entry of the train that owns the insert bus
  logic [D-1:0] train_here [2];
  logic [D-1:0] ahead_here;
  logic [D-1:0] ahead_keep;
  logic [D-1:0] ahead_final;
  logic [D-1:0] ahead_done;
  logic [D-1:0] handin;
  logic [D-1:0] write_target;
  logic [D-1:0] entry_write;

  // the train's current entry and its pre-handed successor are never victims while both stand,
  // since each of them holds the destination's next messages
  logic [D-1:0] guard;
  logic [D-1:0] next_held;
  logic [D-1:0] cross_vector;

  // an entry that a train loses (written, served or reserved) is reported a cycle later, and in that
  // cycle it is no longer the train's: no hand-in, free or guard applies to it
  logic [1:0] lost_held;
  logic [D-1:0] train_next_free;

  // the successors, registered here from the queue state's next state, so that the pick's mask
  // starts from local flops
  logic [D-1:0] succ_held;
  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      if (!reset_n)
        succ_held[i] <= 1'b0;
      else
        succ_held[i] <= (succ_guard[0] && succ_entry[0] == ENTRY_W'(i)) || (succ_guard[1] && succ_entry[1] == ENTRY_W'(i));
    end
  end

  always_comb begin
    for (int i = 0; i < D; i++) begin
      for (int t = 0; t < 2; t++)
        train_here[t][i] = ahead_entry[t] == ENTRY_W'(i) && !lost_held[t];
      ahead_here[i] = bus_entry == ENTRY_W'(i) && !lost_held[bus_train];
    end
  end

  always_comb begin
    for (int i = 0; i < D; i++) begin
      ahead_keep[i] = (ahead_kept[0] && train_here[0][i]) || (ahead_kept[1] && train_here[1][i]);
      // the successor does not leave when it is done before it becomes current
      next_held[i] = (next_guard[0] && next_entry[0] == ENTRY_W'(i)) || (next_guard[1] && next_entry[1] == ENTRY_W'(i));
      guard[i] = (ahead_guard[0] && train_here[0][i]) || (ahead_guard[1] && train_here[1][i]) || next_held[i];
    end
  end

  // the current entry frees at its last pick once its successor stands elsewhere
  always_comb begin
    for (int i = 0; i < D; i++)
      train_next_free[i] = (ahead_next[0] && train_here[0][i]) || (ahead_next[1] && train_here[1][i]);
  end

  // a response for a queue that is evicted or leaves in the same cycle finds it parked, not
  // resident, so that a leave need not wait for the lookup
  assign lookup_hit = |(lookup_match & ~insert_target & ~service_done);

  // round-robin pick
  logic          pick_enable;
  logic [D-1:0]  request;
  logic [D-1:0]  request_high;
  logic [D-1:0]  first_high;
  logic [D-1:0]  first_any;
  logic [D-1:0]  winner;
  logic          winner_valid;

  // round robin as one find-first over the entries above the last winner followed by all
  // entries; the buffer room is applied to the result so that it is not in the prefix
  logic [2*D-1:0] request_both;
  logic [2*D-1:0] prefix_both;
  logic [2*D-1:0] first_both;
  logic [D-1:0]   rr_mask_next;

  // no pick while the store's park room flag is clear, so that no entry becomes a victim that
  // parks its word until the flag is set again
  assign pick_enable = !buffer_valid[1] && park_room;

  // while the hold is full, no other follower is picked, and the hold's entry is picked again only
  // while no decision of it waits behind the hold in the buffer; all from registers. A successor is
  // picked only once it is current, so that a hold never waits for a segment that another train's
  // hold keeps from its first pick; two trains that share two windows would otherwise deadlock.
  logic          behind_any;
  logic [D-1:0]  pick_mask;
  assign behind_any = (buffer_valid[0] && buffer_behind[0]) || (buffer_valid[1] && buffer_behind[1]);
  always_comb begin
    for (int i = 0; i < D; i++)
      pick_mask[i] = (hold_valid && (follow[i] || (hold_vector[i] && behind_any))) || succ_held[i];
  end
  assign request = ready & ~pick_mask;
  assign request_high = request & rr_mask;
  assign request_both = {request, request_high};
  always_comb begin
    prefix_both = request_both;
    for (int shift = 1; shift < 2 * D; shift = shift * 2)
      prefix_both = prefix_both | (prefix_both << shift);
  end
  assign first_both = request_both & ~(prefix_both << 1);
  assign first_high = first_both[D-1:0];
  assign first_any = first_both[2*D-1:D];
  assign winner = pick_enable ? (first_high | first_any) : '0;
  assign winner_valid = pick_enable && request != '0;

  // entries above the winner
  assign rr_mask_next = (prefix_both[D-1:0] << 1) | (prefix_both[2*D-1:D] << 1 & {D{prefix_both[D-1] == 1'b0}});

  // winner fields for the candidate
  logic [ENTRY_W-1:0] winner_entry;
  logic [7:0]         winner_destination;
  logic [27:0]        winner_handle;
  logic [11:0]        winner_index;
  logic               winner_last;
  logic               winner_spec;
  logic [4:0]         winner_spec_slot;
  logic [3:0]         winner_offset;
  logic               winner_follow;
  logic               winner_behind;
  logic               winner_lead;
  logic [4:0]         winner_epoch;

  always_comb begin
    winner_follow = 1'b0;
    winner_behind = 1'b0;
    winner_lead = 1'b0;
    winner_epoch = '0;
    winner_entry = '0;
    winner_destination = '0;
    winner_handle = '0;
    winner_index = '0;
    winner_last = 1'b0;
    winner_spec = 1'b0;
    winner_spec_slot = '0;
    winner_offset = '0;
    for (int i = 0; i < D; i++) begin
      if (winner[i]) begin
        winner_entry = winner_entry | ENTRY_W'(i);
        winner_destination = winner_destination | destination[i];
        winner_handle = winner_handle | handle[i];
        winner_index = winner_index | index[i];
        winner_last = winner_last | (index[i] == size[i]);
        winner_spec = winner_spec | (phase[i] == P_SPEC);
        winner_spec_slot = winner_spec_slot | spec_slot[i];
        winner_offset = winner_offset | offset[i][3:0];
        winner_follow = winner_follow | follow[i];
        winner_behind = winner_behind | hold_vector[i];
        winner_lead = winner_lead | (train[i] && pick_final[i]);
        winner_epoch = winner_epoch | epoch[i];
      end
    end
  end

  // victim for a grant insert: chosen every cycle from the window as it stands and registered,
  // then taken at the write only if it still qualifies there; else the grant is parked
  logic [D-1:0] victim_ok;
  logic [D-1:0] victim_ungranted;
  logic [D-1:0] victim_idle;
  logic [D-1:0] victim_sending;
  logic [D-1:0] victim_started;
  logic [D-1:0] victim_starting;
  logic [D-1:0] victim_started_idle;
  logic [D-1:0] victim_started_sending;
  logic [D-1:0] victim_replaying;
  logic [D-1:0] victim_replaying_left;
  logic [D-1:0] timed;
  logic [D-1:0] calm;
  logic [D-1:0] calm_taken;
  logic [D-1:0] calm_ungranted;
  logic [D-1:0] calm_granted;
  logic [D-1:0] calm_started;
  logic [D-1:0] calm_waiting;
  logic [D-1:0] calm_replaying;
  logic [D-1:0] calm_far_start;
  logic [D-1:0] victim_far;
  logic [D-1:0] victim_granted;
  logic [D-1:0] victim_far_left;
  logic [D-1:0] victim_granted_left;
  logic [D-1:0] victim_eligible;
  logic [D-1:0] victim_vector;
  logic [D-1:0] victim_choice;
  logic [D-1:0] victim_block;
  logic [D-1:0] victim_held;
  logic [D-1:0] victim;
  logic [D-1:0] free_highest;
  logic [D-1:0] reserve_vector;

  // entries written this cycle, reserved by a refill or chosen for service are no victims for
  // the next write
  logic [D-1:0] service_first;
  logic [D-1:0] victim_taken;
  logic [D-1:0] victim_free;
  assign victim_taken = insert_target | cross_vector | (reserve_valid ? reserve_vector : '0) | service_first | lookup_match | guard;
  assign victim_free = is_free & ~victim_taken;

  // any entry without a grant may be a victim: waiting, new, plain, speculating or finished;
  // else a granted entry whose start has not passed, far starts first; else a started one that
  // sends; else one that replays. A finished entry is parked as started with nothing left and
  // leaves after its refill.
  always_comb begin
    for (int i = 0; i < D; i++) begin
      victim_ok[i] = !in_buffer[i] && !update_hit[i] && !select_here[i] && !stage_here[i];
      victim_ungranted[i] = victim_ok[i]
                         && (phase[i] == P_WAIT || phase[i] == P_NEW || phase[i] == P_PLAIN || phase[i] == P_SPEC
                             || phase[i] == P_DONE);
      victim_granted[i] = victim_ok[i] && phase[i] == P_GRANT && !started[i];
      victim_far[i] = victim_granted[i] && far[i];
      victim_starting[i] = start[i] == now_plus_one;
      victim_started[i] = victim_ok[i] && phase[i] == P_SEND;
      victim_replaying[i] = victim_ok[i] && phase[i] == P_REPLAY;
    end
    victim_eligible = is_free | calm_ungranted | calm_granted | calm_waiting | calm_started | calm_replaying;
    victim_idle = victim_ungranted & ~ready & ~victim_taken;
    victim_sending = victim_ungranted & ready & ~victim_taken;
    victim_far_left = victim_far & ~victim_taken & ~victim_starting;
    victim_granted_left = victim_granted & ~victim_taken & ~victim_starting;
    victim_started_idle = victim_started & ~ready & ~victim_taken;
    victim_started_sending = victim_started & ready & ~victim_taken;
    victim_replaying_left = victim_replaying & ~victim_taken;
  end

  // while the park room flag is clear no pick is made, so only the races of the write with a
  // response update, a service or a reservation remain. A response updates only a speculating or
  // waiting entry, and a granted entry that starts may be evicted as started, the slot's replay then
  // being handed over again by its refill.
  always_comb begin
    for (int i = 0; i < D; i++) begin
      timed[i] = phase[i] == P_SPEC || phase[i] == P_WAIT;
      calm[i] = !in_buffer[i] && !(update_hit[i] && timed[i]) && !select_here[i] && !stage_here[i];
      calm_ungranted[i] = calm[i]
                       && (phase[i] == P_WAIT || phase[i] == P_NEW || phase[i] == P_PLAIN || phase[i] == P_SPEC
                           || phase[i] == P_DONE);
      calm_granted[i] = calm[i] && phase[i] == P_GRANT && !started[i];
      calm_far_start[i] = calm_granted[i] && far[i];
      calm_waiting[i] = calm[i] && phase[i] == P_GRANT && started[i];
      calm_started[i] = calm[i] && phase[i] == P_SEND;
      calm_replaying[i] = calm[i] && phase[i] == P_REPLAY;
    end
    calm_taken = insert_target | cross_vector | (reserve_valid ? reserve_vector : '0) | service_first | (lookup_match & timed) | guard;
  end

  // a sending victim is chosen a cycle before the write, when the pick may still take it: of
  // two or more, the last in round-robin order is never the pick's winner. Its ready flag is
  // cleared for the write's cycle.
  function automatic logic [D-1:0] last_in_order(input logic [D-1:0] vector, input logic [D-1:0] order_mask);
    logic [D-1:0] low;
    low = vector & ~order_mask;
    last_in_order = '0;
    for (int i = 0; i < D; i++) begin
      if (low != '0 ? low[i] : vector[i])
        last_in_order = D'(1) << i;
    end
  endfunction

  function automatic logic two_or_more(input logic [D-1:0] vector);
    two_or_more = (vector & (vector - D'(1))) != '0;
  endfunction

  // while the park room flag is clear, an entry that has not moved since its insert is taken
  // first, in the same order, because it parks no word; no pick is made then, so a sending one
  // may be taken alone
  logic [D-1:0] unmoved;
  logic [D-1:0] victim_unmoved;
  logic [D-1:0] victim_any;

  logic [D-1:0] calm_idle;
  logic [D-1:0] calm_sending;
  logic [D-1:0] calm_far;
  logic [D-1:0] calm_granted_left;
  logic [D-1:0] calm_started_idle;
  logic [D-1:0] calm_started_sending;
  logic [D-1:0] calm_waiting_left;
  logic [D-1:0] calm_replaying_left;

  always_comb begin
    for (int i = 0; i < D; i++)
      unmoved[i] = !moved[i];
    calm_idle = calm_ungranted & ~ready & ~calm_taken & unmoved;
    calm_sending = calm_ungranted & ready & ~calm_taken & unmoved;
    calm_far = calm_far_start & ~calm_taken & unmoved;
    calm_granted_left = calm_granted & ~calm_taken & unmoved;
    calm_started_idle = calm_started & ~ready & ~calm_taken & unmoved;
    calm_started_sending = calm_started & ready & ~calm_taken & unmoved;
    calm_waiting_left = calm_waiting & ~calm_taken & unmoved;
    calm_replaying_left = calm_replaying & ~calm_taken & unmoved;
    if (victim_free != '0)
      victim_unmoved = victim_free;
    else if (calm_idle != '0)
      victim_unmoved = calm_idle;
    else if (calm_sending != '0)
      victim_unmoved = calm_sending;
    else if (calm_far != '0)
      victim_unmoved = calm_far;
    else if (calm_granted_left != '0)
      victim_unmoved = calm_granted_left;
    else if (calm_started_idle != '0)
      victim_unmoved = calm_started_idle;
    else if (calm_started_sending != '0)
      victim_unmoved = calm_started_sending;
    else if (calm_waiting_left != '0)
      victim_unmoved = calm_waiting_left;
    else
      victim_unmoved = calm_replaying_left;
  end

  always_comb begin
    if (victim_free != '0)
      victim_any = victim_free;
    else if (victim_idle != '0)
      victim_any = victim_idle;
    else if (two_or_more(victim_sending) || (victim_sending != '0 && !pick_enable))
      victim_any = last_in_order(victim_sending, rr_mask);
    else if (victim_far_left != '0)
      victim_any = victim_far_left;
    else if (victim_granted_left != '0)
      victim_any = victim_granted_left;
    else if (victim_started_idle != '0)
      victim_any = victim_started_idle;
    else if (two_or_more(victim_started_sending) || (victim_started_sending != '0 && !pick_enable))
      victim_any = last_in_order(victim_started_sending, rr_mask);
    else if (victim_replaying_left != '0)
      victim_any = victim_replaying_left;
    else
      victim_any = victim_sending | victim_started_sending;
  end

  assign victim_vector = (!park_room && victim_unmoved != '0) ? victim_unmoved : victim_any;

  assign victim_block = victim_arm ? (victim_choice & ~is_free) : '0;

  // highest one: a free victim and a reservation, which takes the lowest, meet only on the
  // last free entry
  always_comb begin
    victim_choice = '0;
    free_highest = '0;
    for (int i = 0; i < D; i++) begin
      if (victim_vector[i])
        victim_choice = D'(1) << i;
      if (is_free[i])
        free_highest = D'(1) << i;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      victim_held <= '0;
    else
      victim_held <= victim_choice;
  end

  assign victim = insert_free_only ? free_highest
                : (victim_held & victim_eligible & ~guard & ~(reserve_valid ? reserve_vector : '0));

  assign reserve_vector = lowest_one(is_free);

  // a cross hand-in takes the highest free entry, and only while another is left for a reservation,
  // which takes the lowest; no insert writes in its cycle
  assign cross_room = two_or_more(is_free);
  assign cross_vector = cross_write ? free_highest : '0;
  always_comb begin
    cross_entry = '0;
    for (int i = 0; i < D; i++) begin
      if (free_highest[i])
        cross_entry = cross_entry | ENTRY_W'(i);
    end
  end
  assign reserve_ready = is_free != '0;
  assign reserve_spare = (is_free & (is_free - D'(1))) != '0;

  always_comb begin
    reserve_entry = '0;
    for (int i = 0; i < D; i++) begin
      if (reserve_vector[i])
        reserve_entry = reserve_entry | ENTRY_W'(i);
    end
  end

  logic         insert_lost;

  always_comb begin
    insert_target = '0;
    if (insert_valid && !insert_release) begin
      if (insert_victim)
        insert_target = victim;
      else
        insert_target = D'(1) << insert_entry;
    end
  end

  assign insert_lost = insert_valid && !insert_release && insert_victim && victim == '0;
  assign insert_done = insert_valid && !insert_lost;

  // entry read port
  logic [D-1:0]       read_select;
  logic               victim_read;

  logic victim_insert;
  assign victim_insert = insert_valid && insert_victim && !insert_free_only && !insert_release;
  assign victim_read = victim_insert && (victim & ~is_free) != '0;
  assign evict_valid = victim_read;

  always_comb begin
    if (victim_insert)
      read_select = victim_held;
    else
      read_select = D'(1) << select_entry;
  end

  always_comb begin
    read_phase = '0;
    read_destination = '0;
    read_slot = '0;
    read_link = '0;
    read_size = '0;
    read_index = '0;
    read_handle = '0;
    read_left = '0;
    read_offset = '0;
    read_chunk = '0;
    read_start = '0;
    read_moved = 1'b0;
    read_started = 1'b0;
    for (int i = 0; i < D; i++) begin
      if (read_select[i]) begin
        read_moved = read_moved | moved[i];
        read_started = read_started | started[i];
        read_phase = read_phase | phase[i];
        read_destination = read_destination | destination[i];
        read_slot = read_slot | slot[i];
        read_link = read_link | link[i];
        read_size = read_size | size[i];
        read_index = read_index | index[i];
        read_handle = read_handle | handle[i];
        read_left = read_left | left[i];
        read_offset = read_offset | offset[i];
        read_chunk = read_chunk | chunk[i];
        read_start = read_start | start[i];
      end
    end
  end

  assign read_lead = read_start - now_low;

  // service selection: the needs are registered, and those that choose an entry leave out one served
  // in the cycle before; the choice excludes entries already in service, and the stage checks the
  // entry again before it is offered
  logic [D-1:0] need_done;
  logic [D-1:0] need_far;
  logic [D-1:0] need_leave;
  logic [D-1:0] need_new;
  logic [D-1:0] need_evict;
  logic [D-1:0] need_resend;
  logic [D-1:0] service_busy;
  logic [D-1:0] service_vector;
  logic         no_free;
  logic [2:0]   service_pick_kind;
  logic [ENTRY_W-1:0] service_pick_entry;
  assign no_free = is_free == '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      need_done[i] <= !in_buffer[i] && phase[i] == P_DONE && !service_done[i] && !ahead_keep[i] && !next_held[i];
      need_far[i] <= !in_buffer[i] && phase[i] == P_FAR;
      need_leave[i] <= !in_buffer[i] && !service_done[i] && !ahead_keep[i] && !next_held[i]
                    && (phase[i] == P_DONE || phase[i] == P_WAIT || phase[i] == P_FAR
                        || (phase[i] == P_SPEC && !ready[i] && spec_over[i]));
      need_new[i] <= !in_buffer[i] && !service_done[i] && phase[i] == P_NEW && !(blocked[i] && quiet);
      need_resend[i] <= resend_due[i] && !service_done[i] && (phase[i] == P_SPEC || phase[i] == P_WAIT);
      need_evict[i] <= refill_wanted && no_free && !service_done[i]
                    && ((phase[i] == P_GRANT && !started[i] && far[i])
                        || (phase[i] == P_NEW && blocked[i] && quiet));
    end
  end

  // resend timer: one entry a cycle is tested for a chunk whose reserve flit left 8192 cycles ago
  // without a grant; the entry is then due for a resend service, which sends the flit again
  logic [ENTRY_W-1:0] check_entry;
  logic [8:0]         check_tick;
  logic               check_waiting;
  logic               check_expired;

  always_comb begin
    check_tick = '0;
    check_waiting = 1'b0;
    for (int i = 0; i < D; i++) begin
      if (check_entry == ENTRY_W'(i)) begin
        check_tick = start[i][8:0];
        check_waiting = phase[i] == P_SPEC || phase[i] == P_WAIT;
      end
    end
    check_expired = check_waiting && wait_expired(reserve_tick, check_tick);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_entry <= '0;
      resend_due <= '0;
    end else begin
      check_entry <= (check_entry == ENTRY_W'(D - 1)) ? '0 : check_entry + ENTRY_W'(1);
      for (int i = 0; i < D; i++) begin
        if (insert_target[i] || (service_done[i] && (stage_kind == S_NEW || stage_kind == S_RESEND)))
          resend_due[i] <= 1'b0;
        else if (check_expired && check_entry == ENTRY_W'(i))
          resend_due[i] <= 1'b1;
      end
    end
  end

  always_comb begin
    service_busy = select_here | stage_here;
    if ((need_leave & ~service_busy) != '0)
      service_vector = need_leave & ~service_busy;
    else if ((need_resend & ~service_busy) != '0)
      service_vector = need_resend & ~service_busy;
    else if ((need_new & ~service_busy) != '0)
      service_vector = need_new & ~service_busy;
    else
      service_vector = need_evict & ~service_busy;
    // no service is chosen while the park room flag is clear, so that no entry written since it
    // fell is passed over as a victim for being served
    service_first = park_room ? lowest_one(service_vector) : '0;
    service_pick_entry = '0;
    for (int i = 0; i < D; i++) begin
      if (service_first[i])
        service_pick_entry = service_pick_entry | ENTRY_W'(i);
    end
    if ((service_first & need_done) != '0)
      service_pick_kind = S_DONE;
    else if ((service_first & need_far) != '0)
      service_pick_kind = S_FAR;
    else if ((service_first & need_leave) != '0)
      service_pick_kind = S_PARK;
    else if ((service_first & need_resend) != '0)
      service_pick_kind = S_RESEND;
    else if ((service_first & need_new) != '0)
      service_pick_kind = S_NEW;
    else
      service_pick_kind = S_EVICT;
  end

  // the stage register samples the read port unless a victim uses it
  logic stage_load;
  assign stage_load = !victim_insert;

  logic [3:0]  stage_phase;
  logic [7:0]  stage_destination;
  logic [9:0]  stage_slot;
  logic [9:0]  stage_link;
  logic [11:0] stage_size;
  logic [11:0] stage_index;
  logic [27:0] stage_handle;
  logic [6:0]  stage_left;
  logic [4:0]  stage_offset;
  logic [1:0]  stage_chunk;
  logic [11:0] stage_start;
  logic        stage_dirty;

  // a lookup or update on the selected entry while it is read makes the copy stale
  logic select_touched;
  always_comb begin
    select_touched = 1'b0;
    for (int i = 0; i < D; i++) begin
      if (select_entry == ENTRY_W'(i))
        select_touched = update_hit[i] || lookup_match[i];
    end
  end

  // service still stands: the entry has not changed under it
  logic [D-1:0] stage_current;
  always_comb begin
    for (int i = 0; i < D; i++) begin
      case (stage_kind)
        S_DONE:  stage_current[i] = phase[i] == P_DONE;
        S_FAR:   stage_current[i] = phase[i] == P_FAR;
        S_PARK:  stage_current[i] = phase[i] == P_WAIT || (phase[i] == P_SPEC && !ready[i] && spec_over[i]);
        S_NEW:   stage_current[i] = phase[i] == P_NEW;
        S_RESEND: stage_current[i] = phase[i] == P_SPEC || phase[i] == P_WAIT;
        default: stage_current[i] = refill_wanted && no_free
                                 && ((phase[i] == P_GRANT && !started[i] && far[i])
                                     || (phase[i] == P_NEW && blocked[i] && quiet));
      endcase
      // a resend leaves the entry's picks as they are, so it may be served while a pick of the
      // entry waits in the candidate buffer
      stage_current[i] = stage_current[i] && stage_here[i] && !update_hit[i]
                      && (!in_buffer[i] || stage_kind == S_RESEND);
    end
  end

  assign service_valid = stage_current != '0;
  assign service_kind = stage_kind;
  assign service_destination = stage_destination;
  assign service_slot = stage_slot;
  assign service_link = stage_link;
  assign service_size = stage_size;
  assign service_index = stage_index;
  assign service_handle = stage_handle;
  assign service_left = stage_left;
  assign service_offset = stage_offset;
  assign service_chunk = stage_chunk;
  assign service_start = stage_start;
  assign service_lead = stage_start - now_low;
  assign service_dirty = stage_dirty;
  assign service_phase = stage_phase;
  assign service_entry = stage_entry;
  assign service_staged_done = stage_here != '0 && stage_kind == S_DONE;

  assign service_done = service_accept ? stage_current : '0;

  // replay start, one entry a cycle
  logic [D-1:0] go_vector;
  logic [D-1:0] go_first;
  always_comb begin
    for (int i = 0; i < D; i++)
      go_vector[i] = phase[i] == P_GRANT && started[i] && has_slot[i] && !update_hit[i] && !in_buffer[i];
    go_first = lowest_one(go_vector);
    go_slot = '0;
    for (int i = 0; i < D; i++) begin
      if (go_first[i])
        go_slot = go_slot | spec_slot[i];
    end
  end
  assign go_valid = go_vector != '0;

  // a grant or stop for an entry leaves its speculative candidates stale: they go out first.
  // Any lookup marks them, a cycle before the update, and also when the last speculative pick
  // has already moved the entry on.
  logic [D-1:0] update_apply;
  logic         stale [2];

  // Reads by entry number go through vectors of 2^ENTRY_W bits whose unused codes read 0, so
  // that no read can pass the end of a WINDOW_DEPTH array and give an unknown.
  localparam int CODES = 2 ** ENTRY_W;
  logic [CODES-1:0] touched_code;
  logic [CODES-1:0] dirty_code;

  always_comb begin
    touched_code = '0;
    dirty_code = '0;
    for (int i = 0; i < D; i++) begin
      touched_code[i] = update_hit[i] || lookup_match[i];
      dirty_code[i] = dirty[i];
    end
  end

  always_comb begin
    for (int i = 0; i < D; i++) begin
      if (update_stop)
        update_apply[i] = update_hit[i] && phase[i] == P_SPEC;
      else
        update_apply[i] = update_hit[i] && (phase[i] == P_SPEC || phase[i] == P_WAIT) && chunk[i] == update_chunk;
    end
    for (int k = 0; k < 2; k++)
      stale[k] = buffer_stale[k] || (buffer_spec[k] && touched_code[buffer_entry[k]]);
  end

  // the hold offers its decision once the segment before it has no pick left and no decision in any
  // buffer or hold; while it waits, the class offers its buffer's head, or the second decision when
  // the head waits behind the hold, so that the follower holds only its own destination
  logic hold_blocked;
  logic offer_hold;
  logic front_ok;
  logic back_ok;
  logic offer_back;
  logic take_hold;
  logic take_front;
  logic take_back;
  assign hold_blocked = train_busy[{hold_epoch[4], hold_epoch[3:0] - 4'd1}];
  assign offer_hold = hold_valid && !hold_blocked;
  assign front_ok = buffer_valid[0] && !(hold_valid && buffer_behind[0]);
  assign back_ok = buffer_valid[1] && !(hold_valid && buffer_behind[1]);
  assign offer_back = !offer_hold && !front_ok && back_ok;
  assign take_hold = candidate_take && offer_hold;
  assign take_front = candidate_take && !offer_hold && front_ok;
  assign take_back = candidate_take && offer_back;

  // train order: a segment is open while its entry is plain, or while its last decision waits in a
  // buffer or the hold; a waiting follower marks its epoch, and a class whose buffer or offered hold
  // holds the last decision of the segment that a follower waits for is raised to the policy level
  always_comb begin
    train_order = '0;
    train_wait = '0;
    candidate_lead = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (buffer_valid[k] && buffer_lead[k]) begin
        train_order[buffer_epoch[k]] = 1'b1;
        if (train_waiting[{buffer_epoch[k][4], buffer_epoch[k][3:0] + 4'd1}])
          candidate_lead = 1'b1;
      end
    end
    if (hold_valid && hold_lead) begin
      train_order[hold_epoch] = 1'b1;
      if (train_waiting[{hold_epoch[4], hold_epoch[3:0] + 4'd1}] && !hold_blocked)
        candidate_lead = 1'b1;
    end
    for (int i = 0; i < D; i++) begin
      if (train[i] && phase[i] == P_PLAIN)
        train_order[epoch[i]] = 1'b1;
    end
    if (hold_valid)
      train_wait[hold_epoch] = 1'b1;
  end

  assign candidate_valid = offer_hold || front_ok || back_ok;
  assign candidate_urgent = (buffer_valid[0] && buffer_stale[0]) || (buffer_valid[1] && buffer_stale[1]);
  always_comb begin
    if (offer_hold) begin
      candidate_destination = hold_destination;
      candidate_handle = hold_handle;
      candidate_index = hold_index;
      candidate_last = hold_last;
      candidate_spec = 1'b0;
      candidate_spec_slot = '0;
      candidate_offset = hold_offset;
    end else if (offer_back) begin
      candidate_destination = buffer_destination[1];
      candidate_handle = buffer_handle[1];
      candidate_index = buffer_index[1];
      candidate_last = buffer_last[1];
      candidate_spec = buffer_spec[1];
      candidate_spec_slot = buffer_spec_slot[1];
      candidate_offset = buffer_offset[1];
    end else begin
      candidate_destination = buffer_destination[0];
      candidate_handle = buffer_handle[0];
      candidate_index = buffer_index[0];
      candidate_last = buffer_last[0];
      candidate_spec = buffer_spec[0];
      candidate_spec_slot = buffer_spec_slot[0];
      candidate_offset = buffer_offset[0];
    end
  end

  // hand-in of the held message, whose fields are on the insert bus while ahead_use is set
  logic [D-1:0] ahead_touched [2];
  always_comb begin
    for (int i = 0; i < D; i++) begin
      ahead_final[i] = ahead_use && ahead_here[i] && phase[i] == P_PLAIN && pick_final[i];
      ahead_done[i] = ahead_use && ahead_here[i] && phase[i] == P_DONE;
      for (int t = 0; t < 2; t++)
        ahead_touched[t][i] = ahead_active[t] && train_here[t][i]
                           && (insert_target[i] || service_done[i] || (reserve_valid && reserve_vector[i]));
    end
    handin = (ahead_final & winner) | ahead_done;
    write_target = insert_target | ahead_done | cross_vector;
    entry_write = insert_target | cross_vector;
  end

  assign ahead_handin = handin != '0;
  assign ahead_lost = lost_held;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (!reset_n)
        lost_held[t] <= 1'b0;
      else
        lost_held[t] <= ahead_touched[t] != '0;
    end
  end

  logic [D-1:0] done_vector;
  always_comb begin
    for (int i = 0; i < D; i++)
      done_vector[i] = phase[i] == P_DONE;
  end
  assign ahead_final_now = ((ahead_here & plain_vector & pick_final) | (ahead_here & done_vector)) != '0;
  assign ahead_done_now = (ahead_here & done_vector) != '0;
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      ahead_last[t] = (winner & pick_final & train_here[t] & plain_vector) != '0;
      train_done_now[t] = (train_here[t] & done_vector) != '0;
    end
  end

  // entry next state
  always_comb begin
    for (int i = 0; i < D; i++) begin
      phase_next[i] = phase[i];
      destination_next[i] = destination[i];
      slot_next[i] = slot[i];
      link_next[i] = link[i];
      size_next[i] = size[i];
      index_next[i] = index[i];
      handle_next[i] = handle[i];
      left_next[i] = left[i];
      chunk_next[i] = chunk[i];
      start_next[i] = start[i];
      started_next[i] = started[i];
      far_next[i] = far[i];
      has_slot_next[i] = has_slot[i];
      spec_slot_next[i] = spec_slot[i];
      offset_next[i] = offset[i];
      tail_next[i] = tail[i];
      dirty_next[i] = dirty[i];
      moved_next[i] = moved[i];
      blocked_next[i] = blocked[i] && quiet;
      train_next[i] = train[i];
      follow_next[i] = follow[i];
      epoch_next[i] = epoch[i];

      // start time passed, one cycle ahead
      if (phase[i] == P_GRANT && !started[i] && start[i] == now_plus_one) begin
        started_next[i] = 1'b1;
        if (!has_slot[i])
          phase_next[i] = P_SEND;
      end

      // refill reservation
      if (reserve_valid && reserve_vector[i]) begin
        phase_next[i] = P_RSVD;
        destination_next[i] = reserve_destination;
      end

      // replay start and end
      if (go_first[i])
        phase_next[i] = P_REPLAY;
      if (done_valid && has_slot[i] && spec_slot[i] == done_slot) begin
        has_slot_next[i] = 1'b0;
        if (phase[i] == P_REPLAY || (phase[i] == P_GRANT && started[i])) begin
          if (left[i] != 7'd0)
            phase_next[i] = P_SEND;
          else if (tail[i])
            phase_next[i] = P_DONE;
          else
            phase_next[i] = P_NEW;
        end
      end

      // grant or stop
      if (update_apply[i]) begin
        dirty_next[i] = 1'b1;
        if (update_stop) begin
          phase_next[i] = P_WAIT;
        end else if (update_distant) begin
          phase_next[i] = P_FAR;
          start_next[i] = {1'b0, update_code};
        end else begin
          start_next[i] = update_start;
          started_next[i] = update_started;
          far_next[i] = update_far;
          if (update_started && !has_slot[i])
            phase_next[i] = P_SEND;
          else
            phase_next[i] = P_GRANT;
        end
      end

      // insert write, or the held next message in place once the entry is done
      if (write_target[i]) begin
        slot_next[i] = insert_slot;
        link_next[i] = insert_link;
        size_next[i] = insert_size;
        index_next[i] = insert_index;
        handle_next[i] = insert_handle;
        offset_next[i] = '0;
        tail_next[i] = insert_tail;
        moved_next[i] = 1'b0;
        blocked_next[i] = 1'b0;
      end
      if (ahead_done[i])
        phase_next[i] = P_PLAIN;
      // the current entry, done, whose next message has gone to another window
      if (ahead_free && ahead_here[i] && phase[i] == P_DONE)
        phase_next[i] = P_FREE;
      // an insert, or a cross hand-in, whose plain message the insert bus carries with the fields of
      // a plain entry; the hand-in's entry starts a train segment of the next epoch
      if (insert_target[i]) begin
        train_next[i] = insert_train;
        follow_next[i] = 1'b0;
        epoch_next[i] = train_epoch;
      end
      if (cross_vector[i]) begin
        train_next[i] = 1'b1;
        follow_next[i] = 1'b1;
        epoch_next[i] = {train_epoch[4], train_epoch[3:0] + 4'd1};
      end
      if (entry_write[i]) begin
        phase_next[i] = insert_phase;
        destination_next[i] = insert_destination;
        left_next[i] = insert_left;
        chunk_next[i] = insert_chunk;
        start_next[i] = insert_start;
        started_next[i] = insert_started;
        far_next[i] = insert_far;
        has_slot_next[i] = insert_has_slot;
        spec_slot_next[i] = insert_spec_slot;
        dirty_next[i] = insert_dirty;
        // a chunk that starts at its insert keeps its reserve tick in the start field
        if (insert_phase == P_SPEC || insert_phase == P_WAIT)
          start_next[i] = {3'd0, reserve_tick};
        if (done_valid && insert_has_slot && insert_spec_slot == done_slot) begin
          has_slot_next[i] = 1'b0;
          if (insert_phase == P_REPLAY || (insert_phase == P_GRANT && insert_started)) begin
            if (insert_left != 7'd0)
              phase_next[i] = P_SEND;
            else if (insert_tail)
              phase_next[i] = P_DONE;
            else
              phase_next[i] = P_NEW;
          end
        end
      end
      if (insert_valid && insert_release && insert_entry == ENTRY_W'(i))
        phase_next[i] = P_FREE;

      // eligibility when not picked, from the next state of the other sources
      ready_other[i] = phase_next[i] == P_PLAIN
                    || (phase_next[i] == P_SEND && left_next[i] != 7'd0)
                    || (phase_next[i] == P_SPEC && spec_enable && !offset_next[i][4] && left_next[i] != 7'd0);

      // service results; they reach the ready flag a cycle later, so that the leave arbitration
      // stays out of the pick loop
      if (service_done[i]) begin
        case (stage_kind)
          S_DONE: begin
            if (service_continue)
              phase_next[i] = P_RSVD;
            else
              phase_next[i] = P_FREE;
          end
          S_NEW: begin
            case (service_result)
              R_PLAIN: phase_next[i] = P_PLAIN;
              R_SPEC: begin
                phase_next[i] = P_SPEC;
                start_next[i] = {3'd0, reserve_tick};
                left_next[i] = service_result_left;
                chunk_next[i] = chunk[i] + 2'd1;
                has_slot_next[i] = service_result_has_slot;
                spec_slot_next[i] = service_result_spec_slot;
                offset_next[i] = '0;
                dirty_next[i] = 1'b1;
              end
              R_WAIT: begin
                phase_next[i] = P_WAIT;
                start_next[i] = {3'd0, reserve_tick};
                left_next[i] = service_result_left;
                chunk_next[i] = chunk[i] + 2'd1;
                has_slot_next[i] = 1'b0;
                offset_next[i] = '0;
                dirty_next[i] = 1'b1;
              end
              default: blocked_next[i] = quiet;
            endcase
          end
          // the reserve flit was sent again: the entry stays, timed from now
          S_RESEND: start_next[i] = {3'd0, reserve_tick};
          default: phase_next[i] = P_FREE;
        endcase
      end

      // picked: advance the packet; no other source touches a ready entry, so the winner is
      // the last select before the flops and the pick loop stays short
      // at the last pick of a plain entry whose next message is held, that message takes the
      // entry; this comes after the eligibility of the other sources, so the pick loop stays short
      if (winner[i] && ahead_final[i]) begin
        phase_next[i] = P_PLAIN;
        slot_next[i] = insert_slot;
        link_next[i] = insert_link;
        size_next[i] = insert_size;
        index_next[i] = insert_index;
        handle_next[i] = insert_handle;
        offset_next[i] = '0;
        tail_next[i] = insert_tail;
        moved_next[i] = 1'b0;
        blocked_next[i] = 1'b0;
      end
      if (winner[i])
        follow_next[i] = 1'b0;
      if (winner[i] && !ahead_final[i]) begin
        index_next[i] = index[i] + 12'd1;
        moved_next[i] = 1'b1;
        left_next[i] = left[i] - 7'd1;
        tail_next[i] = tail[i] || index[i] == size[i];
        offset_next[i] = (phase[i] == P_SPEC) ? offset[i] + 5'd1 : offset[i];
        phase_next[i] = phase[i];
        if (pick_final[i]) begin
          case (phase[i])
            // the train's current entry frees at its last pick once its successor stands elsewhere
            P_PLAIN: phase_next[i] = train_next_free[i] ? P_FREE : P_DONE;
            P_SPEC:  phase_next[i] = P_WAIT;
            default: phase_next[i] = (index[i] == size[i]) ? P_DONE : P_NEW;
          endcase
        end
      end
    end
  end

  // eligibility for the next cycle; the winner only needs its final flag
  always_comb begin
    for (int i = 0; i < D; i++) begin
      if (winner[i])
        ready_next[i] = (!pick_final[i] || ahead_final[i]) && !(phase[i] == P_SPEC && !spec_enable);
      else
        ready_next[i] = ready_other[i];
      if (lookup_match[i] || update_hit[i] || victim_block[i] || stage_here[i])
        ready_next[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      destination[i] <= destination_next[i];
      slot[i] <= slot_next[i];
      link[i] <= link_next[i];
      size[i] <= size_next[i];
      index[i] <= index_next[i];
      handle[i] <= handle_next[i];
      left[i] <= left_next[i];
      chunk[i] <= chunk_next[i];
      start[i] <= start_next[i];
      spec_slot[i] <= spec_slot_next[i];
      offset[i] <= offset_next[i];
      epoch[i] <= epoch_next[i];
    end
    if (!reset_n) begin
      for (int i = 0; i < D; i++) begin
        phase[i] <= P_FREE;
        started[i] <= 1'b0;
        far[i] <= 1'b0;
        has_slot[i] <= 1'b0;
        tail[i] <= 1'b0;
        dirty[i] <= 1'b0;
        moved[i] <= 1'b0;
        blocked[i] <= 1'b0;
        train[i] <= 1'b0;
        follow[i] <= 1'b0;
      end
      ready <= '0;
    end else begin
      for (int i = 0; i < D; i++) begin
        phase[i] <= phase_next[i];
        started[i] <= started_next[i];
        far[i] <= far_next[i];
        has_slot[i] <= has_slot_next[i];
        tail[i] <= tail_next[i];
        dirty[i] <= dirty_next[i];
        moved[i] <= moved_next[i];
        blocked[i] <= blocked_next[i];
        train[i] <= train_next[i];
        follow[i] <= follow_next[i];
      end
      ready <= ready_next;
    end
  end

  // round-robin pointer
  always_ff @(posedge clk) begin
    if (!reset_n)
      rr_mask <= '0;
    else if (winner_valid)
      rr_mask <= rr_mask_next;
  end

  // lookup register
  always_ff @(posedge clk) begin
    update_stop <= lookup_stop;
    update_chunk <= lookup_chunk;
    update_start <= lookup_start;
    update_started <= lookup_started;
    update_far <= lookup_far;
    update_distant <= lookup_distant;
    if (!reset_n)
      update_hit <= '0;
    else
      update_hit <= lookup_match & ~insert_target & ~service_done;
  end

  // service pipeline
  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_phase <= read_phase;
      stage_destination <= read_destination;
      stage_slot <= read_slot;
      stage_link <= read_link;
      stage_size <= read_size;
      stage_index <= read_index;
      stage_handle <= read_handle;
      stage_left <= read_left;
      stage_offset <= read_offset;
      stage_chunk <= read_chunk;
      stage_start <= read_start;
      stage_dirty <= dirty_code[select_entry];
      stage_entry <= select_entry;
      stage_kind <= select_kind;
      select_entry <= service_pick_entry;
      select_kind <= service_pick_kind;
    end
    if (!reset_n) begin
      select_here <= '0;
      stage_here <= '0;
    end else if (stage_load) begin
      select_here <= service_first;
      stage_here <= select_touched ? '0 : select_here;
    end else if (service_done != '0) begin
      stage_here <= '0;
    end
  end

  // candidate buffer and hold; a follower's first pick goes to the hold, every other pick to the buffer
  logic keep_front;
  logic keep_back;
  logic to_buffer;
  logic to_hold;
  logic new_behind;

  assign to_hold = winner_valid && winner_follow;
  assign to_buffer = winner_valid && !winner_follow;
  assign new_behind = winner_behind && !take_hold;
  assign keep_front = buffer_valid[0] && !take_front;
  assign keep_back = buffer_valid[1] && !take_back;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (keep_front) begin
        buffer_valid[0] <= 1'b1;
        buffer_valid[1] <= keep_back || to_buffer;
      end else if (keep_back) begin
        buffer_valid[0] <= 1'b1;
        buffer_valid[1] <= to_buffer;
      end else begin
        buffer_valid[0] <= to_buffer;
        buffer_valid[1] <= 1'b0;
      end
      hold_valid <= to_hold || (hold_valid && !take_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (to_hold) begin
      hold_entry <= winner_entry;
      hold_destination <= winner_destination;
      hold_handle <= winner_handle;
      hold_index <= winner_index;
      hold_last <= winner_last;
      hold_offset <= winner_offset;
      hold_lead <= winner_lead;
      hold_epoch <= winner_epoch;
    end
  end

  // a decision is behind the hold while the hold stands; the flags clear when the hold leaves
  always_ff @(posedge clk) begin
    if (keep_front) begin
      buffer_stale[0] <= stale[0];
      buffer_stale[1] <= keep_back ? stale[1] : 1'b0;
      buffer_behind[0] <= buffer_behind[0] && !take_hold;
      buffer_behind[1] <= keep_back ? buffer_behind[1] && !take_hold : new_behind;
    end else if (keep_back) begin
      buffer_stale[0] <= stale[1];
      buffer_stale[1] <= 1'b0;
      buffer_behind[0] <= buffer_behind[1] && !take_hold;
      buffer_behind[1] <= new_behind;
    end else begin
      buffer_stale[0] <= 1'b0;
      buffer_stale[1] <= 1'b0;
      buffer_behind[0] <= new_behind;
      buffer_behind[1] <= 1'b0;
    end
    if (!keep_front) begin
      if (keep_back) begin
        buffer_entry[0] <= buffer_entry[1];
        buffer_destination[0] <= buffer_destination[1];
        buffer_handle[0] <= buffer_handle[1];
        buffer_index[0] <= buffer_index[1];
        buffer_last[0] <= buffer_last[1];
        buffer_spec[0] <= buffer_spec[1];
        buffer_spec_slot[0] <= buffer_spec_slot[1];
        buffer_offset[0] <= buffer_offset[1];
        buffer_lead[0] <= buffer_lead[1];
        buffer_epoch[0] <= buffer_epoch[1];
      end else begin
        buffer_entry[0] <= winner_entry;
        buffer_destination[0] <= winner_destination;
        buffer_handle[0] <= winner_handle;
        buffer_index[0] <= winner_index;
        buffer_last[0] <= winner_last;
        buffer_spec[0] <= winner_spec;
        buffer_spec_slot[0] <= winner_spec_slot;
        buffer_offset[0] <= winner_offset;
        buffer_lead[0] <= winner_lead;
        buffer_epoch[0] <= winner_epoch;
      end
    end
    if (keep_front && !keep_back || !keep_front && keep_back) begin
      buffer_entry[1] <= winner_entry;
      buffer_destination[1] <= winner_destination;
      buffer_handle[1] <= winner_handle;
      buffer_index[1] <= winner_index;
      buffer_last[1] <= winner_last;
      buffer_spec[1] <= winner_spec;
      buffer_spec_slot[1] <= winner_spec_slot;
      buffer_offset[1] <= winner_offset;
      buffer_lead[1] <= winner_lead;
      buffer_epoch[1] <= winner_epoch;
    end
  end

  // checks
  logic check_room;
  assign check_room = !buffer_valid[1];

  // a destination is resident at most once
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(insert_valid && !insert_release && lookup_valid && lookup_destination == insert_destination && lookup_hit));

  // the service stages name their entries by number, so no entry that they hold is written by an
  // insert or reserved by a refill
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ((select_here | stage_here) & (insert_target | (reserve_valid ? reserve_vector : '0))) == '0);

  // a cross hand-in takes a free entry that no insert, reservation or service stage holds
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !cross_write || (cross_room && (cross_vector & (insert_target | (reserve_valid ? reserve_vector : '0)
                                                    | select_here | stage_here)) == '0));

  // the registered successors are the queue state's
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    succ_held == next_held);

  // a guarded entry is never evicted
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(insert_valid && insert_victim && !insert_free_only && (victim & guard) != '0));

  // the pick takes only an eligible entry, and only with room in the candidate buffer
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !winner_valid || (check_room && (winner & ready) == winner));

  // a follower's first pick finds the hold empty, and is a plain decision
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !to_hold || (!hold_valid && !winner_spec));

  // at most one decision waits behind the hold, and none once the hold is empty
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(buffer_valid[0] && buffer_behind[0] && buffer_valid[1] && buffer_behind[1])
    && (hold_valid || !((buffer_valid[0] && buffer_behind[0]) || (buffer_valid[1] && buffer_behind[1]))));

endmodule
