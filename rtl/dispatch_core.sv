module dispatch_core
  import karaj_pkg::*;
#(
  parameter int WINDOW_DEPTH = 12
) (
  input  logic [3:0]            clk_group,
  input  logic                  reset_n,
  output logic                  init_done,

  // configuration
  input  logic [11:0]           nmin,
  input  logic [6:0]            nmax,
  input  logic [TTW_W-1:0]      ttw,
  input  logic [3:0]            class_policy,
  input  logic                  spec_enable,
  input  logic                  quiet,

  input  logic [31:0]           now,

  // arrivals
  input  logic                  arrival_valid,
  input  logic [7:0]            arrival_destination,
  input  logic [1:0]            arrival_class,
  input  logic [9:0]            arrival_slot,
  output logic                  arrival_room,

  // descriptor store
  output logic [9:0]            written_query_slot,
  input  logic                  written_query_hit,
  output logic                  read_valid,
  output logic [9:0]            read_slot,
  input  logic [63:0]           read_word,
  input  logic                  chain_busy,
  output logic                  chain_valid,
  output logic                  chain_follow,
  output logic [9:0]            chain_slot,
  output logic [9:0]            chain_query_slot,
  input  logic                  chain_query_hit,
  input  logic                  chain_query_new,
  output logic                  park_valid,
  output logic [9:0]            park_slot,
  output logic [63:0]           park_word,
  input  logic                  park_room,
  output logic                  release_valid,
  output logic [9:0]            release_slot,

  // responses
  input  logic                  grant_valid,
  input  logic                  ack_valid,
  input  logic                  nack_valid,
  input  logic [7:0]            response_node,
  input  logic [1:0]            response_class,
  input  logic [1:0]            response_chunk,
  input  logic [31:0]           response_wait,
  input  logic [11:0]           response_tag,

  // reservation flits
  output logic                  reserve_valid,
  input  logic                  reserve_ready,
  output logic [7:0]            reserve_node,
  output logic [1:0]            reserve_class,
  output logic [11:0]           reserve_count,
  output logic [1:0]            reserve_chunk,

  // transmit decisions
  output logic                  tx_valid,
  input  logic                  tx_ready,
  output logic [TX_W-1:0]       tx_data
);

  localparam int ENTRY_W = $clog2(WINDOW_DEPTH);

  // shift groups: tracker and its banks 0, windows 0 and 1 on 1, windows 2 and 3 with the
  // arbiter and the reservation unit 2, queue state and the head bank 3
  logic clk_tracker;
  logic clk_queue;
  logic clk_select;
  logic [3:0] clk_window;

  assign clk_tracker = clk_group[0];
  assign clk_select = clk_group[2];
  assign clk_queue = clk_group[3];
  assign clk_window = {clk_group[2], clk_group[2], clk_group[1], clk_group[1]};
  localparam logic [2:0] S_NEW = 3'd3;
  localparam logic [2:0] S_RESEND = 3'd5;

  // head bank
  logic        head_read_enable;
  logic [6:0]  head_read_address;
  logic [63:0] head_read_data;
  logic        head_write_enable;
  logic [6:0]  head_write_address;
  logic [63:0] head_write_data;
  logic [63:0] head_write_mask;

  regfile_128x64 u_head_bank (
    .clk           (clk_queue),
    .read_enable   (head_read_enable),
    .read_address  (head_read_address),
    .read_data     (head_read_data),
    .write_enable  (head_write_enable),
    .write_address (head_write_address),
    .write_data    (head_write_data),
    .write_mask    (head_write_mask)
  );

  // retransmit banks
  logic [1:0]       rt_enable;
  logic [1:0]       rt_write;
  logic [1:0][7:0]  rt_address;
  logic [1:0][63:0] rt_write_data;
  logic [1:0][63:0] rt_read_data;

  sram_256x64 u_rt0 (
    .clk        (clk_tracker),
    .enable     (rt_enable[0]),
    .write      (rt_write[0]),
    .address    (rt_address[0]),
    .write_data (rt_write_data[0]),
    .read_data  (rt_read_data[0])
  );

  sram_256x64 u_rt1 (
    .clk        (clk_tracker),
    .enable     (rt_enable[1]),
    .write      (rt_write[1]),
    .address    (rt_address[1]),
    .write_data (rt_write_data[1]),
    .read_data  (rt_read_data[1])
  );

  // window signals
  logic [3:0]                refill_wanted;
  logic [3:0]                window_reserve_valid;
  logic [7:0]                window_reserve_destination;
  logic [3:0]                window_reserve_ready;
  logic [3:0]                window_reserve_spare;
  logic [3:0][ENTRY_W-1:0]   window_reserve_entry;

  logic [3:0]                insert_valid;
  logic [3:0]                insert_victim;
  logic [3:0]                insert_free_only;
  logic [3:0]                insert_release;
  logic [3:0][ENTRY_W-1:0]   insert_entry;
  logic [3:0]                insert_phase;
  logic [7:0]                insert_destination;
  logic [9:0]                insert_slot;
  logic [9:0]                insert_link;
  logic [11:0]               insert_size;
  logic [11:0]               insert_index;
  logic [27:0]               insert_handle;
  logic [6:0]                insert_left;
  logic [1:0]                insert_chunk;
  logic [11:0]               insert_start;
  logic                      insert_started;
  logic                      insert_far;
  logic                      insert_has_slot;
  logic [4:0]                insert_spec_slot;
  logic                      insert_tail;
  logic                      insert_dirty;
  logic [3:0]                insert_done;
  logic [3:0]                victim_arm;

  logic [3:0]                evict_valid;
  logic [3:0][3:0]           window_phase;
  logic [3:0][7:0]           window_destination;
  logic [3:0][9:0]           window_slot;
  logic [3:0][9:0]           window_link;
  logic [3:0][11:0]          window_size;
  logic [3:0][11:0]          window_index;
  logic [3:0][27:0]          window_handle;
  logic [3:0][6:0]           window_left;
  logic [3:0][4:0]           window_offset;
  logic [3:0][1:0]           window_chunk;
  logic [3:0][11:0]          window_lead;
  logic [3:0]                window_moved;
  logic [3:0]                window_started;
  logic [3:0][11:0]          window_start;
  logic [8:0]                reserve_tick;

  logic [3:0]                lookup_hit;

  logic [3:0]                service_valid;
  logic [3:0][2:0]           service_kind;
  logic [3:0][7:0]           service_destination;
  logic [3:0][9:0]           service_slot;
  logic [3:0][9:0]           service_link;
  logic [3:0][11:0]          service_size;
  logic [3:0][11:0]          service_index;
  logic [3:0][27:0]          service_handle;
  logic [3:0][6:0]           service_left;
  logic [3:0][4:0]           service_offset;
  logic [3:0][1:0]           service_chunk;
  logic [3:0][11:0]          service_start;
  logic [3:0][11:0]          service_lead;
  logic [3:0]                service_dirty;
  logic [3:0][3:0]           service_phase;
  logic [3:0][ENTRY_W-1:0]   service_entry;
  logic [3:0]                service_staged_done;
  logic [3:0]                leave_accept;
  logic                      service_continue;
  logic [3:0]                new_accept;

  logic [4:0]                go_valid;
  logic [4:0][4:0]           go_slot;
  logic                      done_valid;
  logic [4:0]                done_slot;

  logic [3:0]                candidate_valid;
  logic [3:0][7:0]           candidate_destination;
  logic [3:0][27:0]          candidate_handle;
  logic [3:0][11:0]          candidate_index;
  logic [3:0]                candidate_last;
  logic [3:0]                candidate_spec;
  logic [3:0][4:0]           candidate_spec_slot;
  logic [3:0][3:0]           candidate_offset;
  logic [3:0]                candidate_take;
  logic [3:0]                candidate_urgent;
  logic [3:0]                candidate_lead;
  logic [3:0][31:0]           train_order;
  logic [3:0][31:0]           train_wait;
  logic [31:0]                train_busy;
  logic [31:0]                train_waiting;

  assign train_busy = train_order[0] | train_order[1] | train_order[2] | train_order[3];
  assign train_waiting = train_wait[0] | train_wait[1] | train_wait[2] | train_wait[3];

  // response lookup: a grant now, or a held stop from a nack
  logic        stop_valid;
  logic [7:0]  stop_destination;
  logic        stop_held;
  logic [7:0]  stop_held_destination;
  logic        lookup_valid;
  logic        lookup_stop;
  logic [7:0]  lookup_destination;
  logic [11:0] grant_start;
  logic        grant_started;
  logic        grant_far;
  logic        grant_distant;
  logic [10:0] grant_code;

  assign lookup_valid = grant_valid || stop_held || stop_valid;
  assign lookup_stop = !grant_valid;
  always_comb begin
    if (grant_valid)
      lookup_destination = response_node;
    else if (stop_held)
      lookup_destination = stop_held_destination;
    else
      lookup_destination = stop_destination;
  end

  // a nack stop waits one cycle behind a grant; responses come one a cycle, so one is enough
  always_ff @(posedge clk_select) begin
    if (stop_valid && (grant_valid || stop_held))
      stop_held_destination <= stop_destination;
    if (!reset_n)
      stop_held <= 1'b0;
    else if (grant_valid)
      stop_held <= stop_held || stop_valid;
    else
      stop_held <= stop_held && stop_valid;
  end

  // a grant's residency, registered for the insertion pipeline's S1
  logic grant_resident;

  always_ff @(posedge clk_queue) begin
    grant_resident <= grant_valid && lookup_hit != '0;
  end

  // chunk starts for resident entries
  logic [3:0] new_request;
  logic [3:0] new_mask;
  logic [3:0] new_first;
  logic [1:0] new_window;
  logic       new_valid;
  logic       new_served;
  logic [1:0] decide_result;
  logic [6:0] decide_left;
  logic       decide_has_slot;
  logic [4:0] decide_spec_slot;
  logic       decide_valid;
  logic [7:0] decide_destination;
  logic [1:0] decide_class;
  logic [11:0] decide_index;
  logic [11:0] decide_size;
  logic [1:0] decide_chunk;

  // plain trains, by train and window at the queue state and by window and train at the windows
  logic [1:0][ENTRY_W-1:0] ahead_entry;
  logic [1:0][3:0]    ahead_active;
  logic [1:0][3:0]    ahead_kept;
  logic [1:0][3:0]    ahead_next;
  logic [1:0][3:0]    ahead_guard;
  logic [1:0][3:0]    next_guard;
  logic [1:0][ENTRY_W-1:0] next_entry;
  logic [1:0][3:0]    succ_guard;
  logic [1:0][ENTRY_W-1:0] succ_entry;
  logic [3:0][1:0]    window_succ_guard;
  logic               bus_train;
  logic [ENTRY_W-1:0] bus_entry;
  logic [3:0]         ahead_use;
  logic [3:0]         ahead_free;
  logic               insert_train;
  logic [4:0]         train_epoch;
  logic [3:0]         cross_write;
  logic [3:0]         ahead_handin;
  logic [1:0][3:0]    ahead_last;
  logic [3:0]         ahead_final_now;
  logic [3:0]         ahead_done_now;
  logic [1:0][3:0]    train_done_now;
  logic [1:0][3:0]    ahead_lost;
  logic [3:0]         cross_room;
  logic [3:0][ENTRY_W-1:0] cross_entry;
  logic [3:0][1:0]    window_ahead_active;
  logic [3:0][1:0]    window_ahead_kept;
  logic [3:0][1:0]    window_ahead_next;
  logic [3:0][1:0]    window_ahead_guard;
  logic [3:0][1:0]    window_next_guard;
  logic [3:0][1:0]    window_ahead_last;
  logic [3:0][1:0]    window_train_done_now;
  logic [3:0][1:0]    window_ahead_lost;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int t = 0; t < 2; t++) begin
        window_ahead_active[w][t] = ahead_active[t][w];
        window_ahead_kept[w][t] = ahead_kept[t][w];
        window_ahead_next[w][t] = ahead_next[t][w];
        window_ahead_guard[w][t] = ahead_guard[t][w];
        window_next_guard[w][t] = next_guard[t][w];
        window_succ_guard[w][t] = succ_guard[t][w];
        ahead_last[t][w] = window_ahead_last[w][t];
        train_done_now[t][w] = window_train_done_now[w][t];
        ahead_lost[t][w] = window_ahead_lost[w][t];
      end
    end
  end

  // the train's queued messages were found plain under the nmin of their reads, so a write of nmin drops them
  logic [11:0] nmin_seen;
  logic        ahead_flush;

  always_ff @(posedge clk_queue) begin
    nmin_seen <= nmin;
  end

  assign ahead_flush = nmin != nmin_seen;

  always_comb begin
    for (int w = 0; w < 4; w++)
      new_request[w] = service_valid[w] && service_kind[w] == S_NEW;
    if ((new_request & new_mask) != '0)
      new_first = (new_request & new_mask) & (~(new_request & new_mask) + 4'd1);
    else
      new_first = new_request & (~new_request + 4'd1);
    new_window = '0;
    for (int w = 0; w < 4; w++) begin
      if (new_first[w])
        new_window = new_window | 2'(w);
    end
    new_valid = new_request != '0;
  end

  assign new_accept = new_served ? new_first : 4'd0;

  always_ff @(posedge clk_select) begin
    if (!reset_n)
      new_mask <= '0;
    else if (new_served)
      new_mask <= ~((new_first << 1) - 4'd1);
  end

  // speculation slots
  logic        free_valid;
  logic        spec_allowed;
  logic [4:0]  free_slot;
  logic        alloc_valid;
  logic [7:0]  alloc_destination;
  logic [7:0]  query_destination;
  logic        query_hit;
  logic [4:0]  query_slot;
  logic [4:0]  query_issued;
  logic        resend_valid;
  logic [7:0]  resend_node;
  logic [1:0]  resend_class;
  logic [11:0] resend_count;
  logic [1:0]  resend_chunk;
  logic        resend_accept;
  logic        queue_resend_valid;
  logic [7:0]  queue_resend_node;
  logic [1:0]  queue_resend_class;
  logic [11:0] queue_resend_count;
  logic [1:0]  queue_resend_chunk;
  logic        queue_resend_accept;
  logic [3:0]  window_resend_request;
  logic [3:0]  window_resend_first;
  logic [1:0]  window_resend_window;
  logic [3:0]  window_resend_accept;
  logic [6:0]  window_resend_length;
  logic [4:0]  info_slot;
  logic [2:0]  info_generation;
  logic [TTW_W-1:0] info_ttw;
  logic        issue_valid;
  logic [4:0]  issue_slot;
  logic [3:0]  issue_offset;
  logic [27:0] issue_handle;
  logic [11:0] issue_index;
  logic        issue_last;
  logic [1:0]  issue_class;
  logic        replay_valid;
  logic [7:0]  replay_destination;
  logic [1:0]  replay_class;
  logic [27:0] replay_handle;
  logic [11:0] replay_index;
  logic        replay_last;
  logic [11:0] replay_tag;
  logic        replay_take;

  // decisions chosen but not yet transferred
  logic [2:0]            held_valid;
  logic [2:0][7:0]       held_destination;
  logic [SPEC_SLOTS-1:0] held_replay_slot;

  // reserve flits sent again: a parked chunk's from the queue state's sweep first, else one of a
  // chunk in its window, offered by the window's resend service with the chunk's full length
  always_comb begin
    for (int w = 0; w < 4; w++)
      window_resend_request[w] = service_valid[w] && service_kind[w] == S_RESEND;
    window_resend_first = window_resend_request & (~window_resend_request + 4'd1);
    window_resend_window = '0;
    for (int w = 0; w < 4; w++) begin
      if (window_resend_first[w])
        window_resend_window = window_resend_window | 2'(w);
    end
    window_resend_length = service_left[window_resend_window] + {2'd0, service_offset[window_resend_window]};
    if (queue_resend_valid) begin
      resend_valid = 1'b1;
      resend_node = queue_resend_node;
      resend_class = queue_resend_class;
      resend_count = queue_resend_count;
      resend_chunk = queue_resend_chunk;
    end else begin
      resend_valid = window_resend_request != '0;
      resend_node = service_destination[window_resend_window];
      resend_class = window_resend_window;
      resend_count = {5'd0, window_resend_length - 7'd1};
      resend_chunk = service_chunk[window_resend_window];
    end
    queue_resend_accept = resend_accept && queue_resend_valid;
    window_resend_accept = (resend_accept && !queue_resend_valid) ? window_resend_first : 4'd0;
  end

  reservation_unit u_reservation (
    .clk                 (clk_select),
    .reset_n             (reset_n),
    .nmin                (nmin),
    .nmax                (nmax),
    .spec_enable         (spec_allowed),
    .quiet               (quiet),
    .insert_valid        (decide_valid),
    .insert_destination  (decide_destination),
    .insert_class        (decide_class),
    .insert_index        (decide_index),
    .insert_size         (decide_size),
    .insert_chunk        (decide_chunk),
    .service_valid       (new_valid),
    .service_destination (service_destination[new_window]),
    .service_class       (new_window),
    .service_index       (service_index[new_window]),
    .service_size        (service_size[new_window]),
    .service_chunk       (service_chunk[new_window]),
    .service_accept      (new_served),
    .result              (decide_result),
    .result_left         (decide_left),
    .result_has_slot     (decide_has_slot),
    .result_spec_slot    (decide_spec_slot),
    .held_valid          (held_valid),
    .held_destination    (held_destination),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .alloc_valid         (alloc_valid),
    .alloc_destination   (alloc_destination),
    .resend_valid        (resend_valid),
    .resend_node         (resend_node),
    .resend_class        (resend_class),
    .resend_count        (resend_count),
    .resend_chunk        (resend_chunk),
    .resend_accept       (resend_accept),
    .reserve_valid       (reserve_valid),
    .reserve_ready       (reserve_ready),
    .reserve_node        (reserve_node),
    .reserve_class       (reserve_class),
    .reserve_count       (reserve_count),
    .reserve_chunk       (reserve_chunk)
  );

  queue_state #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_queue_state (
    .clk                 (clk_queue),
    .reset_n             (reset_n),
    .init_done           (init_done),
    .now                 (now),
    .class_policy        (class_policy),
    .nmin                (nmin),
    .bank_read_enable    (head_read_enable),
    .bank_read_address   (head_read_address),
    .bank_read_data      (head_read_data),
    .bank_write_enable   (head_write_enable),
    .bank_write_address  (head_write_address),
    .bank_write_data     (head_write_data),
    .bank_write_mask     (head_write_mask),
    .arrival_valid       (arrival_valid),
    .arrival_destination (arrival_destination),
    .arrival_class       (arrival_class),
    .arrival_slot        (arrival_slot),
    .arrival_room        (arrival_room),
    .written_query_slot  (written_query_slot),
    .written_query_hit   (written_query_hit),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_word           (read_word),
    .chain_busy          (chain_busy),
    .chain_valid         (chain_valid),
    .chain_follow        (chain_follow),
    .chain_slot          (chain_slot),
    .chain_query_slot    (chain_query_slot),
    .chain_query_hit     (chain_query_hit),
    .chain_query_new     (chain_query_new),
    .park_valid          (park_valid),
    .park_slot           (park_slot),
    .park_word           (park_word),
    .park_room           (park_room),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .grant_valid         (grant_valid),
    .grant_destination   (response_node),
    .grant_chunk         (response_chunk),
    .grant_wait          (response_wait),
    .grant_start         (grant_start),
    .grant_started       (grant_started),
    .grant_far           (grant_far),
    .grant_distant       (grant_distant),
    .grant_code          (grant_code),
    .grant_resident      (grant_resident),
    .query_destination   (query_destination),
    .query_hit           (query_hit),
    .query_slot          (query_slot),
    .query_issued        (query_issued),
    .resend_valid        (queue_resend_valid),
    .resend_node         (queue_resend_node),
    .resend_class        (queue_resend_class),
    .resend_count        (queue_resend_count),
    .resend_chunk        (queue_resend_chunk),
    .resend_accept       (queue_resend_accept),
    .reserve_tick        (reserve_tick),
    .reserve_waiting     (reserve_valid && !reserve_ready),
    .early_go_valid      (go_valid[4]),
    .early_go_slot       (go_slot[4]),
    .done_valid          (done_valid),
    .done_slot           (done_slot),
    .decide_valid        (decide_valid),
    .decide_destination  (decide_destination),
    .decide_class        (decide_class),
    .decide_index        (decide_index),
    .decide_size         (decide_size),
    .decide_chunk        (decide_chunk),
    .decide_result       (decide_result),
    .decide_left         (decide_left),
    .decide_has_slot     (decide_has_slot),
    .decide_spec_slot    (decide_spec_slot),
    .refill_wanted       (refill_wanted),
    .reserve_valid       (window_reserve_valid),
    .reserve_destination (window_reserve_destination),
    .reserve_ready       (window_reserve_ready),
    .reserve_spare       (window_reserve_spare),
    .reserve_entry       (window_reserve_entry),
    .insert_valid        (insert_valid),
    .insert_victim       (insert_victim),
    .insert_free_only    (insert_free_only),
    .insert_release      (insert_release),
    .insert_entry        (insert_entry),
    .insert_phase        (insert_phase),
    .insert_destination  (insert_destination),
    .insert_slot         (insert_slot),
    .insert_link         (insert_link),
    .insert_size         (insert_size),
    .insert_index        (insert_index),
    .insert_handle       (insert_handle),
    .insert_left         (insert_left),
    .insert_chunk        (insert_chunk),
    .insert_start        (insert_start),
    .insert_started      (insert_started),
    .insert_far          (insert_far),
    .insert_has_slot     (insert_has_slot),
    .insert_spec_slot    (insert_spec_slot),
    .insert_tail         (insert_tail),
    .insert_dirty        (insert_dirty),
    .insert_done         (insert_done),
    .victim_arm          (victim_arm),
    .ahead_flush         (ahead_flush),
    .ahead_entry         (ahead_entry),
    .ahead_active        (ahead_active),
    .ahead_kept          (ahead_kept),
    .ahead_next          (ahead_next),
    .ahead_guard         (ahead_guard),
    .next_guard          (next_guard),
    .next_entry          (next_entry),
    .succ_guard          (succ_guard),
    .succ_entry          (succ_entry),
    .bus_train           (bus_train),
    .bus_entry           (bus_entry),
    .ahead_use           (ahead_use),
    .ahead_free          (ahead_free),
    .insert_train        (insert_train),
    .train_epoch         (train_epoch),
    .cross_write         (cross_write),
    .ahead_handin        (ahead_handin),
    .ahead_last          (ahead_last),
    .ahead_final_now     (ahead_final_now),
    .ahead_done_now      (ahead_done_now),
    .train_done_now      (train_done_now),
    .ahead_lost          (ahead_lost),
    .cross_room          (cross_room),
    .cross_entry         (cross_entry),
    .evict_valid         (evict_valid),
    .window_phase        (window_phase),
    .window_destination  (window_destination),
    .window_slot         (window_slot),
    .window_link         (window_link),
    .window_size         (window_size),
    .window_index        (window_index),
    .window_handle       (window_handle),
    .window_left         (window_left),
    .window_offset       (window_offset),
    .window_chunk        (window_chunk),
    .window_lead         (window_lead),
    .window_moved        (window_moved),
    .window_started      (window_started),
    .window_start        (window_start),
    .service_valid       (service_valid),
    .service_kind        (service_kind),
    .service_destination (service_destination),
    .service_slot        (service_slot),
    .service_link        (service_link),
    .service_size        (service_size),
    .service_index       (service_index),
    .service_handle      (service_handle),
    .service_left        (service_left),
    .service_offset      (service_offset),
    .service_chunk       (service_chunk),
    .service_start       (service_start),
    .service_lead        (service_lead),
    .service_dirty       (service_dirty),
    .service_phase       (service_phase),
    .service_entry       (service_entry),
    .service_staged_done (service_staged_done),
    .service_accept      (leave_accept),
    .service_continue    (service_continue)
  );

  // class windows
  for (genvar w = 0; w < 4; w++) begin : g_window
    class_window #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_window (
      .clk                      (clk_window[w]),
      .reset_n                  (reset_n),
      .now_low                  (now[11:0]),
      .reserve_tick             (reserve_tick),
      .spec_enable              (spec_enable),
      .quiet                    (quiet),
      .refill_wanted            (refill_wanted[w]),
      .reserve_valid            (window_reserve_valid[w]),
      .reserve_destination      (window_reserve_destination),
      .reserve_ready            (window_reserve_ready[w]),
      .reserve_spare            (window_reserve_spare[w]),
      .reserve_entry            (window_reserve_entry[w]),
      .insert_valid             (insert_valid[w]),
      .insert_victim            (insert_victim[w]),
      .insert_free_only         (insert_free_only[w]),
      .insert_release           (insert_release[w]),
      .insert_entry             (insert_entry[w]),
      .insert_phase             (insert_phase),
      .insert_destination       (insert_destination),
      .insert_slot              (insert_slot),
      .insert_link              (insert_link),
      .insert_size              (insert_size),
      .insert_index             (insert_index),
      .insert_handle            (insert_handle),
      .insert_left              (insert_left),
      .insert_chunk             (insert_chunk),
      .insert_start             (insert_start),
      .insert_started           (insert_started),
      .insert_far               (insert_far),
      .insert_has_slot          (insert_has_slot),
      .insert_spec_slot         (insert_spec_slot),
      .insert_tail              (insert_tail),
      .insert_dirty             (insert_dirty),
      .insert_done              (insert_done[w]),
      .victim_arm               (victim_arm[w]),
      .park_room                (park_room),
      .ahead_entry              (ahead_entry),
      .ahead_active             (window_ahead_active[w]),
      .ahead_kept               (window_ahead_kept[w]),
      .ahead_next               (window_ahead_next[w]),
      .ahead_guard              (window_ahead_guard[w]),
      .next_guard               (window_next_guard[w]),
      .next_entry               (next_entry),
      .succ_guard               (window_succ_guard[w]),
      .succ_entry               (succ_entry),
      .bus_train                (bus_train),
      .bus_entry                (bus_entry),
      .ahead_use                (ahead_use[w]),
      .ahead_free               (ahead_free[w]),
      .insert_train             (insert_train),
      .train_epoch              (train_epoch),
      .cross_write              (cross_write[w]),
      .ahead_handin             (ahead_handin[w]),
      .ahead_last               (window_ahead_last[w]),
      .ahead_final_now          (ahead_final_now[w]),
      .ahead_done_now           (ahead_done_now[w]),
      .train_done_now           (window_train_done_now[w]),
      .ahead_lost               (window_ahead_lost[w]),
      .cross_room               (cross_room[w]),
      .cross_entry              (cross_entry[w]),
      .train_order               (train_order[w]),
      .train_wait                (train_wait[w]),
      .train_busy               (train_busy),
      .train_waiting               (train_waiting),
      .candidate_lead           (candidate_lead[w]),
      .evict_valid              (evict_valid[w]),
      .read_phase               (window_phase[w]),
      .read_destination         (window_destination[w]),
      .read_slot                (window_slot[w]),
      .read_link                (window_link[w]),
      .read_size                (window_size[w]),
      .read_index               (window_index[w]),
      .read_handle              (window_handle[w]),
      .read_left                (window_left[w]),
      .read_offset              (window_offset[w]),
      .read_chunk               (window_chunk[w]),
      .read_lead                (window_lead[w]),
      .read_moved               (window_moved[w]),
      .read_started             (window_started[w]),
      .read_start               (window_start[w]),
      .lookup_valid             (lookup_valid),
      .lookup_stop              (lookup_stop),
      .lookup_destination       (lookup_destination),
      .lookup_chunk             (response_chunk),
      .lookup_start             (grant_start),
      .lookup_started           (grant_started),
      .lookup_far               (grant_far),
      .lookup_distant           (grant_distant),
      .lookup_code              (grant_code),
      .lookup_hit               (lookup_hit[w]),
      .service_valid            (service_valid[w]),
      .service_kind             (service_kind[w]),
      .service_destination      (service_destination[w]),
      .service_slot             (service_slot[w]),
      .service_link             (service_link[w]),
      .service_size             (service_size[w]),
      .service_index            (service_index[w]),
      .service_handle           (service_handle[w]),
      .service_left             (service_left[w]),
      .service_offset           (service_offset[w]),
      .service_chunk            (service_chunk[w]),
      .service_start            (service_start[w]),
      .service_lead             (service_lead[w]),
      .service_dirty            (service_dirty[w]),
      .service_phase            (service_phase[w]),
      .service_entry            (service_entry[w]),
      .service_staged_done      (service_staged_done[w]),
      .service_accept           (leave_accept[w] || new_accept[w] || window_resend_accept[w]),
      .service_continue         (service_continue),
      .service_result           (decide_result),
      .service_result_left      (decide_left),
      .service_result_has_slot  (decide_has_slot),
      .service_result_spec_slot (decide_spec_slot),
      .go_valid                 (go_valid[w]),
      .go_slot                  (go_slot[w]),
      .done_valid               (done_valid),
      .done_slot                (done_slot),
      .candidate_valid          (candidate_valid[w]),
      .candidate_destination    (candidate_destination[w]),
      .candidate_handle         (candidate_handle[w]),
      .candidate_index          (candidate_index[w]),
      .candidate_last           (candidate_last[w]),
      .candidate_spec           (candidate_spec[w]),
      .candidate_spec_slot      (candidate_spec_slot[w]),
      .candidate_offset         (candidate_offset[w]),
      .candidate_urgent         (candidate_urgent[w]),
      .candidate_take           (candidate_take[w])
    );
  end

  retransmit_tracker u_tracker (
    .clk                (clk_tracker),
    .reset_n            (reset_n),
    .ttw                (ttw),
    .spec_enable        (spec_enable),
    .spec_allowed       (spec_allowed),
    .response_valid     (ack_valid || nack_valid),
    .response_nack      (nack_valid),
    .response_node      (response_node),
    .response_tag       (response_tag),
    .stop_valid         (stop_valid),
    .stop_destination   (stop_destination),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .alloc_valid        (alloc_valid),
    .alloc_destination  (alloc_destination),
    .query_destination  (query_destination),
    .query_hit          (query_hit),
    .query_slot         (query_slot),
    .query_issued       (query_issued),
    .info_slot          (info_slot),
    .info_generation    (info_generation),
    .info_ttw           (info_ttw),
    .go_valid           (go_valid),
    .go_slot            (go_slot),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .issue_offset       (issue_offset),
    .issue_handle       (issue_handle),
    .issue_index        (issue_index),
    .issue_last         (issue_last),
    .issue_class        (issue_class),
    .replay_valid       (replay_valid),
    .replay_destination (replay_destination),
    .replay_class       (replay_class),
    .replay_handle      (replay_handle),
    .replay_index       (replay_index),
    .replay_last        (replay_last),
    .replay_tag         (replay_tag),
    .replay_take        (replay_take),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .bank_enable        (rt_enable),
    .bank_write         (rt_write),
    .bank_address       (rt_address),
    .bank_write_data    (rt_write_data),
    .bank_read_data     (rt_read_data),
    .held_replay_slot   (held_replay_slot)
  );

  transmit_arbiter u_arbiter (
    .clk                   (clk_select),
    .reset_n               (reset_n),
    .class_policy          (class_policy),
    .candidate_valid       (candidate_valid),
    .candidate_destination (candidate_destination),
    .candidate_handle      (candidate_handle),
    .candidate_index       (candidate_index),
    .candidate_last        (candidate_last),
    .candidate_spec        (candidate_spec),
    .candidate_spec_slot   (candidate_spec_slot),
    .candidate_offset      (candidate_offset),
    .candidate_urgent      (candidate_urgent),
    .candidate_lead        (candidate_lead),
    .candidate_take        (candidate_take),
    .replay_valid          (replay_valid),
    .replay_destination    (replay_destination),
    .replay_class          (replay_class),
    .replay_handle         (replay_handle),
    .replay_index          (replay_index),
    .replay_last           (replay_last),
    .replay_tag            (replay_tag),
    .replay_take           (replay_take),
    .info_slot             (info_slot),
    .info_generation       (info_generation),
    .info_ttw              (info_ttw),
    .issue_valid           (issue_valid),
    .issue_slot            (issue_slot),
    .issue_offset          (issue_offset),
    .issue_handle          (issue_handle),
    .issue_index           (issue_index),
    .issue_last            (issue_last),
    .issue_class           (issue_class),
    .held_valid            (held_valid),
    .held_destination      (held_destination),
    .held_replay_slot      (held_replay_slot),
    .tx_valid              (tx_valid),
    .tx_ready              (tx_ready),
    .tx_data               (tx_data)
  );

endmodule
