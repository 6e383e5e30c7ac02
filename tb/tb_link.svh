class tb_link;

  tb_context common;
  tb_random random;

  // engine to router
  bit [63:0] buffer[2][$];
  int router_pulses[2];
  int router_received[2];
  int router_owed[2];
  bit router_stall[2];
  int forward_percent;
  bit loopback;
  int starved_edge;
  int reserve_chances;

  // router to engine
  tb_flit inbound[2][$];
  tb_flit due[int][$];
  int credit[2];
  int drain_edges[$];
  int initial_left[2];
  bit pause;
  int hold_until;
  int channel0_percent;
  int sent[2];

  function new(tb_context common, tb_random random);
    this.common = common;
    this.random = random;
    forward_percent = 100;
    loopback = 0;
    pause = 0;
    hold_until = 0;
    channel0_percent = 0;
    for (int channel = 0; channel < 2; channel++)
      router_stall[channel] = 0;
    reserve_chances = 0;
    reset();
  endfunction

  // the router's end of both credit loops is reset with the core
  function void reset();
    int keys[$];
    for (int channel = 0; channel < 2; channel++) begin
      buffer[channel].delete();
      router_pulses[channel] = 0;
      router_received[channel] = 0;
      router_owed[channel] = 0;
      credit[channel] = 0;
      sent[channel] = 0;
      initial_left[channel] = 0;
    end
    inbound[0].delete();
    drain_edges.delete();
    starved_edge = -1;
    foreach (due[key])
      keys.push_back(key);
    foreach (keys[index]) begin
      tb_flit listed[$];
      tb_flit kept[$];
      listed = due[keys[index]];
      foreach (listed[position])
        if (flit_channel(listed[position].data) == 1)
          kept.push_back(listed[position]);
      due.delete(keys[index]);
      if (kept.size() > 0)
        due[keys[index]] = kept;
    end
  endfunction

  function void init_done();
    for (int channel = 0; channel < 2; channel++) begin
      router_owed[channel] = VC_DEPTH;
      initial_left[channel] = VC_DEPTH;
    end
  endfunction

  function int engine_view(int channel);
    return router_pulses[channel] - router_received[channel];
  endfunction

  // cycles in which the engine could send a reserve flit: a channel 0 credit, and no grant on the link
  function void count_chance(bit grant_sent);
    if (engine_view(0) > 0 && !grant_sent)
      reserve_chances++;
  endfunction

  // flit leaving the engine at this cycle
  function void engine_flit(bit [63:0] flit, int cycle);
    int channel = flit_channel(flit);
    if (engine_view(channel) <= 0)
      common.fail($sformatf("engine sent a flit on channel %0d without a router credit", channel));
    router_received[channel]++;
    buffer[channel].push_back(flit);
  endfunction

  function void forward(int cycle);
    for (int channel = 0; channel < 2; channel++) begin
      bit [63:0] flit;
      if (buffer[channel].size() == 0 || router_stall[channel] || !random.chance(forward_percent))
        continue;
      flit = buffer[channel].pop_front();
      router_owed[channel]++;
      if (loopback && flit_destination(flit) == common.node_id()) begin
        int role = ROLE_PLAIN;
        tb_flit looped;
        if (flit_kind(flit) == int'(FLIT_RESERVE))
          role = ROLE_RESERVE;
        if (flit_kind(flit) == int'(FLIT_GRANT))
          role = ROLE_LOOP_GRANT;
        looped = new(flit, role, common.epoch);
        inbound[channel].push_back(looped);
      end
    end
  endfunction

  function bit [1:0] pulses(int cycle);
    bit [1:0] result = 0;
    for (int channel = 0; channel < 2; channel++)
      if (router_owed[channel] > 0) begin
        result[channel] = 1;
        router_owed[channel]--;
        router_pulses[channel]++;
      end
    if (engine_view(1) <= 0)
      starved_edge = cycle;
    return result;
  endfunction

  // credits from the engine, counted at this cycle and usable from the next
  function void engine_credits(bit [1:0] bits, int cycle);
    for (int channel = 0; channel < 2; channel++)
      if (bits[channel]) begin
        credit[channel]++;
        if (credit[channel] > VC_DEPTH)
          common.fail($sformatf("engine returned more credits than its channel %0d buffer holds", channel));
        if (initial_left[channel] > 0)
          initial_left[channel]--;
        else if (channel == 1 && drain_edges.size() > 0)
          void'(drain_edges.pop_front());
      end
    if (drain_edges.size() > 0 && drain_edges[0] + 32 < cycle)
      common.fail($sformatf("channel 1 flit sent at cycle %0d was not drained within 32 cycles", drain_edges[0]));
  endfunction

  function void schedule(tb_flit flit, int cycle);
    due[cycle].push_back(flit);
  endfunction

  function void release_due(int cycle);
    int key;
    tb_flit listed[$];
    while (due.first(key) && key <= cycle) begin
      listed = due[key];
      foreach (listed[position])
        inbound[flit_channel(listed[position].data)].push_back(listed[position]);
      due.delete(key);
    end
  endfunction

  function void push(tb_flit flit);
    inbound[flit_channel(flit.data)].push_back(flit);
  endfunction

  // flit sent to the engine at this cycle, from credits counted before it
  function tb_flit choose(int cycle);
    int order[2];
    if (pause || cycle < hold_until)
      return null;
    order[0] = 1;
    order[1] = 0;
    if (channel0_percent > 0 && random.chance(channel0_percent)) begin
      order[0] = 0;
      order[1] = 1;
    end
    foreach (order[position]) begin
      int channel = order[position];
      if (credit[channel] > 0 && inbound[channel].size() > 0) begin
        tb_flit flit = inbound[channel].pop_front();
        credit[channel]--;
        sent[channel]++;
        if (channel == 1)
          drain_edges.push_back(cycle);
        return flit;
      end
    end
    return null;
  endfunction

  function bit can_send(int channel, int cycle);
    return !pause && cycle >= hold_until && credit[channel] > 0;
  endfunction

  function bit idle();
    return inbound[0].size() == 0 && inbound[1].size() == 0 && due.num() == 0 &&
           buffer[0].size() == 0 && buffer[1].size() == 0;
  endfunction

  function int waiting(int channel);
    return inbound[channel].size();
  endfunction

endclass
