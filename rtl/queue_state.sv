module queue_state
  import karaj_pkg::*;
#(
  parameter int WINDOW_DEPTH = 12,
  localparam int ENTRY_W = $clog2(WINDOW_DEPTH)
) (
  input  logic                      clk,
  input  logic                      reset_n,
  output logic                      init_done,
  input  logic [31:0]               now,
  input  logic [3:0]                class_policy,
  input  logic [11:0]               nmin,

  // head bank
  output logic                      bank_read_enable,
  output logic [6:0]                bank_read_address,
  input  logic [63:0]               bank_read_data,
  output logic                      bank_write_enable,
  output logic [6:0]                bank_write_address,
  output logic [63:0]               bank_write_data,
  output logic [63:0]               bank_write_mask,

  // arrivals
  input  logic                      arrival_valid,
  input  logic [7:0]                arrival_destination,
  input  logic [1:0]                arrival_class,
  input  logic [9:0]                arrival_slot,
  output logic                      arrival_room,

  // descriptor store
  output logic [9:0]                written_query_slot,
  input  logic                      written_query_hit,
  output logic                      read_valid,
  output logic [9:0]                read_slot,
  input  logic [63:0]               read_word,
  input  logic                      chain_busy,
  output logic                      chain_valid,
  output logic                      chain_follow,
  output logic [9:0]                chain_slot,
  output logic [9:0]                chain_query_slot,
  input  logic                      chain_query_hit,
  input  logic                      chain_query_new,
  output logic                      park_valid,
  output logic [9:0]                park_slot,
  output logic [63:0]               park_word,
  input  logic                      park_room,
  output logic                      release_valid,
  output logic [9:0]                release_slot,

  // grant from the response stage
  input  logic                      grant_valid,
  input  logic [7:0]                grant_destination,
  input  logic [1:0]                grant_chunk,
  input  logic [31:0]               grant_wait,
  output logic [11:0]               grant_start,
  output logic                      grant_started,
  output logic                      grant_far,
  output logic                      grant_distant,
  output logic [10:0]               grant_code,
  input  logic                      grant_resident,

  // slot held by a destination
  output logic [7:0]                query_destination,
  input  logic                      query_hit,
  input  logic [4:0]                query_slot,
  input  logic [4:0]                query_issued,
  output logic                      early_go_valid,
  output logic [4:0]                early_go_slot,
  input  logic                      done_valid,
  input  logic [4:0]                done_slot,

  // chunk start at insert
  output logic                      decide_valid,
  output logic [7:0]                decide_destination,
  output logic [1:0]                decide_class,
  output logic [11:0]               decide_index,
  output logic [11:0]               decide_size,
  output logic [1:0]                decide_chunk,
  input  logic [1:0]                decide_result,
  input  logic [6:0]                decide_left,
  input  logic                      decide_has_slot,
  input  logic [4:0]                decide_spec_slot,

  // reserve flit sent again for a chunk parked without a grant
  output logic                      resend_valid,
  output logic [7:0]                resend_node,
  output logic [1:0]                resend_class,
  output logic [11:0]               resend_count,
  output logic [1:0]                resend_chunk,
  input  logic                      resend_accept,
  input  logic                      reserve_waiting,
  output logic [8:0]                reserve_tick,

  // windows: reservation
  output logic [3:0]                refill_wanted,
  output logic [3:0]                reserve_valid,
  output logic [7:0]                reserve_destination,
  input  logic [3:0]                reserve_ready,
  input  logic [3:0]                reserve_spare,
  input  logic [3:0][ENTRY_W-1:0]   reserve_entry,

  // windows: insert
  output logic [3:0]                insert_valid,
  output logic [3:0]                insert_victim,
  output logic [3:0]                insert_free_only,
  output logic [3:0]                insert_release,
  output logic [3:0][ENTRY_W-1:0]   insert_entry,
  output logic [3:0]                insert_phase,
  output logic [7:0]                insert_destination,
  output logic [9:0]                insert_slot,
  output logic [9:0]                insert_link,
  output logic [11:0]               insert_size,
  output logic [11:0]               insert_index,
  output logic [27:0]               insert_handle,
  output logic [6:0]                insert_left,
  output logic [1:0]                insert_chunk,
  output logic [11:0]               insert_start,
  output logic                      insert_started,
  output logic                      insert_far,
  output logic                      insert_has_slot,
  output logic [4:0]                insert_spec_slot,
  output logic                      insert_tail,
  output logic                      insert_dirty,
  input  logic [3:0]                insert_done,
  output logic [3:0]                victim_arm,

  // windows: two plain trains, each reading ahead the next messages of one plain entry's
  // destination; pairs are indexed by train first, and the insert bus carries one train's message
  input  logic                      ahead_flush,
  output logic [1:0][ENTRY_W-1:0]   ahead_entry,
  output logic [1:0][3:0]           ahead_active,
  output logic [1:0][3:0]           ahead_kept,
  output logic [1:0][3:0]           ahead_next,
  output logic [1:0][3:0]           ahead_guard,
  output logic [1:0][3:0]           next_guard,
  output logic [1:0][ENTRY_W-1:0]   next_entry,
  output logic [1:0][3:0]           succ_guard,
  output logic [1:0][ENTRY_W-1:0]   succ_entry,
  output logic                      bus_train,
  output logic [ENTRY_W-1:0]        bus_entry,
  output logic [3:0]                ahead_use,
  output logic [3:0]                ahead_free,
  output logic                      insert_train,
  output logic [4:0]                train_epoch,
  output logic [3:0]                cross_write,
  input  logic [3:0]                ahead_handin,
  input  logic [1:0][3:0]           ahead_last,
  input  logic [3:0]                ahead_final_now,
  input  logic [3:0]                ahead_done_now,
  input  logic [1:0][3:0]           train_done_now,
  input  logic [1:0][3:0]           ahead_lost,
  input  logic [3:0]                cross_room,
  input  logic [3:0][ENTRY_W-1:0]   cross_entry,

  // windows: entry read port
  input  logic [3:0]                evict_valid,
  input  logic [3:0][3:0]           window_phase,
  input  logic [3:0][7:0]           window_destination,
  input  logic [3:0][9:0]           window_slot,
  input  logic [3:0][9:0]           window_link,
  input  logic [3:0][11:0]          window_size,
  input  logic [3:0][11:0]          window_index,
  input  logic [3:0][27:0]          window_handle,
  input  logic [3:0][6:0]           window_left,
  input  logic [3:0][4:0]           window_offset,
  input  logic [3:0][1:0]           window_chunk,
  input  logic [3:0][11:0]          window_lead,
  input  logic [3:0]                window_moved,
  input  logic [3:0]                window_started,
  input  logic [3:0][11:0]          window_start,

  // windows: leaving entries
  input  logic [3:0]                service_valid,
  input  logic [3:0][2:0]           service_kind,
  input  logic [3:0][7:0]           service_destination,
  input  logic [3:0][9:0]           service_slot,
  input  logic [3:0][9:0]           service_link,
  input  logic [3:0][11:0]          service_size,
  input  logic [3:0][11:0]          service_index,
  input  logic [3:0][27:0]          service_handle,
  input  logic [3:0][6:0]           service_left,
  input  logic [3:0][4:0]           service_offset,
  input  logic [3:0][1:0]           service_chunk,
  input  logic [3:0][11:0]          service_start,
  input  logic [3:0][11:0]          service_lead,
  input  logic [3:0]                service_dirty,
  input  logic [3:0][3:0]           service_phase,
  input  logic [3:0][ENTRY_W-1:0]   service_entry,
  input  logic [3:0]                service_staged_done,
  output logic [3:0]                service_accept,
  output logic                      service_continue
);

  localparam logic [3:0] P_NEW = 4'd2;
  localparam logic [3:0] P_PLAIN = 4'd3;
  localparam logic [3:0] P_SPEC = 4'd4;
  localparam logic [3:0] P_WAIT = 4'd5;
  localparam logic [3:0] P_GRANT = 4'd6;
  localparam logic [3:0] P_REPLAY = 4'd7;
  localparam logic [3:0] P_SEND = 4'd8;
  localparam logic [3:0] P_DONE = 4'd9;

  localparam logic [2:0] S_DONE = 3'd0;
  localparam logic [2:0] S_PARK = 3'd1;
  localparam logic [2:0] S_FAR = 3'd2;
  localparam logic [2:0] S_NEW = 3'd3;
  localparam logic [2:0] S_RESEND = 3'd5;
  localparam logic [2:0] S_EVICT = 3'd4;

  localparam logic [1:0] R_PLAIN = 2'd0;
  localparam logic [1:0] R_SPEC = 2'd1;
  localparam logic [1:0] R_WAIT = 2'd2;

  localparam logic [1:0] ST_NONE = 2'd0;
  localparam logic [1:0] ST_WAIT = 2'd1;
  localparam logic [1:0] ST_GRANTED = 2'd2;
  localparam logic [1:0] ST_STARTED = 2'd3;

  localparam logic [1:0] T_GRANT = 2'd0;
  localparam logic [1:0] T_REFILL = 2'd1;
  localparam logic [1:0] T_HANDOFF = 2'd2;
  localparam logic [1:0] T_SWEEP = 2'd3;

  localparam int QUEUE_DEPTH = 8;

  // record: head 9:0, chunk 11:10, state 13:12, left 20:14, start code 31:21; a waiting record
  // holds the chunk length in 20:14 and its class and wait tick in 31:21
  function automatic logic [31:0] make_record(input logic [9:0] head, input logic [1:0] chunk,
                                              input logic [1:0] state, input logic [6:0] left,
                                              input logic [10:0] code);
    make_record = {code, left, state, chunk, head};
  endfunction

  // start code of a near start (lead below 4096): scale 0, 32-cycle ticks rounded up
  function automatic logic [10:0] near_code(input logic [31:0] time_now, input logic [11:0] lead);
    logic [14:0] sum;
    sum = time_now[14:0] + {3'd0, lead} + 15'd31;
    near_code = {2'd0, sum[13:5]};
  endfunction

  function automatic logic [4:0] code_shift(input logic [1:0] scale);
    case (scale)
      2'd0: code_shift = 5'd5;
      2'd1: code_shift = 5'd8;
      2'd2: code_shift = 5'd11;
      default: code_shift = 5'd15;
    endcase
  endfunction

  // a start code is due once the time, in its ticks, is not before it
  function automatic logic code_due(input logic [31:0] time_now, input logic [10:0] code);
    logic [31:0] ticks;
    logic [8:0]  difference;
    ticks = time_now >> code_shift(code[10:9]);
    difference = ticks[8:0] - code[8:0];
    code_due = !difference[8];
  endfunction

  // a chunk waiting for its grant sends its reserve flit again 8192 cycles after the flit left.
  // Its wait is kept as a tick of 64 cycles of the reserve time, which stands still while a reserve
  // flit waits for channel 0, so that a flit held back by credits is timed from its departure; 130
  // ticks are more than 8192 cycles after a departure up to three reserve time cycles after the tick.
  function automatic logic wait_expired(input logic [14:0] time_now, input logic [8:0] tick);
    logic [8:0] difference;
    difference = time_now[14:6] - tick;
    wait_expired = difference >= 9'(RESERVE_TIMEOUT / 64 + 2);
  endfunction

  logic [14:0] reserve_time;

  // the windows time a chunk from the reserve time's tick at which its reserve flit was queued,
  // kept in the entry's start field while the chunk waits for its grant, and a parked or evicted
  // chunk's wait record keeps that tick
  assign reserve_tick = reserve_time[14:6];

  always_ff @(posedge clk) begin
    if (!reset_n)
      reserve_time <= '0;
    else if (!reserve_waiting)
      reserve_time <= reserve_time + 15'd1;
  end

  // initialisation sweep
  logic       initialising;
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initialising <= 1'b1;
      init_address <= '0;
    end else if (initialising) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127)
        initialising <= 1'b0;
    end
  end

  assign init_done = !initialising;

  // write queue, merged into the bank in order; field mask per word:
  // bit 0 even head, bit 1 even rest, bit 2 odd head, bit 3 odd rest
  logic                queue_valid [QUEUE_DEPTH];
  logic [6:0]          queue_address [QUEUE_DEPTH];
  logic [63:0]         queue_data [QUEUE_DEPTH];
  logic [3:0]          queue_mask [QUEUE_DEPTH];
  logic [3:0]          queue_count;

  logic                port_a_valid;
  logic [7:0]          port_a_destination;
  logic [31:0]         port_a_record;
  logic [1:0]          port_a_fields;
  logic                port_b_valid;
  logic [7:0]          port_b_destination;
  logic [31:0]         port_b_record;
  logic                port_c_valid;
  logic [6:0]          port_c_address;
  logic [63:0]         port_c_data;
  logic [3:0]          port_c_mask;
  logic                port_c_room;

  // ports B and C are staged a cycle before they enter the queue, so that the queue's
  // placement logic starts from flops; reads merge the staged writes as the youngest
  logic                stage_b_valid;
  logic [6:0]          stage_b_address;
  logic [63:0]         stage_b_data;
  logic [3:0]          stage_b_mask;
  logic                stage_c_valid;
  logic [6:0]          stage_c_address;
  logic [63:0]         stage_c_data;
  logic [3:0]          stage_c_mask;
  logic [3:0]          queue_load;

  assign queue_load = queue_count + {3'd0, stage_b_valid} + {3'd0, stage_c_valid};
  assign port_c_room = queue_load <= 4'd3;

  function automatic logic [63:0] expand_mask(input logic [3:0] fields);
    expand_mask = {{22{fields[3]}}, {10{fields[2]}}, {22{fields[1]}}, {10{fields[0]}}};
  endfunction

  // drain: the head goes to the bank, unless a grant reads its word in this cycle (the sweep and
  // refills never read that word). Grants cannot be held, so a word still leaves in that cycle:
  // the second entry is written instead when it has another word, else it is merged into the
  // head. Only a lone entry waits for a grant read.
  logic head_read;
  logic drain_head;
  logic drain_next;
  logic merge_next;
  logic drain;
  assign head_read = grant_valid && queue_valid[0] && grant_destination[7:1] == queue_address[0];
  assign drain_head = queue_valid[0] && !initialising && !head_read;
  assign drain_next = queue_valid[1] && !initialising && head_read && queue_address[1] != queue_address[0];
  assign merge_next = queue_valid[1] && !initialising && head_read && queue_address[1] == queue_address[0];
  assign drain = drain_head || drain_next || merge_next;

  always_comb begin
    if (initialising) begin
      bank_write_enable = 1'b1;
      bank_write_address = init_address;
      bank_write_data = {2{make_record(10'd0, 2'd3, ST_NONE, 7'd0, 11'd0)}};
      bank_write_mask = '1;
    end else if (head_read) begin
      bank_write_enable = drain_next;
      bank_write_address = queue_address[1];
      bank_write_data = queue_data[1];
      bank_write_mask = expand_mask(queue_mask[1]);
    end else begin
      bank_write_enable = drain_head;
      bank_write_address = queue_address[0];
      bank_write_data = queue_data[0];
      bank_write_mask = expand_mask(queue_mask[0]);
    end
  end

  // enqueue slots after the drain
  logic [63:0] port_a_data;
  logic [3:0]  port_a_mask;
  logic [63:0] port_b_data;
  logic [3:0]  port_b_mask;

  assign port_a_data = {2{port_a_record}};
  assign port_a_mask = port_a_destination[0] ? {port_a_fields, 2'b00} : {2'b00, port_a_fields};
  assign port_b_data = {2{port_b_record}};
  assign port_b_mask = port_b_destination[0] ? 4'b1100 : 4'b0011;

  always_ff @(posedge clk) begin
    stage_b_address <= port_b_destination[7:1];
    stage_b_data <= port_b_data;
    stage_b_mask <= port_b_mask;
    stage_c_address <= port_c_address;
    stage_c_data <= port_c_data;
    stage_c_mask <= port_c_mask;
    if (!reset_n) begin
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
    end else begin
      stage_b_valid <= port_b_valid;
      stage_c_valid <= port_c_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] base;
    logic [3:0] position;
    base = queue_count - {3'd0, drain};
    for (int k = 0; k < QUEUE_DEPTH - 1; k++) begin
      if (drain_head || (drain && k > 0)) begin
        queue_address[k] <= queue_address[k + 1];
        queue_data[k] <= queue_data[k + 1];
        queue_mask[k] <= queue_mask[k + 1];
      end
    end
    if (merge_next) begin
      queue_data[0] <= (queue_data[0] & ~expand_mask(queue_mask[1])) | (queue_data[1] & expand_mask(queue_mask[1]));
      queue_mask[0] <= queue_mask[0] | queue_mask[1];
    end
    position = base;
    if (stage_b_valid) begin
      queue_address[position[2:0]] <= stage_b_address;
      queue_data[position[2:0]] <= stage_b_data;
      queue_mask[position[2:0]] <= stage_b_mask;
      position = position + 4'd1;
    end
    if (stage_c_valid) begin
      queue_address[position[2:0]] <= stage_c_address;
      queue_data[position[2:0]] <= stage_c_data;
      queue_mask[position[2:0]] <= stage_c_mask;
      position = position + 4'd1;
    end
    if (port_a_valid) begin
      queue_address[position[2:0]] <= port_a_destination[7:1];
      queue_data[position[2:0]] <= port_a_data;
      queue_mask[position[2:0]] <= port_a_mask;
      position = position + 4'd1;
    end
    if (!reset_n) begin
      queue_count <= '0;
      for (int k = 0; k < QUEUE_DEPTH; k++)
        queue_valid[k] <= 1'b0;
    end else begin
      queue_count <= position;
      for (int k = 0; k < QUEUE_DEPTH; k++)
        queue_valid[k] <= 4'(k) < position;
    end
  end

  // bank read with the queue merged over it
  logic [6:0]  read_was_address;
  logic [63:0] merged_word;

  always_ff @(posedge clk) begin
    read_was_address <= bank_read_address;
  end

  always_comb begin
    merged_word = bank_read_data;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (queue_valid[k] && queue_address[k] == read_was_address)
        merged_word = (merged_word & ~expand_mask(queue_mask[k])) | (queue_data[k] & expand_mask(queue_mask[k]));
    end
    if (stage_b_valid && stage_b_address == read_was_address)
      merged_word = (merged_word & ~expand_mask(stage_b_mask)) | (stage_b_data & expand_mask(stage_b_mask));
    if (stage_c_valid && stage_c_address == read_was_address)
      merged_word = (merged_word & ~expand_mask(stage_c_mask)) | (stage_c_data & expand_mask(stage_c_mask));
  end

  // active flags and pending sets
  logic [255:0]      active;
  logic [3:0][255:0] pending;
  logic              pending_set_a;
  logic [1:0]        pending_set_a_class;
  logic [7:0]        pending_set_a_destination;
  logic              pending_set_b;
  logic [1:0]        pending_set_b_class;
  logic [7:0]        pending_set_b_destination;
  logic              pending_set;
  logic [1:0]        pending_set_class;
  logic [7:0]        pending_set_destination;
  logic              pending_clear;
  logic [1:0]        pending_clear_class;
  logic [7:0]        pending_clear_destination;
  logic              active_clear;
  logic [7:0]        active_clear_destination;

  // a set from S4 or a leaving entry is registered before it reaches the set port
  logic              pending_late;
  logic [1:0]        pending_late_class;
  logic [7:0]        pending_late_destination;

  always_ff @(posedge clk) begin
    pending_late_class <= pending_set_b_class;
    pending_late_destination <= pending_set_b_destination;
    if (!reset_n)
      pending_late <= 1'b0;
    else
      pending_late <= pending_set_b;
  end

  logic activation;
  assign activation = arrival_valid && !active[arrival_destination];

  assign port_a_valid = activation;
  assign port_a_destination = arrival_destination;
  assign port_a_record = make_record(arrival_slot, 2'd0, ST_NONE, 7'd0, 11'd0);
  assign port_a_fields = 2'b01;

  assign pending_set_a = activation;
  assign pending_set_a_class = arrival_class;
  assign pending_set_a_destination = arrival_destination;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= '0;
      pending <= '0;
    end else begin
      if (activation)
        active[arrival_destination] <= 1'b1;
      if (active_clear)
        active[active_clear_destination] <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        for (int d = 0; d < 256; d++) begin
          if (pending_set && pending_set_class == 2'(c) && pending_set_destination == 8'(d))
            pending[c][d] <= 1'b1;
          else if (pending_clear && pending_clear_class == 2'(c) && pending_clear_destination == 8'(d))
            pending[c][d] <= 1'b0;
        end
      end
    end
  end

  // one set port: an arrival first, other requests through a hold queue of five;
  // S0 issues nothing while the queue holds a request, so its in-flight inserts always fit
  localparam int HOLD_DEPTH = 5;
  logic             hold_valid [HOLD_DEPTH];
  logic [1:0]       hold_class [HOLD_DEPTH];
  logic [7:0]       hold_destination [HOLD_DEPTH];
  logic             hold_busy;

  assign hold_busy = hold_valid[0] || pending_late;

  always_comb begin
    if (pending_set_a) begin
      pending_set = 1'b1;
      pending_set_class = pending_set_a_class;
      pending_set_destination = pending_set_a_destination;
    end else if (hold_valid[0]) begin
      pending_set = 1'b1;
      pending_set_class = hold_class[0];
      pending_set_destination = hold_destination[0];
    end else begin
      pending_set = pending_late;
      pending_set_class = pending_late_class;
      pending_set_destination = pending_late_destination;
    end
  end

  always_ff @(posedge clk) begin
    logic pop;
    logic push;
    int   count;
    pop = !pending_set_a && hold_valid[0];
    push = pending_late && (pending_set_a || hold_valid[0]);
    count = 0;
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      if (hold_valid[k])
        count++;
    end
    if (pop) begin
      for (int k = 0; k < HOLD_DEPTH - 1; k++) begin
        hold_class[k] <= hold_class[k + 1];
        hold_destination[k] <= hold_destination[k + 1];
      end
      count--;
    end
    if (push && count < HOLD_DEPTH) begin
      hold_class[count] <= pending_late_class;
      hold_destination[count] <= pending_late_destination;
      count++;
    end
    for (int k = 0; k < HOLD_DEPTH; k++) begin
      if (!reset_n)
        hold_valid[k] <= 1'b0;
      else
        hold_valid[k] <= k < count;
    end
  end

  // room for arrivals
  // grant victims enter the write queue and the hold queue with no stall, and with an activation
  // each cycle they outrun the drain, so the intake commits only while this flag is set. The flag
  // acts two cycles after it is formed, so it counts the activation now and the arrival that may
  // commit now, and it keeps one write queue word spare.
  logic [3:0] arrival_queue_load;
  logic [3:0] arrival_hold_load;

  always_comb begin
    arrival_queue_load = queue_load + {3'd0, activation} + {3'd0, arrival_room};
    arrival_hold_load = {3'd0, activation && pending_late} + {3'd0, arrival_room};
    for (int k = 0; k < HOLD_DEPTH; k++)
      arrival_hold_load = arrival_hold_load + {3'd0, hold_valid[k]};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      arrival_room <= 1'b0;
    else
      arrival_room <= arrival_queue_load <= 4'(QUEUE_DEPTH - 1) && arrival_hold_load <= 4'(HOLD_DEPTH - 1);
  end

  // refill pick: class and group, then the destination inside the group
  // the group summary is a cycle old: a group seen empty is picked a cycle later, and a group
  // seen busy that has just emptied gives a pick without a member, which is dropped
  logic [3:0][15:0] group_any;
  logic [3:0]       class_any;
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int g = 0; g < 16; g++)
        group_any[c][g] <= pending[c][g * 16 +: 16] != '0;
    end
    if (!reset_n)
      refill_wanted <= '0;
    else
      refill_wanted <= class_any;
  end

  always_comb begin
    for (int c = 0; c < 4; c++)
      class_any[c] = group_any[c] != '0;
  end

  // per class two candidates, so that a class can issue a refill every cycle
  logic [3:0]       candidate_valid;
  logic [3:0][7:0]  candidate_destination;
  logic [3:0]       candidate_second;
  logic [3:0][7:0]  candidate_later;
  logic [3:0]       candidate_issue;
  logic             pick_valid;
  logic [1:0]       pick_class;
  logic [3:0]       pick_group;
  logic [3:0]       class_mask;
  logic [3:0][15:0] group_mask;

  logic [3:0] class_open;
  logic [3:0] class_level;
  logic [3:0] class_open_high;
  logic [3:0] class_first;
  logic [1:0] class_choice;
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] held;
      held = {1'b0, candidate_valid[c]} + {1'b0, candidate_second[c]}
           + {1'b0, pick_valid && pick_class == 2'(c)} - {1'b0, candidate_issue[c]};
      class_open[c] = class_any[c] && held < 2'd2;
    end
    if ((class_open & class_policy) != '0)
      class_level = class_open & class_policy;
    else
      class_level = class_open;
    class_open_high = class_level & class_mask;
    if (class_open_high != '0)
      class_first = class_open_high & (~class_open_high + 4'd1);
    else
      class_first = class_level & (~class_level + 4'd1);
    class_choice = '0;
    for (int c = 0; c < 4; c++) begin
      if (class_first[c])
        class_choice = class_choice | 2'(c);
    end
  end

  logic [15:0] groups;
  logic [15:0] groups_high;
  logic [15:0] group_first;
  logic [3:0]  group_choice;
  always_comb begin
    groups = group_any[class_choice];
    groups_high = groups & group_mask[class_choice];
    if (groups_high != '0)
      group_first = groups_high & (~groups_high + 16'd1);
    else
      group_first = groups & (~groups + 16'd1);
    group_choice = '0;
    for (int g = 0; g < 16; g++) begin
      if (group_first[g])
        group_choice = group_choice | 4'(g);
    end
  end

  logic [15:0] member_bits;
  logic [15:0] member_first;
  logic [3:0]  member_choice;
  always_comb begin
    member_bits = pending[pick_class][pick_group * 16 +: 16];
    member_first = member_bits & (~member_bits + 16'd1);
    member_choice = '0;
    for (int k = 0; k < 16; k++) begin
      if (member_first[k])
        member_choice = member_choice | 4'(k);
    end
  end

  assign pending_clear = pick_valid && member_bits != '0;
  assign pending_clear_class = pick_class;
  assign pending_clear_destination = {pick_group, member_choice};

  always_ff @(posedge clk) begin
    pick_class <= class_choice;
    pick_group <= group_choice;
    if (!reset_n) begin
      pick_valid <= 1'b0;
      class_mask <= '0;
      group_mask <= '0;
      candidate_valid <= '0;
      candidate_second <= '0;
    end else begin
      pick_valid <= class_open != '0 && !initialising;
      if (class_open != '0) begin
        class_mask <= ~((class_first << 1) - 4'd1);
        group_mask[class_choice] <= ~((group_first << 1) - 16'd1);
      end
      for (int c = 0; c < 4; c++) begin
        logic arrive;
        arrive = pending_clear && pick_class == 2'(c);
        if (candidate_issue[c]) begin
          candidate_valid[c] <= candidate_second[c] || arrive;
          candidate_second[c] <= candidate_second[c] && arrive;
        end else if (candidate_valid[c]) begin
          candidate_second[c] <= candidate_second[c] || arrive;
        end else begin
          candidate_valid[c] <= arrive;
        end
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (candidate_issue[c]) begin
        candidate_destination[c] <= candidate_second[c] ? candidate_later[c] : {pick_group, member_choice};
        candidate_later[c] <= {pick_group, member_choice};
      end else if (!candidate_valid[c]) begin
        candidate_destination[c] <= {pick_group, member_choice};
      end else if (!candidate_second[c]) begin
        candidate_later[c] <= {pick_group, member_choice};
      end
    end
  end

  // sweep of parked records: a due start becomes started and is reinserted, and a chunk
  // waiting too long for its grant sends its reserve flit again
  logic [6:0]  sweep_address;
  logic [4:0]  sweep_idle;
  logic        sweep_read;
  logic        sweep_forced;
  logic        sweep_result;
  logic [6:0]  sweep_result_address;

  // parked records that wait on time (granted, and wait for a reserve resend): the sweep is
  // forced onto the read port only while there are any
  logic [8:0]  timed_parked;
  logic        timed_written_b;
  logic        timed_written_c;
  logic        timed_consumed;

  assign sweep_forced = sweep_idle == 5'd31 && timed_parked != '0;

  logic        reinsert_valid [2];
  logic [7:0]  reinsert_destination [2];
  logic [31:0] reinsert_record [2];
  logic        reinsert_pop;

  logic        half_due [2];
  logic        half_resend [2];
  logic        half_inserted [2];
  logic        resend_half;
  logic        resend_take;
  logic [31:0] half_record [2];
  logic [1:0]  due_count;
  logic [1:0]  reinsert_room;
  logic        sweep_write;
  logic        sweep_advance;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_record[h] = merged_word[h * 32 +: 32];
      half_due[h] = sweep_result && half_record[h][13:12] == ST_GRANTED && code_due(now, half_record[h][31:21]);
      half_resend[h] = sweep_result && half_record[h][13:12] == ST_WAIT && wait_expired(reserve_time, half_record[h][29:21])
                    && !half_inserted[h];
    end
    resend_half = !half_resend[0];
    due_count = {1'b0, half_due[0]} + {1'b0, half_due[1]};
    reinsert_room = 2'd2 - ({1'b0, reinsert_valid[0]} + {1'b0, reinsert_valid[1]});
  end

  // service choice, which may need port C
  logic       leave_uses_port_c;

  // port C is claimed for a dirty finished message before the written test answers, so that
  // the sweep does not wait for the store
  logic       leave_claims_port_c;

  // one resend a visit; a second due half is taken on a later visit
  logic sweep_port_free;
  logic resend_wanted;
  assign sweep_port_free = !leave_claims_port_c && port_c_room;
  assign resend_wanted = half_resend[0] || half_resend[1];
  assign resend_valid = resend_wanted && sweep_port_free && reinsert_room >= due_count && !reinsert_pop;
  assign resend_take = resend_valid && resend_accept;
  assign resend_node = {sweep_result_address, resend_half};
  assign resend_class = half_record[resend_half][31:30];
  assign resend_count = {5'd0, half_record[resend_half][20:14] - 7'd1};
  assign resend_chunk = half_record[resend_half][11:10];
  assign sweep_write = sweep_result && (due_count != 2'd0 || resend_take) && sweep_port_free
                    && reinsert_room >= due_count && !reinsert_pop && (!resend_wanted || resend_take);
  assign sweep_advance = sweep_result && ((due_count == 2'd0 && !resend_wanted) || sweep_write);

  // insertion pipeline
  logic              s0_valid;
  logic [1:0]        s0_type;
  logic [7:0]        s0_destination;
  logic [1:0]        s0_class;
  logic [ENTRY_W-1:0] s0_entry;
  logic [31:0]       s0_record;
  logic              s0_dirty;
  logic              s0_reads_bank;

  logic              s_valid [1:4];
  logic [1:0]        s_type [1:4];
  logic [7:0]        s_destination [1:4];
  logic [1:0]        s_class [1:4];
  logic [ENTRY_W-1:0] s_entry [1:4];
  logic [31:0]       s_record [1:4];
  logic              s_dirty [1:4];
  logic [1:0]        s_chunk [1:4];
  logic              s_within_two [1:4];
  logic              s_within_five [1:4];
  logic [11:0]       s_start [1:4];
  logic              s_far [1:4];
  logic              s_distant [1:4];
  logic [10:0]       s_code [1:4];
  logic              s_match [2:4];
  logic              s_has_slot [3:4];
  logic [4:0]        s_spec_slot [3:4];
  logic [4:0]        s_issued [3:4];
  logic              s_early [3:4];
  logic [63:0]       s4_word;
  logic              s4_takes_free;
  logic [6:0]        s4_left;
  logic              s4_grant_matched;
  logic              s4_inserts;
  logic [1:0]        s4_window;

  // grant start: the near fields in the grant's cycle, the start code in the next one from a
  // registered addend, so that the long add does not follow the receiver's flops
  logic [31:0] wait_clamped;
  logic [1:0]  start_scale;
  logic [4:0]  start_shift;
  logic [31:0] start_round;
  logic [31:0] code_addend;
  logic [1:0]  code_scale;
  logic [31:0] code_sum;
  logic [31:0] code_ticks;

  always_comb begin
    wait_clamped = (grant_wait > 32'd8355839) ? 32'd8355839 : grant_wait;
    if (wait_clamped < 32'd8160)
      start_scale = 2'd0;
    else if (wait_clamped < 32'd65280)
      start_scale = 2'd1;
    else if (wait_clamped < 32'd522240)
      start_scale = 2'd2;
    else
      start_scale = 2'd3;
    start_shift = code_shift(start_scale);
    start_round = (32'd1 << start_shift) - 32'd1;
  end

  // the code is formed a cycle later, when now has moved on by one
  always_ff @(posedge clk) begin
    code_addend <= wait_clamped + start_round - 32'd1;
    code_scale <= start_scale;
  end

  assign code_sum = now + code_addend;
  assign code_ticks = code_sum >> code_shift(code_scale);

  assign grant_start = now[11:0] + grant_wait[11:0];
  assign grant_started = grant_wait <= 32'd2;
  assign grant_far = grant_wait >= 32'd256;
  assign grant_distant = grant_wait >= 32'd2048;
  assign grant_code = {code_scale, code_ticks[8:0]};

  // the handoff queue of two, described where it is written below
  logic               handoff_valid [2];
  logic [7:0]         handoff_destination [2];
  logic [1:0]         handoff_class [2];
  logic [ENTRY_W-1:0] handoff_entry [2];
  logic [9:0]         handoff_link [2];
  logic [1:0]         handoff_chunk [2];
  logic               handoff_dirty [2];
  logic               handoff_held;
  logic               handoff_room;
  logic               handoff_issue;

  // a grant always enters S0 and reads the bank; one for a resident queue or a destination in
  // flight is dropped at S1, by flags registered here
  logic grant_in_flight;
  logic grant_drop;
  logic s1_drop;
  always_comb begin
    grant_in_flight = (handoff_valid[0] && handoff_destination[0] == grant_destination)
                   || (handoff_valid[1] && handoff_destination[1] == grant_destination);
    // a window that offers a finished message for the destination holds a chunk that is done, so
    // any grant for it is stale; in the cycle its entry leaves, the queue is neither resident nor
    // yet in the handoff queue, and its head bank record may still be the wait record (F5)
    for (int w = 0; w < 4; w++) begin
      if (service_valid[w] && service_kind[w] == S_DONE && service_destination[w] == grant_destination)
        grant_in_flight = 1'b1;
    end
    if (s_valid[1] && !s1_drop && s_destination[1] == grant_destination)
      grant_in_flight = 1'b1;
    for (int k = 2; k <= 4; k++) begin
      if (s_valid[k] && s_destination[k] == grant_destination)
        grant_in_flight = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      grant_drop <= 1'b0;
    else
      grant_drop <= grant_in_flight;
  end

  assign s1_drop = s_type[1] == T_GRANT && (grant_drop || grant_resident);

  // service arbitration
  logic [3:0] leave_request;
  logic [3:0] leave_mask;
  logic [3:0] leave_first;
  logic [1:0] leave_window;
  logic       leave_valid;
  logic       s4_grant;
  logic       s4_sweep;
  logic       handoff_take;

  assign s4_grant = s_valid[4] && s_type[4] == T_GRANT && s_match[4] && !s_distant[4];
  assign s4_sweep = s_valid[4] && s_type[4] == T_SWEEP;

  // a finished entry parks no word but waits for the park room flag too, so that no entry of a
  // window leaves it while the flag is clear
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      case (service_kind[w])
        S_DONE:  leave_request[w] = service_valid[w] && handoff_room && port_c_room && !hold_busy && park_room;
        S_NEW:   leave_request[w] = 1'b0;
        S_RESEND: leave_request[w] = 1'b0;
        S_EVICT: leave_request[w] = service_valid[w] && port_c_room && park_room && !s_valid[4] && !hold_busy;
        default: leave_request[w] = service_valid[w] && !s4_grant && !s4_sweep && port_c_room && park_room;
      endcase
    end
    if ((leave_request & leave_mask) != '0)
      leave_first = (leave_request & leave_mask) & (~(leave_request & leave_mask) + 4'd1);
    else
      leave_first = leave_request & (~leave_request + 4'd1);
    leave_window = '0;
    for (int w = 0; w < 4; w++) begin
      if (leave_first[w])
        leave_window = leave_window | 2'(w);
    end
    leave_valid = leave_request != '0;
  end

  assign service_accept = leave_first;


  logic [2:0]  leave_kind;
  logic [7:0]  leave_destination;
  logic [9:0]  leave_slot;
  logic [9:0]  leave_link;
  logic [11:0] leave_size;
  logic [11:0] leave_index;
  logic [27:0] leave_handle;
  logic [6:0]  leave_left;
  logic [1:0]  leave_chunk;
  logic [11:0] leave_start;
  logic [11:0] leave_lead;
  logic        leave_dirty;
  logic [3:0]  leave_phase;

  assign leave_kind = service_kind[leave_window];
  assign leave_destination = service_destination[leave_window];
  assign leave_slot = service_slot[leave_window];
  assign leave_link = service_link[leave_window];
  assign leave_size = service_size[leave_window];
  assign leave_index = service_index[leave_window];
  assign leave_handle = service_handle[leave_window];
  assign leave_left = service_left[leave_window];
  assign leave_chunk = service_chunk[leave_window];
  assign leave_start = service_start[leave_window];
  assign leave_lead = service_lead[leave_window];
  assign leave_dirty = service_dirty[leave_window];
  assign leave_phase = service_phase[leave_window];

  // message done: release, then the next message or an inactive queue
  logic leave_done;
  assign leave_done = leave_valid && leave_kind == S_DONE;
  // plain trains: each holds the destination of a plain entry, whose next messages are read ahead
  // through the store's chained read into a queue of three, and handed to the windows from the insert
  // bus in cycles in which S4 writes no entry. A message of the current entry's class takes the entry
  // in place at its last pick, or once it is done. A message of another class is handed into the
  // highest free entry of its own window once the current entry is at its last packet; the current
  // entry then frees at its last pick, and the new entry becomes current. Each such change of window
  // starts a segment with the train's next epoch, and the windows hold a segment's first decision
  // until the segment before it has no pick left and no decision in a candidate buffer. Two trains
  // run, so that two destinations whose plain messages alternate both leave at one decision a cycle.
  localparam int TRAIN_DEPTH = 3;
  logic [1:0]         train_active;
  logic [1:0]         cur_window [2];
  logic [ENTRY_W-1:0] cur_entry [2];
  logic [9:0]         cur_slot [2];
  logic [7:0]         train_destination [2];
  logic [1:0]         train_chunk [2];
  logic [3:0]         epoch [2];
  logic [1:0]         next_valid;
  logic [1:0]         next_window [2];
  logic [ENTRY_W-1:0] next_entry_held [2];
  logic [9:0]         next_slot [2];
  logic [1:0]         fetching;
  logic [9:0]         chase_slot [2];
  logic [1:0]         pend;
  logic [9:0]         pend_slot [2];
  logic [2:0]         fifo_count [2];
  logic [9:0]         fifo_slot [2][TRAIN_DEPTH];
  logic [9:0]         fifo_link [2][TRAIN_DEPTH];
  logic [11:0]        fifo_size [2][TRAIN_DEPTH];
  logic [27:0]        fifo_handle [2][TRAIN_DEPTH];
  logic [1:0]         fifo_class [2][TRAIN_DEPTH];
  logic [1:0]         head_valid;
  logic [1:0]         head_class [2];
  logic               ahead_bus;
  logic               chain_owner;
  logic [9:0]         chain_test_slot;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      head_valid[t] = fifo_count[t] != 3'd0;
      head_class[t] = fifo_class[t][0];
    end
  end

  // the owner's head is on the insert bus in any cycle in which S4 writes no entry; the owner is
  // chosen a cycle ahead, so that no hand-in test waits for the other train
  assign ahead_bus = train_active[bus_train] && head_valid[bus_train] && !s_valid[4];

  // the written test of a leaving finished message; the slot is an AND-OR of one-hot selects
  logic [9:0] done_link;
  always_comb begin
    done_link = '0;
    for (int w = 0; w < 4; w++) begin
      if (leave_first[w] && service_staged_done[w])
        done_link = done_link | service_link[w];
    end
  end

  assign written_query_slot = done_link;

  // the slots of messages finished in a train wait in a queue of three and are released in cycles
  // without a leaving message
  logic       train_release_valid [3];
  logic [9:0] train_release_slot [3];

  assign release_valid = leave_done || train_release_valid[0];
  assign release_slot = leave_done ? leave_slot : train_release_slot[0];
  assign service_continue = written_query_hit;
  assign handoff_take = leave_done && written_query_hit;

  // a handoff waits in a queue of two and enters S0 from the cycle after the written test, so
  // that neither S0 nor the acceptance of a finished message waits for the other; the finished
  // entry stays reserved meanwhile
  // (the queue's registers are declared ahead of the grant's drop test, which reads them)

  assign handoff_held = handoff_valid[0];
  assign handoff_room = !handoff_valid[1];

  always_ff @(posedge clk) begin
    logic fill;
    fill = handoff_issue ? handoff_valid[1] : handoff_valid[0];
    if (handoff_issue) begin
      handoff_destination[0] <= handoff_destination[1];
      handoff_class[0] <= handoff_class[1];
      handoff_entry[0] <= handoff_entry[1];
      handoff_link[0] <= handoff_link[1];
      handoff_chunk[0] <= handoff_chunk[1];
      handoff_dirty[0] <= handoff_dirty[1];
    end
    if (handoff_take) begin
      if (fill) begin
        handoff_destination[1] <= leave_destination;
        handoff_class[1] <= leave_window;
        handoff_entry[1] <= service_entry[leave_window];
        handoff_link[1] <= leave_link;
        handoff_chunk[1] <= leave_chunk;
        handoff_dirty[1] <= leave_dirty;
      end else begin
        handoff_destination[0] <= leave_destination;
        handoff_class[0] <= leave_window;
        handoff_entry[0] <= service_entry[leave_window];
        handoff_link[0] <= leave_link;
        handoff_chunk[0] <= leave_chunk;
        handoff_dirty[0] <= leave_dirty;
      end
    end
    if (!reset_n) begin
      handoff_valid[0] <= 1'b0;
      handoff_valid[1] <= 1'b0;
    end else begin
      handoff_valid[0] <= fill || handoff_take;
      handoff_valid[1] <= (fill && handoff_take) || (handoff_valid[1] && !handoff_issue);
    end
  end
  assign active_clear = leave_done && !written_query_hit;
  assign active_clear_destination = leave_destination;

  // record and progress written by a leaving entry
  logic [31:0] leave_record;
  logic        leave_parks;
  always_comb begin
    case (leave_kind)
      S_PARK:  leave_record = make_record(leave_slot, leave_chunk, ST_WAIT, leave_left + {2'd0, service_offset[leave_window]},
                                          {leave_window, leave_start[8:0]});
      S_FAR:   leave_record = make_record(leave_slot, leave_chunk, ST_GRANTED, leave_left, leave_start[10:0]);
      S_EVICT: begin
        if (leave_phase == P_NEW)
          leave_record = make_record(leave_slot, leave_chunk, ST_NONE, 7'd0, 11'd0);
        else
          leave_record = make_record(leave_slot, leave_chunk, ST_GRANTED, leave_left, near_code(now, leave_lead));
      end
      default: leave_record = make_record(leave_link, leave_chunk, ST_NONE, 7'd0, 11'd0);
    endcase
    leave_parks = leave_valid && leave_kind != S_DONE;
    leave_uses_port_c = leave_parks || (active_clear && leave_dirty);
    leave_claims_port_c = leave_parks || (leave_done && leave_dirty);
  end

  logic [63:0] leave_word;
  assign leave_word = {leave_handle, leave_index, leave_size, leave_window, leave_link};

  // start code of the current tick, due at once
  logic [10:0] due_code;
  assign due_code = {2'd0, now[13:5]};

  // victim of a grant insert
  logic        victim_valid;
  logic [3:0]  victim_phase;
  logic [7:0]  victim_destination;
  logic [31:0] victim_record;
  logic        victim_pending;
  logic [63:0] victim_word;

  always_comb begin
    victim_valid = evict_valid[s4_window] && (s4_grant || s4_sweep);
    victim_phase = window_phase[s4_window];
    victim_destination = window_destination[s4_window];
    victim_pending = 1'b0;
    case (victim_phase)
      P_WAIT, P_SPEC: victim_record = make_record(window_slot[s4_window], window_chunk[s4_window], ST_WAIT,
                                                  window_left[s4_window] + {2'd0, window_offset[s4_window]},
                                                  {s4_window, window_start[s4_window][8:0]});
      // a started victim is parked as granted with a start that is due now, so that the sweep
      // reinserts it with a victim of its own: a refill needs a free entry, and a window of plain
      // messages may never free one. A replaying victim finds its slot still held at S2 and sends
      // nothing until the end broadcast, which follows the take of the last replay into the
      // arbiter's in-order skid, so the rest of the chunk leaves behind it.
      P_SEND, P_REPLAY: victim_record = make_record(window_slot[s4_window], window_chunk[s4_window], ST_GRANTED,
                                                    window_left[s4_window], due_code);
      P_DONE: victim_record = make_record(window_slot[s4_window], window_chunk[s4_window], ST_GRANTED, 7'd0, due_code);
      P_NEW, P_PLAIN: begin
        victim_record = make_record(window_slot[s4_window], window_chunk[s4_window], ST_NONE, 7'd0, 11'd0);
        victim_pending = 1'b1;
      end
      default: victim_record = make_record(window_slot[s4_window], window_chunk[s4_window], ST_GRANTED,
                                           window_left[s4_window], near_code(now, window_lead[s4_window]));
    endcase
    // a granted victim that has started waits for its replay start, which its reinsert gives
    if (victim_phase == P_GRANT && window_started[s4_window])
      victim_record = make_record(window_slot[s4_window], window_chunk[s4_window], ST_GRANTED,
                                  window_left[s4_window], due_code);
    victim_word = {window_handle[s4_window], window_index[s4_window], window_size[s4_window], s4_window, window_link[s4_window]};
  end

  // descriptor progress write
  // a victim that has sent nothing since its insert writes no progress, because the store already
  // holds its word; the other parks of grant victims take the entries that the store's room flag
  // keeps for them
  always_comb begin
    if (victim_valid) begin
      park_valid = window_moved[s4_window];
      park_slot = window_slot[s4_window];
      park_word = victim_word;
    end else begin
      park_valid = leave_parks;
      park_slot = leave_slot;
      park_word = leave_word;
    end
  end

  // S0: grant, then handoff, then reinsert, then refill
  logic [3:0] refill_ready;
  logic [3:0] refill_level;
  logic [3:0] refill_mask;
  logic [3:0] refill_first;
  logic [1:0] refill_class;
  logic       refill_issue;
  logic       sweep_reinsert;
  logic       queue_calm;

  assign queue_calm = queue_load <= 4'd4 && !hold_busy;

  // free entries are claimed in issue order: a refill leaves a window's free entries to the
  // grant inserts issued before it (a grant at S1 may be of any class)
  logic [3:0]       grant_ahead_one;
  logic [3:0]       grant_ahead_two;
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] ahead;
      ahead = {1'b0, s_valid[1] && s_type[1] == T_GRANT};
      for (int k = 2; k <= 3; k++) begin
        if (s_valid[k] && s_type[k] == T_GRANT && s_match[k] && !s_distant[k] && s_record[k][31:30] == 2'(c))
          ahead = ahead + 2'd1;
      end
      grant_ahead_one[c] = ahead == 2'd1;
      grant_ahead_two[c] = ahead >= 2'd2;
    end
  end

  // the victim of a grant insert is chosen at S3 in the class its waiting record names. A reinsert of
  // the sweep learns its class from the descriptor word at S4, so every window chooses one for it.
  always_comb begin
    for (int c = 0; c < 4; c++)
      victim_arm[c] = s_valid[3] && ((s_type[3] == T_GRANT && s_match[3] && !s_distant[3] && s_record[3][31:30] == 2'(c))
                                     || s_type[3] == T_SWEEP);
  end

  always_comb begin
    for (int c = 0; c < 4; c++)
      refill_ready[c] = candidate_valid[c] && reserve_ready[c]
                     && !grant_ahead_two[c] && !(grant_ahead_one[c] && !reserve_spare[c])
                     && !(queue_valid[0] && queue_address[0] == candidate_destination[c][7:1])
                     && !(s4_takes_free && s4_window == 2'(c) && (!reserve_spare[c] || s_type[4] == T_GRANT || s_type[4] == T_SWEEP));
    if ((refill_ready & class_policy) != '0)
      refill_level = refill_ready & class_policy;
    else
      refill_level = refill_ready;
    if ((refill_level & refill_mask) != '0)
      refill_first = (refill_level & refill_mask) & (~(refill_level & refill_mask) + 4'd1);
    else
      refill_first = refill_level & (~refill_level + 4'd1);
    refill_class = '0;
    for (int c = 0; c < 4; c++) begin
      if (refill_first[c])
        refill_class = refill_class | 2'(c);
    end
  end

  assign sweep_reinsert = reinsert_valid[0] && queue_calm;
  assign handoff_issue = handoff_held && !grant_valid && queue_calm;
  assign refill_issue = !grant_valid && !handoff_held && !sweep_reinsert && refill_ready != '0
                     && !sweep_forced && queue_calm && !initialising;
  assign reinsert_pop = !grant_valid && !handoff_held && sweep_reinsert;
  assign candidate_issue = refill_issue ? refill_first : 4'd0;
  assign reserve_valid = candidate_issue;
  assign reserve_destination = candidate_destination[refill_class];

  always_comb begin
    s0_valid = 1'b0;
    s0_type = T_REFILL;
    s0_destination = candidate_destination[refill_class];
    s0_class = refill_class;
    s0_entry = reserve_entry[refill_class];
    s0_record = '0;
    s0_dirty = 1'b0;
    s0_reads_bank = 1'b0;
    if (grant_valid) begin
      s0_valid = 1'b1;
      s0_type = T_GRANT;
      s0_destination = grant_destination;
      s0_reads_bank = 1'b1;
    end else if (handoff_held) begin
      s0_valid = handoff_issue;
      s0_type = T_HANDOFF;
      s0_destination = handoff_destination[0];
      s0_class = handoff_class[0];
      s0_entry = handoff_entry[0];
      s0_record = make_record(handoff_link[0], handoff_chunk[0], ST_NONE, 7'd0, 11'd0);
      s0_dirty = handoff_dirty[0];
    end else if (reinsert_pop) begin
      s0_valid = 1'b1;
      s0_type = T_SWEEP;
      s0_destination = reinsert_destination[0];
      s0_record = reinsert_record[0];
    end else if (refill_issue) begin
      s0_valid = 1'b1;
      s0_reads_bank = 1'b1;
    end
  end

  // the bank read port: insert reads, else the sweep, which leaves the word at the head of the
  // write queue alone so that the queue always drains
  always_comb begin
    sweep_read = !initialising && !s0_reads_bank && !(queue_valid[0] && queue_address[0] == sweep_address);
    bank_read_enable = s0_reads_bank || sweep_read;
    bank_read_address = s0_reads_bank ? s0_destination[7:1] : sweep_address;
  end

  always_ff @(posedge clk) begin
    if (sweep_read)
      sweep_result_address <= sweep_address;
    if (!reset_n) begin
      sweep_address <= '0;
      sweep_idle <= '0;
      timed_parked <= '0;
      sweep_result <= 1'b0;
    end else begin
      sweep_result <= sweep_read;
      if (sweep_advance)
        sweep_address <= sweep_address + 7'd1;
      if (timed_parked + {8'd0, timed_written_b} + {8'd0, timed_written_c}
          < (sweep_write ? {7'd0, due_count} : 9'd0) + {8'd0, timed_consumed})
        timed_parked <= '0;
      else
        timed_parked <= timed_parked + {8'd0, timed_written_b} + {8'd0, timed_written_c}
                        - (sweep_write ? {7'd0, due_count} : 9'd0) - {8'd0, timed_consumed};
      if (sweep_read)
        sweep_idle <= '0;
      else if (!sweep_forced)
        sweep_idle <= sweep_idle + 5'd1;
    end
  end

  // S1 reads the merged record and issues the descriptor read
  logic [31:0] s1_record;
  logic        s1_match;

  always_comb begin
    s1_record = s_record[1];
    if (s_type[1] == T_GRANT || s_type[1] == T_REFILL)
      s1_record = s_destination[1][0] ? merged_word[63:32] : merged_word[31:0];
    s1_match = s1_record[13:12] == ST_WAIT && s1_record[11:10] == s_chunk[1];
  end

  assign read_valid = s_valid[1] && !s1_drop;
  assign read_slot = s1_record[9:0];

  // S2 looks up the speculation slot
  assign query_destination = s_destination[2];
  assign early_go_valid = s_valid[2] && s_type[2] == T_GRANT && s_match[2] && !s_distant[2]
                       && query_hit && s_within_two[2];
  assign early_go_slot = query_slot;

  always_ff @(posedge clk) begin
    s_type[1] <= s0_type;
    s_destination[1] <= s0_destination;
    s_class[1] <= s0_class;
    s_entry[1] <= s0_entry;
    s_record[1] <= s0_record;
    s_dirty[1] <= s0_dirty;
    s_chunk[1] <= grant_chunk;
    s_within_two[1] <= wait_clamped <= 32'd2;
    s_within_five[1] <= wait_clamped <= 32'd5;
    s_start[1] <= grant_start;
    s_far[1] <= grant_far;
    s_distant[1] <= grant_distant;
    for (int k = 2; k <= 4; k++) begin
      s_type[k] <= s_type[k - 1];
      s_destination[k] <= s_destination[k - 1];
      s_class[k] <= s_class[k - 1];
      s_entry[k] <= s_entry[k - 1];
      s_dirty[k] <= s_dirty[k - 1];
      s_chunk[k] <= s_chunk[k - 1];
      s_within_two[k] <= s_within_two[k - 1];
      s_within_five[k] <= s_within_five[k - 1];
      s_start[k] <= s_start[k - 1];
      s_far[k] <= s_far[k - 1];
      s_distant[k] <= s_distant[k - 1];
      if (k > 2)
        s_code[k] <= s_code[k - 1];
    end
    s_code[2] <= grant_code;
    s_record[2] <= s1_record;
    s_record[3] <= s_record[2];
    s_record[4] <= s_record[3];
    s_match[2] <= s1_match;
    s_match[3] <= s_match[2];
    s_match[4] <= s_match[3];
    s_has_slot[3] <= query_hit && !(done_valid && done_slot == query_slot);
    s_spec_slot[3] <= query_slot;
    s_issued[3] <= query_hit ? query_issued : 5'd0;
    s_issued[4] <= s_issued[3];
    s_early[3] <= early_go_valid;
    s_has_slot[4] <= s_has_slot[3] && !(done_valid && done_slot == s_spec_slot[3]);
    s_spec_slot[4] <= s_spec_slot[3];
    s_early[4] <= s_early[3];
    s4_word <= read_word;
    if (!reset_n) begin
      for (int k = 1; k <= 4; k++)
        s_valid[k] <= 1'b0;
    end else begin
      s_valid[1] <= s0_valid;
      s_valid[2] <= s_valid[1] && !s1_drop && !(s_type[1] == T_GRANT && !s1_match);
      s_valid[3] <= s_valid[2];
      s_valid[4] <= s_valid[3];
    end
  end

  // S4: decide and write
  logic [9:0]  s4_link;
  logic [1:0]  s4_desc_class;
  logic [11:0] s4_size;
  logic [11:0] s4_progress;
  logic [27:0] s4_handle;
  logic [31:0] s4_record;
  logic [1:0]  s4_state;
  logic        s4_has_slot;
  logic        s4_tail;
  logic        s4_new_message;
  logic        s4_in_place;
  logic        s4_lands;

  assign s4_link = s4_word[9:0];
  assign s4_desc_class = s4_word[11:10];
  assign s4_size = s4_word[23:12];
  assign s4_progress = s4_word[35:24];
  assign s4_handle = s4_word[63:36];
  assign s4_record = s_record[4];
  assign s4_state = s4_record[13:12];
  assign s4_has_slot = s_has_slot[4] && !(done_valid && done_slot == s_spec_slot[4]);
  // a wait record holds the chunk length; the packets sent speculatively are the slot's issued count
  assign s4_left = (s_type[4] == T_GRANT) ? s4_record[20:14] - {2'd0, s_issued[4]} : s4_record[20:14];
  assign s4_tail = s4_left == 7'd0 && s4_progress == s4_size + 12'd1;
  assign s4_grant_matched = s_valid[4] && s_type[4] == T_GRANT;

  // an inserted grant flags its destination, so that the sweep never takes a resident queue's
  // old wait record for a parked one
  assign s4_inserts = s4_grant_matched && !s_distant[4] && insert_done[s4_window];

  always_comb begin
    case (s_type[4])
      T_REFILL: s4_window = s_class[4];
      T_HANDOFF: s4_window = s4_desc_class;
      default: s4_window = s4_desc_class;
    endcase
  end

  assign s4_in_place = s_type[4] == T_REFILL || (s_type[4] == T_HANDOFF && s4_desc_class == s_class[4]);

  // the insert at S4 may take the highest free entry, a reservation takes the lowest; a grant's
  // or reinsert's victim was chosen a cycle earlier, so no reservation is made beside it
  assign s4_takes_free = s_valid[4] && !s4_in_place;
  assign s4_lands = s4_in_place || (s_type[4] != T_GRANT && reserve_ready[s4_window]);
  assign s4_new_message = s4_state == ST_NONE;

  assign decide_valid = s_valid[4] && s_type[4] != T_GRANT && s4_new_message && s4_lands;

  // a plain message that a refill or handoff writes starts a train when one is idle, in place or in
  // the highest free entry of another class. The size is compared here, as the reservation unit
  // does, so that the capture does not wait for its decision.
  logic ahead_capture;
  logic capture_train;
  logic s4_plain;
  logic [ENTRY_W-1:0] capture_entry;
  assign s4_plain = {1'b0, s4_size} + 13'd1 < {1'b0, nmin};
  assign capture_train = train_active[0];
  assign ahead_capture = train_active != 2'b11 && s_valid[4] && s_type[4] != T_GRANT && s_type[4] != T_SWEEP
                      && s4_new_message && s4_lands && s4_plain;
  assign capture_entry = s4_in_place ? s_entry[4] : cross_entry[s4_window];
  assign insert_train = ahead_capture;
  assign decide_destination = s_destination[4];
  assign decide_class = s4_window;
  assign decide_index = s4_progress;
  assign decide_size = s4_size;
  assign decide_chunk = s4_record[11:10];

  always_comb begin
    insert_destination = s_destination[4];
    insert_slot = s4_record[9:0];
    insert_link = s4_link;
    insert_size = s4_size;
    insert_index = s4_progress;
    insert_handle = s4_handle;
    insert_left = s4_left;
    insert_chunk = s4_record[11:10];
    insert_start = s_start[4];
    insert_started = 1'b1;
    insert_far = s_far[4];
    insert_has_slot = s4_has_slot;
    insert_spec_slot = s_spec_slot[4];
    insert_tail = s4_tail;
    insert_dirty = 1'b1;
    if (s_type[4] == T_GRANT)
      insert_started = s_within_five[4];
    if (s4_has_slot)
      insert_phase = s_early[4] ? P_REPLAY : P_GRANT;
    else if (!insert_started)
      insert_phase = P_GRANT;
    else if (s4_left != 7'd0)
      insert_phase = P_SEND;
    else if (s4_tail)
      insert_phase = P_DONE;
    else
      insert_phase = P_NEW;
    if (s_type[4] != T_GRANT && s4_new_message) begin
      insert_has_slot = 1'b0;
      insert_tail = 1'b0;
      insert_dirty = s_dirty[4];
      case (decide_result)
        R_PLAIN: insert_phase = P_PLAIN;
        R_SPEC: begin
          insert_phase = P_SPEC;
          insert_left = decide_left;
          insert_chunk = s4_record[11:10] + 2'd1;
          insert_has_slot = decide_has_slot;
          insert_spec_slot = decide_spec_slot;
          insert_dirty = 1'b1;
        end
        R_WAIT: begin
          insert_phase = P_WAIT;
          insert_left = decide_left;
          insert_chunk = s4_record[11:10] + 2'd1;
          insert_dirty = 1'b1;
        end
        default: insert_phase = P_NEW;
      endcase
    end
    // the train's next message, as a plain entry's fields, in a cycle in which S4 writes no entry
    if (ahead_bus) begin
      insert_phase = P_PLAIN;
      insert_destination = train_destination[bus_train];
      insert_slot = fifo_slot[bus_train][0];
      insert_link = fifo_link[bus_train][0];
      insert_size = fifo_size[bus_train][0];
      insert_index = '0;
      insert_handle = fifo_handle[bus_train][0];
      insert_left = '0;
      insert_chunk = train_chunk[bus_train];
      insert_start = '0;
      insert_started = 1'b0;
      insert_far = 1'b0;
      insert_has_slot = 1'b0;
      insert_spec_slot = '0;
      insert_tail = 1'b0;
      insert_dirty = 1'b1;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      insert_valid[w] = 1'b0;
      insert_victim[w] = 1'b0;
      insert_free_only[w] = 1'b0;
      insert_release[w] = 1'b0;
      insert_entry[w] = s_entry[4];
      if (s_valid[4]) begin
        if (s4_window == 2'(w)) begin
          if (s_type[4] == T_GRANT) begin
            insert_valid[w] = s_match[4] && !s_distant[4];
            insert_victim[w] = 1'b1;
          end else if (s4_in_place) begin
            insert_valid[w] = 1'b1;
          end else begin
            // a started queue from the sweep takes a victim by the grant's rule, a free entry first,
            // since a window of sending queues may never free one
            insert_valid[w] = 1'b1;
            insert_victim[w] = 1'b1;
            insert_free_only[w] = s_type[4] != T_SWEEP;
          end
        end else if (s_type[4] == T_HANDOFF && s_class[4] == 2'(w)) begin
          insert_valid[w] = 1'b1;
          insert_release[w] = 1'b1;
        end
      end
    end
  end

  // S4 record write: the victim, or an insert that found no room
  logic s4_fallback;
  assign s4_fallback = s_valid[4] && !insert_done[s4_window]
                    && (s_type[4] != T_GRANT || s_match[4]);

  always_comb begin
    port_b_valid = 1'b0;
    port_b_destination = s_destination[4];
    port_b_record = s4_record;
    pending_set_b = 1'b0;
    pending_set_b_class = s4_window;
    pending_set_b_destination = s_destination[4];
    if (victim_valid) begin
      port_b_valid = 1'b1;
      port_b_destination = victim_destination;
      port_b_record = victim_record;
      pending_set_b = victim_pending;
      pending_set_b_destination = victim_destination;
    end else if (s4_fallback) begin
      case (s_type[4])
        T_GRANT: begin
          port_b_valid = 1'b1;
          if (s_distant[4] || !s_within_five[4]) begin
            port_b_record = make_record(s4_record[9:0], s4_record[11:10], ST_GRANTED, s4_left, s_code[4]);
          end else begin
            port_b_record = make_record(s4_record[9:0], s4_record[11:10], ST_STARTED, s4_left, 11'd0);
            pending_set_b = 1'b1;
          end
        end
        T_HANDOFF: begin
          port_b_valid = 1'b1;
          pending_set_b = 1'b1;
        end
        // a reinsert without an entry stays parked, due, for the next visit of the sweep
        T_SWEEP: begin
          port_b_valid = 1'b1;
          port_b_record = make_record(s4_record[9:0], s4_record[11:10], ST_GRANTED, s4_left, due_code);
        end
        default: pending_set_b = 1'b1;
      endcase
    end else if (leave_valid && leave_kind == S_EVICT && leave_phase == P_NEW) begin
      pending_set_b = 1'b1;
      pending_set_b_class = leave_window;
      pending_set_b_destination = leave_destination;
    end
  end

  // port C: a leaving entry, else the sweep
  always_comb begin
    port_c_valid = 1'b0;
    port_c_address = leave_destination[7:1];
    port_c_data = {2{leave_record}};
    port_c_mask = leave_destination[0] ? 4'b1100 : 4'b0011;
    if (leave_uses_port_c) begin
      port_c_valid = 1'b1;
    end else if (sweep_write) begin
      port_c_valid = 1'b1;
      port_c_address = sweep_result_address;
      for (int h = 0; h < 2; h++) begin
        if (half_due[h])
          port_c_data[h * 32 +: 32] = make_record(half_record[h][9:0], half_record[h][11:10], ST_STARTED,
                                                  half_record[h][20:14], half_record[h][31:21]);
        else
          port_c_data[h * 32 +: 32] = make_record(half_record[h][9:0], half_record[h][11:10], ST_WAIT,
                                                  half_record[h][20:14], {half_record[h][31:30], reserve_time[14:6]});
      end
      port_c_mask = {half_due[1] || (resend_take && resend_half), 1'b0, half_due[0] || (resend_take && !resend_half), 1'b0};
    end
  end

  assign timed_written_b = port_b_valid && (port_b_record[13:12] == ST_GRANTED || port_b_record[13:12] == ST_WAIT);
  assign timed_written_c = leave_uses_port_c && (leave_record[13:12] == ST_GRANTED || leave_record[13:12] == ST_WAIT);
  assign timed_consumed = s4_grant_matched;

  // inserted grants
  // an inserted grant leaves its queue's wait record in the head bank, since the victim's record
  // takes the bank's one write of that cycle and no stall can hold grants. A flag for each
  // destination, set a cycle after the insert and cleared a cycle after the next write of the
  // queue's record (from the staged ports B and C), keeps the sweep from sending the reserve flit
  // of a queue that holds its grant. A record written in either lag is already merged into the
  // sweep's read and holds the current time, so it is not due.
  logic [255:0] inserted;
  logic         inserted_set;
  logic [7:0]   inserted_set_destination;
  logic [255:0] inserted_set_hit;
  logic [127:0] written_b;
  logic [127:0] written_c;

  always_ff @(posedge clk) begin
    inserted_set_destination <= s_destination[4];
    if (!reset_n)
      inserted_set <= 1'b0;
    else
      inserted_set <= s4_inserts;
  end

  always_comb begin
    inserted_set_hit = inserted_set ? (256'd1 << inserted_set_destination) : '0;
    written_b = stage_b_valid ? (128'd1 << stage_b_address) : '0;
    written_c = stage_c_valid ? (128'd1 << stage_c_address) : '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inserted <= '0;
    end else begin
      for (int w = 0; w < 128; w++) begin
        for (int h = 0; h < 2; h++) begin
          if ((written_b[w] && stage_b_mask[2 * h + 1]) || (written_c[w] && stage_c_mask[2 * h + 1]))
            inserted[2 * w + h] <= 1'b0;
          else if (inserted_set_hit[2 * w + h])
            inserted[2 * w + h] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++)
      half_inserted[h] = inserted[{sweep_result_address, h[0]}]
                      || (inserted_set && inserted_set_destination == {sweep_result_address, h[0]});
  end

  // reinsert queue
  always_ff @(posedge clk) begin
    logic        keep [2];
    logic        fill_valid [3];
    logic [7:0]  fill_destination [3];
    logic [31:0] fill_record [3];
    int          count;
    keep[0] = reinsert_valid[0] && !reinsert_pop;
    keep[1] = reinsert_valid[1];
    count = 0;
    for (int k = 0; k < 3; k++) begin
      fill_valid[k] = 1'b0;
      fill_destination[k] = '0;
      fill_record[k] = '0;
    end
    if (keep[0]) begin
      fill_valid[count] = 1'b1;
      fill_destination[count] = reinsert_destination[0];
      fill_record[count] = reinsert_record[0];
      count++;
    end
    if (keep[1]) begin
      fill_valid[count] = 1'b1;
      fill_destination[count] = reinsert_destination[1];
      fill_record[count] = reinsert_record[1];
      count++;
    end
    for (int h = 0; h < 2; h++) begin
      if (sweep_write && half_due[h] && count < 3) begin
        fill_valid[count] = 1'b1;
        fill_destination[count] = {sweep_result_address, h[0]};
        fill_record[count] = make_record(half_record[h][9:0], half_record[h][11:10], ST_STARTED, half_record[h][20:14], half_record[h][31:21]);
        count++;
      end
    end
    for (int k = 0; k < 2; k++) begin
      reinsert_destination[k] <= fill_destination[k];
      reinsert_record[k] <= fill_record[k];
    end
    if (!reset_n) begin
      reinsert_valid[0] <= 1'b0;
      reinsert_valid[1] <= 1'b0;
    end else begin
      reinsert_valid[0] <= fill_valid[0];
      reinsert_valid[1] <= fill_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      leave_mask <= '0;
      refill_mask <= '0;
    end else begin
      if (leave_valid)
        leave_mask <= ~((leave_first << 1) - 4'd1);
      if (refill_issue)
        refill_mask <= ~((refill_first << 1) - 4'd1);
    end
  end

  // plain train state; the owner of the insert bus makes the hand-ins, and either train advances
  // at its current entry's last pick
  logic       same_class;
  logic       release_room;
  logic       use_same;
  logic       cross_ok;
  logic       done_cross;
  logic [1:0] given;
  logic [1:0] cross_mine;
  logic [1:0] free_mine;
  logic [1:0] successor;
  logic [1:0] last_pick;
  logic [1:0] advance;
  logic [1:0] lost;
  logic [1:0] keep;
  logic [1:0] train_end;
  logic [1:0] release_push;
  logic       release_pop;
  logic [1:0] fifo_pop;
  logic [1:0] fifo_push;
  logic       word_plain;
  logic [1:0] word_fits;
  logic [1:0] word_stops;
  logic [1:0] release_count;
  logic       chain_train;
  logic       chain_both;
  logic       owner_next;
  logic [9:0] chase_next [2];
  logic       chain_written;
  logic [1:0] pend_known;
  logic [1:0] word_written;
  logic [1:0] chain_room;

  assign same_class = head_class[bus_train] == cur_window[bus_train];
  assign release_count = {1'b0, train_release_valid[0]} + {1'b0, train_release_valid[1]} + {1'b0, train_release_valid[2]};
  assign release_room = release_count <= 2'd1;
  assign use_same = ahead_bus && same_class && !next_valid[bus_train] && release_room && !ahead_flush;
  assign cross_ok = ahead_bus && !same_class && !next_valid[bus_train] && release_room && !ahead_flush
                 && cross_room[head_class[bus_train]] && ahead_final_now[cur_window[bus_train]];
  assign done_cross = cross_ok && ahead_done_now[cur_window[bus_train]];

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      cross_mine[t] = cross_ok && bus_train == 1'(t);
      free_mine[t] = done_cross && bus_train == 1'(t);
      successor[t] = next_valid[t] || (cross_mine[t] && !free_mine[t]);
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      given[t] = bus_train == 1'(t) && ahead_handin[cur_window[t]] && train_active[t];
      last_pick[t] = train_active[t] && ahead_last[t][cur_window[t]] && !given[t];
      advance[t] = last_pick[t] && successor[t];
      lost[t] = train_active[t] && ahead_lost[t][cur_window[t]];
      // the entry is kept while a next message stands, is queued or may still come from the store; a
      // done entry that has none, or whose next message is of a window without room, ends the train
      // and leaves. The written map answers for one train a cycle, so the other waits for its turn.
      keep[t] = next_valid[t]
             || (head_valid[t] && !(train_done_now[t][cur_window[t]] && head_class[t] != cur_window[t]
                                    && !cross_room[head_class[t]]))
             || (fetching[t] && (pend[t] || chain_train != 1'(t) || chain_query_hit));
      train_end[t] = lost[t] || (train_active[t] && train_done_now[t][cur_window[t]] && !keep[t]);
      fifo_pop[t] = given[t] || cross_mine[t];
      release_push[t] = given[t] || free_mine[t] || advance[t];
    end
  end

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      ahead_entry[t] = cur_entry[t];
      next_entry[t] = next_entry_held[t];
      for (int w = 0; w < 4; w++) begin
        ahead_active[t][w] = train_active[t] && cur_window[t] == 2'(w);
        ahead_kept[t][w] = train_active[t] && cur_window[t] == 2'(w) && keep[t];
        ahead_next[t][w] = train_active[t] && cur_window[t] == 2'(w) && successor[t];
        ahead_guard[t][w] = train_active[t] && cur_window[t] == 2'(w) && successor[t];
        next_guard[t][w] = next_valid[t] && next_window[t] == 2'(w);
      end
    end
    for (int w = 0; w < 4; w++) begin
      ahead_use[w] = use_same && cur_window[bus_train] == 2'(w);
      ahead_free[w] = done_cross && cur_window[bus_train] == 2'(w);
      cross_write[w] = cross_ok && head_class[bus_train] == 2'(w);
    end
  end

  // a capture at S4 and a hand-in from the bus never meet, since the bus waits for a cycle without S4
  assign train_epoch = s_valid[4] ? {capture_train, epoch[capture_train]} : {bus_train, epoch[bus_train]};

  // chained read, one train a cycle: the train whose word the store delivers now, else the turn.
  // The link of a word that the store delivers is read in the same cycle, else the slot waits for its
  // written flag; the queue's count and the read on its way leave room for the word.
  // the slot of a word delivered now is judged by the written map as it stood at the read
  // While both trains fetch they take the port in turn and read no link in the cycle of its word, so
  // that a word's slot was already tested written at its request and the map answers the other train.
  // The port's train and the slot that the written map tests are registered, so that the banks'
  // address starts from flops as with one train.
  assign chain_train = chain_owner;
  assign chain_both = fetching == 2'b11;
  assign chain_written = chain_query_hit && !chain_query_new;
  assign word_plain = {1'b0, read_word[23:12]} + 13'd1 < {1'b0, nmin};
  assign chain_query_slot = chain_test_slot;
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      word_written[t] = pend[t] && (pend_known[t] || chain_written);
      word_fits[t] = word_written[t] && read_word[35:24] == 12'd0 && word_plain;
      word_stops[t] = word_written[t] && !word_fits[t];
      fifo_push[t] = word_fits[t] && fetching[t] && train_active[t] && !ahead_flush;
      chain_room[t] = {1'b0, fifo_count[t]} + {3'd0, pend[t]} < 4'(TRAIN_DEPTH);
    end
  end
  always_comb begin
    chain_valid = 1'b0;
    chain_follow = 1'b0;
    chain_slot = chase_slot[chain_train];
    // from registered state and the written map only, so that the banks' address does not wait for
    // the windows; a word read after the train ended or was flushed is dropped
    if (fetching[chain_train] && chain_room[chain_train] && !chain_busy) begin
      if (pend[chain_train] && !pend_known[chain_train] && chain_written) begin
        chain_valid = !chain_both;
        chain_follow = 1'b1;
      end else if (!pend[chain_train] && chain_query_hit) begin
        chain_valid = 1'b1;
      end
    end
  end

  assign release_pop = !leave_done && train_release_valid[0];

  // the successor of the next cycle, which the windows register to keep it from being picked
  logic [1:0]         next_valid_d;
  logic [1:0]         next_window_d [2];
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      next_valid_d[t] = next_valid[t];
      next_window_d[t] = next_window[t];
      succ_entry[t] = next_entry_held[t];
      if (cross_mine[t] && !free_mine[t] && !advance[t]) begin
        next_window_d[t] = head_class[t];
        succ_entry[t] = cross_entry[head_class[t]];
      end
      if (ahead_capture && capture_train == 1'(t))
        next_valid_d[t] = 1'b0;
      else if (advance[t])
        next_valid_d[t] = 1'b0;
      else if (cross_mine[t] && !free_mine[t])
        next_valid_d[t] = 1'b1;
      for (int w = 0; w < 4; w++)
        succ_guard[t][w] = next_valid_d[t] && next_window_d[t] == 2'(w);
    end
  end

  // a word read now, outside the turns, is judged next cycle by the map at its slot, so its train
  // keeps the port; else the trains take it in turn while both fetch
  assign owner_next = (chain_valid && !chain_both) ? chain_owner : (chain_both ? !chain_owner : fetching[1]);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (ahead_capture && capture_train == 1'(t))
        chase_next[t] = s4_link;
      else if (chain_valid && chain_train == 1'(t) && chain_follow)
        chase_next[t] = read_word[9:0];
      else if (word_fits[t])
        chase_next[t] = read_word[9:0];
      else if (pend[t] && !word_written[t])
        chase_next[t] = pend_slot[t];
      else
        chase_next[t] = chase_slot[t];
    end
  end

  // the bus goes to the other train when that one will have a message queued in the next cycle or
  // this one will not, judged without this cycle's hand-in, and stays with a train that runs alone;
  // the chained read alternates while both trains fetch
  logic               own_want;
  logic               other_want;
  logic               bus_next;
  logic [ENTRY_W-1:0] entry_next [2];
  assign own_want = fifo_count[bus_train] >= 3'd2 || (fifo_count[bus_train] == 3'd1 && pend[bus_train]);
  assign other_want = fifo_count[!bus_train] != 3'd0 || pend[!bus_train];
  assign bus_next = (train_active[!bus_train] && (other_want || !own_want || !train_active[bus_train])) ? !bus_train : bus_train;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (ahead_capture && capture_train == 1'(t))
        entry_next[t] = capture_entry;
      else if (given[t])
        entry_next[t] = cur_entry[t];
      else if (free_mine[t] || (advance[t] && !next_valid[t]))
        entry_next[t] = cross_entry[head_class[t]];
      else if (advance[t])
        entry_next[t] = next_entry_held[t];
      else
        entry_next[t] = cur_entry[t];
    end
  end

  always_ff @(posedge clk) begin
    // release queue, which takes the slots of both trains
    begin
      logic [9:0] slots [5];
      logic       valids [5];
      int         n;
      n = 0;
      for (int k = 0; k < 5; k++) begin
        slots[k] = '0;
        valids[k] = 1'b0;
      end
      for (int k = 0; k < 3; k++) begin
        if (train_release_valid[k] && !(k == 0 && release_pop)) begin
          slots[n] = train_release_slot[k];
          valids[n] = 1'b1;
          n++;
        end
      end
      for (int t = 0; t < 2; t++) begin
        if (release_push[t]) begin
          slots[n] = cur_slot[t];
          valids[n] = 1'b1;
          n++;
        end
      end
      for (int k = 0; k < 3; k++) begin
        train_release_slot[k] <= slots[k];
        if (!reset_n)
          train_release_valid[k] <= 1'b0;
        else
          train_release_valid[k] <= valids[k];
      end
    end

    for (int t = 0; t < 2; t++) begin
      logic captured;
      int   n;
      captured = ahead_capture && capture_train == 1'(t);

      // message queue
      n = int'(fifo_count[t]);
      if (fifo_pop[t]) begin
        for (int k = 0; k < TRAIN_DEPTH - 1; k++) begin
          fifo_slot[t][k] <= fifo_slot[t][k + 1];
          fifo_link[t][k] <= fifo_link[t][k + 1];
          fifo_size[t][k] <= fifo_size[t][k + 1];
          fifo_handle[t][k] <= fifo_handle[t][k + 1];
          fifo_class[t][k] <= fifo_class[t][k + 1];
        end
        n = n - 1;
      end
      if (fifo_push[t] && n < TRAIN_DEPTH) begin
        fifo_slot[t][n] <= pend_slot[t];
        fifo_link[t][n] <= read_word[9:0];
        fifo_size[t][n] <= read_word[23:12];
        fifo_handle[t][n] <= read_word[63:36];
        fifo_class[t][n] <= read_word[11:10];
        n = n + 1;
      end
      if (!reset_n || captured || !train_active[t] || ahead_flush)
        fifo_count[t] <= '0;
      else
        fifo_count[t] <= 3'(n);

      // chained read
      if (chain_valid && chain_train == 1'(t))
        pend_slot[t] <= chain_follow ? read_word[9:0] : chase_slot[t];
      chase_slot[t] <= chase_next[t];

      // current and next entries
      cur_entry[t] <= entry_next[t];
      if (captured) begin
        cur_window[t] <= s4_window;
        cur_slot[t] <= s4_record[9:0];
        train_destination[t] <= s_destination[4];
        train_chunk[t] <= s4_record[11:10];
      end else if (given[t]) begin
        cur_slot[t] <= fifo_slot[t][0];
      end else if (free_mine[t] || (advance[t] && !next_valid[t])) begin
        cur_window[t] <= head_class[t];
        cur_slot[t] <= fifo_slot[t][0];
      end else if (advance[t]) begin
        cur_window[t] <= next_window[t];
        cur_slot[t] <= next_slot[t];
      end
      next_window[t] <= next_window_d[t];
      next_entry_held[t] <= succ_entry[t];
      if (cross_mine[t] && !free_mine[t] && !advance[t])
        next_slot[t] <= fifo_slot[t][0];

      if (!reset_n) begin
        train_active[t] <= 1'b0;
        next_valid[t] <= 1'b0;
        fetching[t] <= 1'b0;
        pend[t] <= 1'b0;
        pend_known[t] <= 1'b0;
        epoch[t] <= '0;
      end else begin
        pend[t] <= chain_valid && chain_train == 1'(t);
        pend_known[t] <= fetching == 2'b11;
        next_valid[t] <= next_valid_d[t];
        if (captured) begin
          train_active[t] <= 1'b1;
          fetching[t] <= 1'b1;
        end else begin
          if (train_end[t])
            train_active[t] <= 1'b0;
          if (train_end[t] || ahead_flush || word_stops[t])
            fetching[t] <= 1'b0;
        end
        if (free_mine[t] || advance[t])
          epoch[t] <= epoch[t] + 4'd1;
      end
    end

    // the owner's entry is registered apart, so that the windows' hand-in test starts from flops
    bus_entry <= entry_next[bus_next];
    if (chain_valid && !chain_both)
      chain_test_slot <= chain_follow ? read_word[9:0] : chase_slot[chain_train];
    else
      chain_test_slot <= chase_next[owner_next];
    if (!reset_n) begin
      bus_train <= 1'b0;
      chain_owner <= 1'b0;
    end else begin
      bus_train <= bus_next;
      chain_owner <= owner_next;
    end
  end

  // the current entry holding a successor is guarded, so it is never lost while the successor stands
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(lost[0] && next_valid[0]) && !(lost[1] && next_valid[1]));

  // the release queue never overflows
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    3'(release_count) + 3'(release_push[0]) + 3'(release_push[1]) <= 3'd3 + 3'(release_pop));

  // a train never starts for the destination of the train that runs
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(ahead_capture && train_active[!capture_train] && train_destination[!capture_train] == s_destination[4]));

  // checks
  logic check_hold_full;
  logic check_grant_insert;
  logic check_grant_placed;
  assign check_hold_full = hold_valid[HOLD_DEPTH - 1];
  assign check_grant_insert = s_valid[4] && s_type[4] == T_GRANT;
  assign check_grant_placed = insert_done[s4_window] || port_b_valid;

  // the regfile is never read and written at one word in a cycle
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(bank_read_enable && bank_write_enable && bank_read_address == bank_write_address));

  // the handoff queue never overflows
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(handoff_take && handoff_valid[1] && !handoff_issue));

  // the write queue and the pending hold queue never overflow
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    queue_count + 4'(port_a_valid) + 4'(stage_b_valid) + 4'(stage_c_valid) <= 4'(QUEUE_DEPTH) + 4'(drain));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(pending_late && !pending_set && check_hold_full));
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(pending_late && pending_set_a && check_hold_full));

  // a queue inserted by a grant has written its record since its last insert, so its flag is clear
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(inserted_set && inserted[inserted_set_destination]));

  // a matched grant for a parked queue is placed at S4, four cycles after its read: the entry
  // is selectable in the fifth cycle after the grant, or the record is parked with its start
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !check_grant_insert || check_grant_placed);

  // six-cycle grant bound: a matched grant that is not distant always finds an entry at S4, so
  // the chunk is selectable in the fifth cycle after R0, six after it entered the input buffer
  assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !s4_grant || insert_done[s4_window]);

endmodule
