module retransmit_tracker
  import karaj_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [TTW_W-1:0] ttw,
  input  logic             spec_enable,
  output logic             spec_allowed,

  // acks and nacks
  input  logic             response_valid,
  input  logic             response_nack,
  input  logic [7:0]       response_node,
  input  logic [11:0]      response_tag,
  output logic             stop_valid,
  output logic [7:0]       stop_destination,

  // slot allocation
  output logic             free_valid,
  output logic [4:0]       free_slot,
  input  logic             alloc_valid,
  input  logic [7:0]       alloc_destination,

  // slot held by a destination
  input  logic [7:0]       query_destination,
  output logic             query_hit,
  output logic [4:0]       query_slot,
  output logic [4:0]       query_issued,

  // generation and time-to-wait of a speculating slot
  input  logic [4:0]       info_slot,
  output logic [2:0]       info_generation,
  output logic [TTW_W-1:0] info_ttw,

  // replay requests
  input  logic [4:0]       go_valid,
  input  logic [4:0][4:0]  go_slot,

  // speculative decisions as they are issued
  input  logic             issue_valid,
  input  logic [4:0]       issue_slot,
  input  logic [3:0]       issue_offset,
  input  logic [27:0]      issue_handle,
  input  logic [11:0]      issue_index,
  input  logic             issue_last,
  input  logic [1:0]       issue_class,

  // replay candidate
  output logic             replay_valid,
  output logic [7:0]       replay_destination,
  output logic [1:0]       replay_class,
  output logic [27:0]      replay_handle,
  output logic [11:0]      replay_index,
  output logic             replay_last,
  output logic [11:0]      replay_tag,
  input  logic             replay_take,
  output logic             done_valid,
  output logic [4:0]       done_slot,

  // rt0 and rt1
  output logic [1:0]       bank_enable,
  output logic [1:0]       bank_write,
  output logic [1:0][7:0]  bank_address,
  output logic [1:0][63:0] bank_write_data,
  input  logic [1:0][63:0] bank_read_data,

  // slots with a replay not yet transferred
  input  logic [SPEC_SLOTS-1:0] held_replay_slot
);

  localparam int N = SPEC_SLOTS;

  logic [N-1:0]  busy;
  logic [2:0]    generation [N];
  logic [7:0]    owner [N];
  logic [4:0]    issued [N];
  logic [15:0]   acked [N];
  logic [N-1:0]  go;
  logic [N-1:0]  replaying;

  // a freed slot rests three ticks of 256 cycles, at least 513 cycles, before it is taken again
  logic [7:0]    rest_timer;
  logic          rest_tick;
  logic [1:0]    rest [N];

  assign rest_tick = rest_timer == 8'd255;

  // time-to-wait of the chunk holding each slot, taken from ttw when the slot is allocated, so
  // that every chunk keeps the value it started with however often ttw is written
  logic [TTW_W-1:0] slot_ttw [N];

  // an allocation is registered and applied a cycle later, so that the chunk-start decision
  // does not reach every slot's flops; the slot is not offered again meanwhile
  logic             alloc_held;
  logic [4:0]       alloc_held_slot;
  logic [7:0]       alloc_held_destination;
  logic [TTW_W-1:0] alloc_held_ttw;

  // chunk starts speculate while spec_enable is set; the flag is registered, so that the
  // chunk-start decision starts from a flop
  always_ff @(posedge clk) begin
    if (!reset_n)
      spec_allowed <= 1'b0;
    else
      spec_allowed <= spec_enable;
  end

  // tag fields
  logic [4:0] tag_slot;
  logic [3:0] tag_offset;
  logic [2:0] tag_generation;
  logic       tag_match;

  assign tag_slot = response_tag[11:7];
  assign tag_offset = response_tag[6:3];
  assign tag_generation = response_tag[2:0];
  assign tag_match = response_valid && busy[tag_slot] && !replaying[tag_slot]
                  && owner[tag_slot] == response_node && generation[tag_slot] == tag_generation;

  always_ff @(posedge clk) begin
    stop_destination <= response_node;
    if (!reset_n)
      stop_valid <= 1'b0;
    else
      stop_valid <= tag_match && response_nack;
  end

  // lowest free slot
  always_comb begin
    free_valid = 1'b0;
    free_slot = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (!busy[s] && rest[s] == 2'd0 && !(alloc_held && alloc_held_slot == 5'(s))) begin
        free_valid = 1'b1;
        free_slot = 5'(s);
      end
    end
  end

  always_comb begin
    query_hit = 1'b0;
    query_slot = '0;
    for (int s = 0; s < N; s++) begin
      if (busy[s] && owner[s] == query_destination) begin
        query_hit = 1'b1;
        query_slot = query_slot | 5'(s);
      end
    end
  end

  assign query_issued = issued[query_slot];
  assign info_generation = generation[info_slot];
  assign info_ttw = slot_ttw[info_slot];

  // decision write, one cycle after the issue
  logic        write_pending;
  logic [4:0]  write_slot;
  logic [3:0]  write_offset;
  logic [42:0] write_word;

  always_ff @(posedge clk) begin
    write_slot <= issue_slot;
    write_offset <= issue_offset;
    write_word <= {issue_class, issue_last, issue_index, issue_handle};
    if (!reset_n)
      write_pending <= 1'b0;
    else
      write_pending <= issue_valid;
  end

  // replay engine: reads one slot at a time and moves on to the next slot as soon as the last
  // read of the current one is issued; a slot starts once its last decision is written
  logic        engine_active;
  logic [4:0]  engine_slot;
  logic [15:0] engine_left;
  logic [7:0]  engine_owner;
  logic [2:0]  engine_generation;
  logic [N-1:0] startable;
  logic [4:0]  start_slot;
  logic        start_any;

  always_comb begin
    for (int s = 0; s < N; s++)
      startable[s] = busy[s] && go[s] && !replaying[s] && !(write_pending && write_slot == 5'(s));
    start_any = startable != '0;
    start_slot = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (startable[s])
        start_slot = 5'(s);
    end
  end

  // unacknowledged offsets below the issued count
  logic [15:0] issued_mask;
  logic [15:0] start_left;
  logic        start_empty;
  always_comb begin
    for (int k = 0; k < 16; k++)
      issued_mask[k] = 5'(k) < issued[start_slot];
    start_left = issued_mask & ~acked[start_slot];
  end
  assign start_empty = start_left == '0;

  logic [3:0]  next_offset;
  logic [15:0] next_bit;
  assign next_bit = engine_left & (~engine_left + 16'd1);
  always_comb begin
    next_offset = '0;
    for (int k = 0; k < 16; k++) begin
      if (next_bit[k])
        next_offset = next_offset | 4'(k);
    end
  end

  // replay buffer, three deep, counted with the read in flight; every entry carries its slot
  localparam int RB = 3;
  logic        buffer_valid [RB];
  logic [42:0] buffer_word [RB];
  logic [3:0]  buffer_offset [RB];
  logic [4:0]  buffer_slot [RB];
  logic [7:0]  buffer_owner [RB];
  logic [2:0]  buffer_generation [RB];
  logic        buffer_final [RB];
  logic [1:0]  buffer_count;

  assign buffer_count = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]} + {1'b0, buffer_valid[2]};

  logic        read_pending;
  logic [3:0]  read_offset;
  logic [4:0]  read_slot;
  logic [7:0]  read_owner;
  logic [2:0]  read_generation;
  logic        read_final;

  logic read_bank;
  logic read_issue;
  logic read_last;
  logic take;
  logic final_take;
  assign take = replay_take && buffer_valid[0];
  assign final_take = take && buffer_final[0];
  assign read_bank = next_offset[0];
  assign read_issue = engine_active && engine_left != '0
                   && !(write_pending && write_offset[0] == read_bank)
                   && {1'b0, buffer_count} + {2'b0, read_pending} < 3'd3;
  assign read_last = (engine_left & ~next_bit) == '0;

  // a slot without replays ends at its start, unless a slot's last replay is taken then
  logic engine_free;
  logic engine_load;
  assign engine_free = !engine_active || (read_issue && read_last);
  assign engine_load = engine_free && start_any && !(start_empty && final_take);

  // the end of a slot is broadcast the cycle after its last replay is taken, and the slot is
  // freed in that cycle, so no new owner can see the broadcast
  logic engine_finish;
  always_ff @(posedge clk) begin
    done_slot <= final_take ? buffer_slot[0] : start_slot;
    if (!reset_n)
      done_valid <= 1'b0;
    else
      done_valid <= final_take || (engine_load && start_empty);
  end
  assign engine_finish = done_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_active <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (engine_load)
        engine_active <= !start_empty;
      else if (engine_free)
        engine_active <= 1'b0;
    end
    read_offset <= next_offset;
    read_slot <= engine_slot;
    read_owner <= engine_owner;
    read_generation <= engine_generation;
    read_final <= read_last;
    if (engine_load) begin
      engine_slot <= start_slot;
      engine_left <= start_left;
      engine_owner <= owner[start_slot];
      engine_generation <= generation[start_slot];
    end else if (read_issue) begin
      engine_left <= engine_left & ~next_bit;
    end
  end

  // bank ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = write_pending && write_offset[0] == b[0];
      bank_enable[b] = bank_write[b] || (read_issue && read_bank == b[0]);
      bank_address[b] = bank_write[b] ? {write_slot, write_offset[3:1]} : {engine_slot, next_offset[3:1]};
      bank_write_data[b] = {21'd0, write_word};
    end
  end

  // read data is registered before it is offered
  logic [42:0] read_word;
  assign read_word = bank_read_data[read_offset[0]][42:0];

  always_ff @(posedge clk) begin
    int count;
    count = 0;
    for (int k = 0; k < RB; k++) begin
      if (buffer_valid[k])
        count++;
    end
    if (take) begin
      for (int k = 0; k < RB - 1; k++) begin
        buffer_word[k] <= buffer_word[k + 1];
        buffer_offset[k] <= buffer_offset[k + 1];
        buffer_slot[k] <= buffer_slot[k + 1];
        buffer_owner[k] <= buffer_owner[k + 1];
        buffer_generation[k] <= buffer_generation[k + 1];
        buffer_final[k] <= buffer_final[k + 1];
      end
      count--;
    end
    if (read_pending) begin
      buffer_word[count] <= read_word;
      buffer_offset[count] <= read_offset;
      buffer_slot[count] <= read_slot;
      buffer_owner[count] <= read_owner;
      buffer_generation[count] <= read_generation;
      buffer_final[count] <= read_final;
      count++;
    end
    for (int k = 0; k < RB; k++) begin
      if (!reset_n)
        buffer_valid[k] <= 1'b0;
      else
        buffer_valid[k] <= k < count;
    end
  end

  assign replay_valid = buffer_valid[0];
  assign replay_destination = buffer_owner[0];
  assign replay_class = buffer_word[0][42:41];
  assign replay_handle = buffer_word[0][27:0];
  assign replay_index = buffer_word[0][39:28];
  assign replay_last = buffer_word[0][40];
  assign replay_tag = {buffer_slot[0], buffer_offset[0], buffer_generation[0]};

  // slot state
  logic [N-1:0] go_set;
  always_comb begin
    for (int s = 0; s < N; s++) begin
      go_set[s] = 1'b0;
      for (int w = 0; w < 5; w++) begin
        if (go_valid[w] && go_slot[w] == 5'(s))
          go_set[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    alloc_held_slot <= free_slot;
    alloc_held_destination <= alloc_destination;
    alloc_held_ttw <= ttw;
    for (int s = 0; s < N; s++) begin
      if (alloc_held && alloc_held_slot == 5'(s)) begin
        owner[s] <= alloc_held_destination;
        slot_ttw[s] <= alloc_held_ttw;
      end
    end
    if (!reset_n) begin
      alloc_held <= 1'b0;
      busy <= '0;
      go <= '0;
      replaying <= '0;
      rest_timer <= '0;
      for (int s = 0; s < N; s++) begin
        generation[s] <= '0;
        issued[s] <= '0;
        acked[s] <= '0;
        rest[s] <= '0;
      end
    end else begin
      alloc_held <= alloc_valid && free_valid;
      rest_timer <= rest_timer + 8'd1;
      for (int s = 0; s < N; s++) begin
        // the rest counts from the transfer of the slot's last replay
        if ((engine_finish && done_slot == 5'(s)) || (held_replay_slot[s] && !busy[s]))
          rest[s] <= 2'd3;
        else if (rest_tick && rest[s] != 2'd0)
          rest[s] <= rest[s] - 2'd1;
      end
      for (int s = 0; s < N; s++) begin
        if (alloc_held && alloc_held_slot == 5'(s)) begin
          busy[s] <= 1'b1;
          go[s] <= 1'b0;
          replaying[s] <= 1'b0;
          issued[s] <= '0;
          acked[s] <= '0;
        end else begin
          if (go_set[s])
            go[s] <= 1'b1;
          if (issue_valid && issue_slot == 5'(s))
            issued[s] <= issued[s] + 5'd1;
          if (tag_match && !response_nack && tag_slot == 5'(s))
            acked[s][tag_offset] <= 1'b1;
          if (engine_load && start_slot == 5'(s))
            replaying[s] <= 1'b1;
          if (engine_finish && done_slot == 5'(s)) begin
            busy[s] <= 1'b0;
            go[s] <= 1'b0;
            replaying[s] <= 1'b0;
            generation[s] <= generation[s] + 3'd1;
          end
        end
      end
    end
  end

endmodule
