class tb_destination;

  int node;

  // messages in descriptor order since the last core reset
  tb_message messages[$];
  int fresh_message;
  int fresh_index;
  int deliver_message;
  int deliver_index;
  int cursor_message;
  int cursor_base;

  // chunks not yet closed, oldest first
  tb_chunk chunks[$];
  tb_chunk last_chunk;
  int last_chunk_number;

  // remote node: grants
  int grant_delay;
  int grant_jitter;
  bit grant_hold;
  int wait_override;
  int wait_extra;
  int long_wait_percent;
  int short_wait_high;
  int long_wait_low;
  int long_wait_high;
  longint schedule_free;
  int extra_load;
  int grant_sequence;
  int reserve_drops;
  tb_chunk held[$];

  // network and remote node: data and responses
  int data_delay;
  int spec_jitter;
  int ack_delay;
  int ack_jitter;
  int drop_percent;
  int drop_nack_percent;
  bit [15:0] drop_mask;
  bit drop_mask_nack;
  bit [15:0] stale_ack_mask;
  bit [15:0] ack_hold_mask;
  tb_flit held_acks[$];

  function new(int node);
    this.node = node;
    grant_delay = 60;
    grant_jitter = 8;
    grant_hold = 0;
    wait_override = -1;
    wait_extra = 0;
    long_wait_percent = -1;
    short_wait_high = 0;
    long_wait_low = 0;
    long_wait_high = 0;
    schedule_free = 0;
    extra_load = 0;
    grant_sequence = 0;
    reserve_drops = 0;
    data_delay = 12;
    spec_jitter = 0;
    ack_delay = 40;
    ack_jitter = 16;
    drop_percent = 0;
    drop_nack_percent = 50;
    drop_mask = 0;
    drop_mask_nack = 1;
    stale_ack_mask = 0;
    ack_hold_mask = 0;
    clear();
  endfunction

  function void clear();
    messages.delete();
    chunks.delete();
    held.delete();
    held_acks.delete();
    fresh_message = 0;
    fresh_index = 0;
    deliver_message = 0;
    deliver_index = 0;
    cursor_message = 0;
    cursor_base = 0;
    last_chunk = null;
    last_chunk_number = -1;
  endfunction

  function bit idle();
    return deliver_message >= messages.size() && chunks.size() == 0 && held.size() == 0;
  endfunction

  function int undelivered();
    int count = 0;
    for (int index = deliver_message; index < messages.size(); index++)
      count += messages[index].size - messages[index].delivered;
    return count;
  endfunction

endclass
