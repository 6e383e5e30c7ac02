class tb_chunk;

  int number;
  int epoch;
  int destination;
  tb_message message;
  int message_index;
  int base;
  int size;
  int size_options[$];
  tb_config settings[$];
  int created;
  tb_chunk previous;

  // reservation and grant
  bit reserve_seen;
  int reserve_edge;
  int chunk_number;
  bit granted;
  int grant_edge;
  int grant_chances;
  int wait_cycles;
  int start;
  int stop_edge;

  // speculation
  int slot;
  int generation;
  int ttw;
  int spec_count;
  int late_spec;
  int fresh_sent;
  int spec_edge[16];
  int ack_edge[16];
  int nack_edge[16];
  bit replayed[16];
  int last_replay;
  int last_replay_edge;
  bit late_started;
  int first_late;
  bit coverage_done;
  int probe_limit;

  // network drops
  bit [15:0] drop_mask;
  bit drop_nack;
  bit [15:0] stale_ack_mask;

  function new(int number, int epoch, int destination);
    this.number = number;
    this.epoch = epoch;
    this.destination = destination;
    message = null;
    message_index = -1;
    base = 0;
    size = -1;
    created = 0;
    previous = null;
    reserve_seen = 0;
    reserve_edge = -1;
    chunk_number = -1;
    granted = 0;
    grant_edge = NEVER;
    grant_chances = 0;
    wait_cycles = 0;
    start = NEVER;
    stop_edge = NEVER;
    slot = -1;
    generation = -1;
    ttw = -1;
    spec_count = 0;
    late_spec = 0;
    fresh_sent = 0;
    for (int offset = 0; offset < 16; offset++) begin
      spec_edge[offset] = -1;
      ack_edge[offset] = -1;
      nack_edge[offset] = -1;
      replayed[offset] = 0;
    end
    last_replay = -1;
    last_replay_edge = -1;
    late_started = 0;
    first_late = NEVER;
    coverage_done = 0;
    probe_limit = 0;
    drop_mask = 0;
    drop_nack = 0;
    stale_ack_mask = 0;
  endfunction

  function string describe();
    return $sformatf("chunk %0d of %s from packet %0d", chunk_number, message.describe(), base);
  endfunction

  function bit covers(int index);
    if (index < base)
      return 0;
    if (size < 0)
      return 1;
    return index < base + size;
  endfunction

endclass
