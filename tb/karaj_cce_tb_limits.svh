  // limit cases: the store and the engine's queues driven to their depth, once with tx_ready low and
  // once with the router's credits withheld. Nothing may be lost or sent against the hold, and the
  // traffic must resume in order when it ends.

  function automatic string hold_name(int hold);
    case (hold)
      HOLD_TX_READY: return "tx_ready low";
      HOLD_CREDITS: return "the router's credits withheld";
      default: return "every grant held";
    endcase
  endfunction

  task automatic hold_traffic(int hold);
    env.common.info($sformatf("%s from here", hold_name(hold)));
    case (hold)
      HOLD_TX_READY: env.tx_ready_percent = 0;
      HOLD_CREDITS: begin
        env.link.router_stall[0] = 1;
        env.link.router_stall[1] = 1;
      end
      default: begin
        env.tx_ready_percent = 0;
        for (int node = 0; node < 256; node++)
          env.sender.nodes[node].grant_hold = 1;
      end
    endcase
  endtask

  task automatic release_traffic(int hold);
    env.common.info($sformatf("%s until here", hold_name(hold)));
    env.tx_ready_percent = 100;
    env.link.router_stall[0] = 0;
    env.link.router_stall[1] = 0;
    if (hold == HOLD_GRANTS)
      for (int node = 0; node < 256; node++) begin
        env.sender.nodes[node].grant_hold = 0;
        env.sender.release_grants(node, 0, 4 * node);
      end
  endtask

  // with nothing leaving, the store takes at least STORE_ADMITTED descriptors and then holds
  // desc_ready low, so that a slot lost to earlier traffic shows as a short fill
  task automatic fill_store(int hold, int low_size, int high_size);
    int low_run = 0;
    int taken = env.descriptors;
    hold_traffic(hold);
    for (int index = 0; index < 1300; index++)
      push_any(0, 256, low_size, high_size);
    while (low_run < 64) begin
      tick();
      low_run = env.desc_ready === 1'b1 ? 0 : low_run + 1;
      if (env.host.pending.size() == 0) begin
        env.common.fail($sformatf("the engine took 1300 descriptors with %s", hold_name(hold)));
        break;
      end
    end
    taken = env.descriptors - taken;
    env.common.info($sformatf("the store took %0d descriptors with %s", taken, hold_name(hold)));
    if (taken < STORE_ADMITTED)
      env.common.fail($sformatf("the engine took %0d descriptors with %s, fewer than %0d", taken, hold_name(hold),
                                STORE_ADMITTED));
    env.host.pending.delete();
    release_traffic(hold);
  endtask

  // every case starts from a core reset, which puts the first slot of destination d back in bank
  // d mod 4, and the reserved ones wait for the lifetime window
  task automatic limit_start(string name, bit reserved);
    env.common.info($sformatf("limit case %s", name));
    for (int node = 0; node < 256; node++)
      env.sender.nodes[node].grant_hold = 0;
    core_reset(4);
    configure(REG_NODE_ID, 8'h2c);
    set_remote(60, 8, 40, 16, 0);
    if (reserved)
      wait_quiet_end();
  endtask

  // destinations of one residue modulo 4, whose first slots share a bank
  function automatic void residue(int remainder, int first, int count, ref int list[$]);
    list.delete();
    for (int index = first; index < first + count; index++)
      list.push_back(4 * index + remainder);
  endfunction

  // the store full, with reserve flits from other nodes waiting for room to grant them where the
  // credits are withheld
  task automatic limit_store(int hold);
    limit_start($sformatf("store full, %s", hold_name(hold)), 1);
    if (hold == HOLD_CREDITS)
      for (int index = 0; index < 40; index++)
        remote_reserve(remote(8'h80 + index), index % 4, 1 + index % 8);
    fill_store(hold, hold == HOLD_CREDITS ? 4 : 1, hold == HOLD_CREDITS ? 8 : 6);
    wait_drained(12000, "store full");
  endtask

  // the first messages of 63 destinations whose first slots share a bank: their intake writes wait
  // while the window inserts of the same queues read that bank
  task automatic limit_intake(int hold);
    int queues[$];
    limit_start($sformatf("intake entries, %s", hold_name(hold)), 0);
    residue(2, 0, 63, queues);
    hold_traffic(hold);
    for (int round = 0; round < 2; round++)
      foreach (queues[index])
        push(queues[index], index % 4, 1 + env.random.below(3));
    while (!env.host.empty())
      tick();
    tick(100);
    release_traffic(hold);
    wait_drained(8000, "intake entries");
  endtask

  // reserved messages without speculation to 60 destinations whose first slots share a bank: each
  // queue leaves its window as soon as its reserve flit is queued, and its progress is written back to
  // the bank that the next insert reads
  task automatic limit_park(int hold);
    int queues[$];
    limit_start($sformatf("park entries, %s", hold_name(hold)), 1);
    residue(1, 0, 60, queues);
    configure(REG_SPEC_ENABLE, 0);
    hold_traffic(hold);
    foreach (queues[index])
      push(queues[index], 0, 6);
    while (!env.host.empty())
      tick();
    tick(150);
    release_traffic(hold);
    wait_drained(8000, "park entries");
    configure(REG_SPEC_ENABLE, 1);
  endtask

  // queues parked for their grants, and a class 0 window full of queues without one. The grants then
  // arrive one a cycle, each inserted queue takes a victim whose record and progress are written back,
  // and a descriptor for an idle destination arrives in every cycle of the stream.
  task automatic limit_queue(int hold);
    int granted[$];
    int victims[$];
    int idle[$];
    limit_start($sformatf("write queue, %s", hold_name(hold)), 1);
    for (int index = 0; index < 40; index++)
      granted.push_back(remote(8'h30 + index));
    for (int index = 0; index < 20; index++)
      victims.push_back(remote(8'h60 + index));
    for (int index = 0; index < 60; index++)
      idle.push_back(remote(8'h80 + index));
    configure(REG_SPEC_ENABLE, 0);
    foreach (granted[index]) begin
      env.sender.nodes[granted[index]].grant_hold = 1;
      push(granted[index], 0, 6);
    end
    foreach (granted[index])
      wait_held(granted[index], 1);
    tick(20);
    hold_traffic(hold);
    for (int message = 0; message < (hold == HOLD_CREDITS ? 4 : 1); message++)
      foreach (victims[index])
        push(victims[index], 0, hold == HOLD_CREDITS ? 3 : 1 + env.random.below(3));
    while (!env.host.empty())
      tick();
    tick(20);
    foreach (granted[index]) begin
      env.sender.nodes[granted[index]].grant_hold = 0;
      env.sender.release_grants(granted[index], 0, index);
    end
    foreach (idle[index])
      push(idle[index], 1 + index % 3, 1);
    tick(150);
    release_traffic(hold);
    wait_drained(8000, "write queue");
    configure(REG_SPEC_ENABLE, 1);
  endtask

  // queues of one-packet messages, each finished message handing its entry to the next one, while a
  // stream of grants holds the insert stage
  task automatic limit_handoff(int hold);
    int granted[$];
    int senders[$];
    limit_start($sformatf("handoff queue, %s", hold_name(hold)), 1);
    residue(1, 0, 40, granted);
    residue(3, 0, 8, senders);
    configure(REG_SPEC_ENABLE, 0);
    foreach (granted[index]) begin
      env.sender.nodes[granted[index]].grant_hold = 1;
      push(granted[index], index % 4, 6);
    end
    foreach (granted[index])
      wait_held(granted[index], 1);
    tick(20);
    for (int message = 0; message < 30; message++)
      foreach (senders[index])
        push(senders[index], index % 4, 1);
    tick(60);
    if (hold == HOLD_CREDITS)
      hold_traffic(hold);
    foreach (granted[index]) begin
      env.sender.nodes[granted[index]].grant_hold = 0;
      env.sender.release_grants(granted[index], 0, index);
    end
    if (hold == HOLD_TX_READY) begin
      tick(4);
      hold_traffic(hold);
    end
    tick(150);
    release_traffic(hold);
    wait_drained(8000, "handoff queue");
    configure(REG_SPEC_ENABLE, 1);
  endtask

  // slots move into one bank: after a reset, slots are taken from the banks in turn, and a queue keeps
  // the slot taken by its last descriptor as its dummy tail. Every fourth descriptor goes to one of 185
  // queues that then stay idle, which leaves bank 3 seven slots besides dummy tails. One-packet
  // messages to the six other queues follow, with gaps that grow from 25% to 75% of the cycles, so
  // that the slots in flight pass that bank's free count and its free-slot search works at its edge
  // for a long time. A fill with every grant held, in which no message can finish, must then find
  // every slot again.
  task automatic limit_turnover();
    int moved[$];
    int fillers[$];
    limit_start("one bank at its edge for a long time, then the store filled", 0);
    for (int node = 0; node < 256; node++)
      if (node != 8'h2c && node % 4 != 3) begin
        if (moved.size() < 185)
          moved.push_back(node);
        else
          fillers.push_back(node);
      end
    foreach (moved[index]) begin
      for (int slot = 0; slot < 3; slot++)
        push(fillers[(3 * index + slot) % fillers.size()], slot, 1);
      push(moved[index], 3, 1);
    end
    while (!env.host.empty())
      tick();
    for (int step = 0; step < 6; step++) begin
      env.host.gap_percent = 25 + 10 * step;
      for (int index = 0; index < 1000; index++) begin
        int traffic_class = env.random.below(4);
        push(fillers[env.random.below(fillers.size())], traffic_class, 1);
      end
      while (!env.host.empty())
        tick();
    end
    env.host.gap_percent = 0;
    wait_drained(8000, "traffic at a bank's edge");
    fill_store(HOLD_GRANTS, 4, 8);
    wait_drained(8000, "store fill");
  endtask

  // grants that read the head word of the write queue while victims and activations keep it near its
  // depth. Granted queues that cannot send fill the class 0 window, and a stream of matched grants in
  // pairs of destinations that share a head bank word follows, one grant a cycle, each writing a record
  // through port B, while a descriptor for an idle destination arrives in every cycle the intake takes.
  // Some cycles after each pair the peer grants both destinations again, which the engine drops as
  // stale, but both reads of the word come in consecutive cycles and hold its drain while the word is
  // at the head. Plusargs move the second grants: drains_lag (pairs between a pair and its second
  // grants), drains_stream (stream grants between two pairs of second grants) and drains_gap.
  task automatic limit_drains(int hold);
    int fillers[$];
    int stream[$];
    int idle[$];
    tb_chunk stream_chunk[int];
    int stream_due[int];
    int lag = 3;
    int per_group = 2;
    int gap = 0;
    int slot = 0;
    int next_stream = 0;
    int next_pair = 0;
    int base;
    limit_start($sformatf("head word reads, %s", hold_name(hold)), 1);
    void'($value$plusargs("drains_lag=%d", lag));
    void'($value$plusargs("drains_stream=%d", per_group));
    void'($value$plusargs("drains_gap=%d", gap));
    for (int index = 0; index < 12; index++)
      fillers.push_back(remote(8'h40 + index));
    for (int index = 0; index < 24; index++)
      stream.push_back(remote(8'h60 + index));
    for (int index = 0; index < 60; index++)
      idle.push_back(remote(8'h80 + index));
    configure(REG_SPEC_ENABLE, 0);
    foreach (fillers[index]) begin
      env.sender.nodes[fillers[index]].grant_hold = 1;
      push(fillers[index], 0, 6);
    end
    foreach (stream[index]) begin
      env.sender.nodes[stream[index]].grant_hold = 1;
      push(stream[index], 0, 6);
    end
    foreach (fillers[index])
      wait_held(fillers[index], 1);
    foreach (stream[index])
      wait_held(stream[index], 1);
    tick(20);
    hold_traffic(hold);

    // window filled with granted queues
    foreach (fillers[index]) begin
      env.sender.nodes[fillers[index]].grant_hold = 0;
      env.sender.release_grants(fillers[index], 6000 - 200 * index, 2 * index);
    end
    tick(80);

    // one flit a cycle: stream grants, and after every pair of them the second grants of the pair lag
    // pairs before
    foreach (idle[index])
      push(idle[index], 1 + index % 3, 1);
    base = env.common.now + 4;
    for (int group = 0; next_pair < stream.size() / 2; group++) begin
      for (int count = 0; count < per_group && next_stream < stream.size(); count++) begin
        int destination = stream[next_stream];
        stream_chunk[next_stream] = env.sender.nodes[destination].held[0];
        stream_due[next_stream] = base + slot;
        env.sender.nodes[destination].grant_hold = 0;
        env.sender.release_grants(destination, 3000, base + slot - env.common.now);
        next_stream++;
        slot++;
      end
      while (next_pair < stream.size() / 2 && (2 * next_pair + 2 + 2 * lag <= next_stream ||
             next_stream == stream.size())) begin
        for (int member = 2 * next_pair; member < 2 * next_pair + 2; member++) begin
          env.sender.send_grant(stream_chunk[member], base + slot, stream_due[member] + 3000 - (base + slot));
          slot++;
        end
        next_pair++;
        slot += gap;
        if (next_stream < stream.size())
          break;
      end
    end
    tick(slot + 150);
    release_traffic(hold);
    wait_drained(12000, "head word reads");
    configure(REG_SPEC_ENABLE, 1);
  endtask

  // a chunk whose packets all left speculatively, with its grant taken 0 to 23 cycles after its last
  // speculative decision, so that the grant meets the queue while it waits in its window, leaves it and
  // is parked. Its message is followed by a one-packet message of the next class and a reserved one that
  // the remote node grants at once, so that the queue is handed off twice, while one-packet messages to
  // other destinations keep the handoff queue busy and grants of parked queues take the insert stage in
  // the cycles around. A grant that the engine takes and loses shows as its reserve flit sent again.
  task automatic limit_handoff_grants();
    int ends[$];
    int senders[$];
    int stream[$];
    int next_stream = 0;
    limit_start("grants at the end of speculated messages, beside a busy handoff queue", 1);
    for (int index = 0; index < 24; index++)
      ends.push_back(remote(8'h10 + index));
    for (int index = 0; index < 8; index++)
      senders.push_back(remote(8'h40 + index));
    for (int index = 0; index < 48; index++)
      stream.push_back(remote(8'h60 + index));

    // parked queues without a slot, whose grants go around the others
    configure(REG_SPEC_ENABLE, 0);
    foreach (stream[index]) begin
      env.sender.nodes[stream[index]].grant_hold = 1;
      push(stream[index], index % 4, 6);
    end
    foreach (stream[index])
      wait_held(stream[index], 1);
    configure(REG_SPEC_ENABLE, 1);

    foreach (ends[index]) begin
      int destination = ends[index];
      int waited = 0;
      tb_chunk chunk;
      env.sender.nodes[destination].grant_hold = 1;
      env.sender.nodes[destination].grant_delay = 0;
      env.sender.nodes[destination].grant_jitter = 0;
      push(destination, index % 4, 6);
      push(destination, (index + 1) % 4, 1);
      push(destination, index % 4, 5);
      foreach (senders[other])
        for (int message = 0; message < 4; message++)
          push(senders[other], (other + message) % 4, 1);
      wait_held(destination, 1);
      chunk = env.sender.nodes[destination].held[0];
      while (chunk.spec_count < 6 && waited < 200) begin
        tick();
        waited++;
      end
      if (chunk.spec_count < 6)
        env.common.fail($sformatf("%s sent %0d of its 6 packets speculatively", chunk.describe(), chunk.spec_count));
      tick(index);
      env.sender.nodes[destination].grant_hold = 0;
      env.sender.release_grants(stream[next_stream], 0, 0);
      env.sender.release_grants(destination, 0, 0);
      env.sender.release_grants(stream[next_stream + 1], 0, 1);
      env.sender.nodes[stream[next_stream]].grant_hold = 0;
      env.sender.nodes[stream[next_stream + 1]].grant_hold = 0;
      next_stream += 2;
      wait_delivered(destination, 2000);
    end
    wait_drained(12000, "grants at the end of speculated messages");
  endtask

  // a chunk that sent its reserve flit again gets both grants, the second 2 to 33 cycles after the first,
  // so that one of them comes in the cycle in which the finished message leaves its window for the next
  // message of the queue. The second grant is stale and must be dropped.
  task automatic limit_repeated_grants();
    int queues[$];
    limit_start("second grants of a chunk around the end of its message", 1);
    for (int index = 0; index < 32; index++)
      queues.push_back(remote(8'h90 + index));
    configure(REG_SPEC_ENABLE, 0);
    foreach (queues[index]) begin
      env.sender.nodes[queues[index]].grant_hold = 1;
      push(queues[index], index % 4, 4);
      push(queues[index], index % 4, 1);
    end
    foreach (queues[index])
      wait_held(queues[index], 2, RESERVE_TIMEOUT + 2000);
    foreach (queues[index]) begin
      tb_destination node = env.sender.nodes[queues[index]];
      node.grant_hold = 0;
      env.sender.send_grant(node.held.pop_front(), env.common.now + 1, 0);
      env.sender.send_grant(node.held.pop_front(), env.common.now + 3 + index, 0);
      tick(100);
    end
    wait_drained(4000, "second grants");
    configure(REG_SPEC_ENABLE, 1);
  endtask

  // grant victims parked into the bank that the grants themselves read. The first slots of residue 1
  // sit in bank 1: reserved queues there park for their grants, and twelve messages a class without a
  // reservation fill the windows of the classes used and start to send. Then the hold starts and the
  // grants come one a cycle, with a wait of 0 to 2 cycles. Each reads its head descriptor in bank 1, so
  // the bank cannot drain, and each insert evicts a queue of its class. A queue that has sent since its
  // own insert parks its progress into bank 1. With credits withheld the inserted queues keep sending
  // and are the victims of the later grants. With more than one class the grants go to the classes in
  // turn, in pairs (spread) or one by one (alternate), or in threes (starting), where the first grant of
  // each three has a wait of 6 cycles, so that its queue starts in the cycle in which the victim of the
  // third is chosen; four more grants keep the bank read until the last of these parks. With
  // speculation (replay) the reserved queues send speculatively before they park, so that the queue
  // that starts holds a slot and waits for its replay start when it is evicted; the whole run has it
  // with tx_ready low only, to stay short. The store probe, bound in for stand-alone runs, gives the
  // most park entries needed in one cycle, which must not pass those of the store.
  task automatic limit_victims(int hold, int classes, int run, bit speculate = 0);
    int reserved[$];
    int senders[$];
    int start_wait = 6;
    int waited = 0;
    int base;
    string name = "grant victims";
    if (run == 3 && speculate)
      name = {name, ", four classes in threes with speculation"};
    else if (run == 3)
      name = {name, ", four classes in threes"};
    else if (classes > 1 && run == 2)
      name = {name, ", four classes in pairs"};
    else if (classes > 1)
      name = {name, ", four classes in turn"};
    name = {name, ", ", hold_name(hold)};
    limit_start(name, 1);
    if (park_peak >= 0) begin
      park_peak = 0;
      park_lost = 0;
      replay_victims = 0;
    end
    void'($value$plusargs("victims_wait=%d", start_wait));
    residue(1, 0, run == 3 ? 16 : 64 - 12 * classes, reserved);
    residue(1, 64 - 12 * classes, 12 * classes, senders);
    configure(REG_SPEC_ENABLE, speculate);
    configure(REG_NMIN, 32);
    configure(REG_NMAX, 64);
    foreach (reserved[index]) begin
      env.sender.nodes[reserved[index]].grant_hold = 1;
      push(reserved[index], (index / run) % classes, 64);
    end
    foreach (reserved[index])
      wait_held(reserved[index], 1);
    tick(speculate ? 400 : 20);

    // senders in the windows, each with two packets picked
    foreach (senders[index])
      push(senders[index], index % classes, 31);
    foreach (senders[index])
      while (env.sender.nodes[senders[index]].fresh_index < 2) begin
        tick();
        waited++;
        if (waited > 2000)
          env.common.fail($sformatf("destination %0d sent no two packets within 2000 cycles", senders[index]));
      end
    hold_traffic(hold);

    // one grant a cycle
    base = env.common.now + 4;
    foreach (reserved[index]) begin
      int wait_cycles = env.random.below(3);
      if (run == 3 && index % 3 == 0)
        wait_cycles = start_wait;
      env.sender.nodes[reserved[index]].grant_hold = 0;
      env.sender.release_grants(reserved[index], wait_cycles, base + index - env.common.now);
    end
    tick(reserved.size() + 150);

    // the peak before the release, since a lost park shows at the ports only later
    if (park_peak >= 0) begin
      env.common.info($sformatf("%s: at most %0d park entries needed in one cycle, %0d parks found all %0d held, %0d victims waited for their replay start",
                                name, park_peak, park_lost, PARK_ENTRIES, replay_victims));
      if (park_peak > PARK_ENTRIES)
        env.common.fail($sformatf("%s: %0d park entries needed in one cycle, more than the %0d of the store",
                                  name, park_peak, PARK_ENTRIES));
    end
    release_traffic(hold);
    wait_drained(12000, "grant victims");
    configure(REG_NMAX, int'(RESET_NMAX));
    configure(REG_NMIN, int'(RESET_NMIN));
    configure(REG_SPEC_ENABLE, 1);
  endtask

  // a window of started queues around one queue that speculates and has sent nothing. Eight parked
  // queues of the class are inserted by their grants into the top entries with tx_ready low, so that
  // the candidate buffer holds two of them, and four speculating queues then take the low entries. The
  // first three get their grants; the last is the only queue without one, and the first of six grants
  // one a cycle evicts it. With a distant grant in the third cycle of the six, it leaves for its far
  // start instead, and while it waits to leave the victims must be started queues.
  task automatic limit_victim_entry(int traffic_class, bit distant);
    int fillers[$];
    int speculating[$];
    int stream[$];
    env.common.info($sformatf("limit case victim among started queues of class %0d%s", traffic_class,
                              distant ? ", the speculating one moved far" : ""));
    for (int index = 0; index < 8; index++)
      fillers.push_back(remote(8'h40 + index));
    for (int index = 0; index < 4; index++)
      speculating.push_back(remote(8'h50 + index));
    for (int index = 0; index < 6; index++)
      stream.push_back(remote(8'h60 + index));
    configure(REG_SPEC_ENABLE, 0);
    configure(REG_NMIN, 32);
    configure(REG_NMAX, 64);
    foreach (fillers[index]) begin
      env.sender.nodes[fillers[index]].grant_hold = 1;
      push(fillers[index], traffic_class, 40);
    end
    foreach (stream[index]) begin
      env.sender.nodes[stream[index]].grant_hold = 1;
      push(stream[index], traffic_class, 40);
    end
    foreach (fillers[index])
      wait_held(fillers[index], 1);
    foreach (stream[index])
      wait_held(stream[index], 1);
    tick(20);
    hold_traffic(HOLD_TX_READY);
    foreach (fillers[index]) begin
      env.sender.nodes[fillers[index]].grant_hold = 0;
      env.sender.release_grants(fillers[index], 0, index);
    end
    tick(40);

    configure(REG_SPEC_ENABLE, 1);
    foreach (speculating[index]) begin
      env.sender.nodes[speculating[index]].grant_hold = 1;
      push(speculating[index], traffic_class, 40);
    end
    foreach (speculating[index])
      wait_held(speculating[index], 1);
    tick(20);
    for (int index = 0; index < 3; index++) begin
      env.sender.nodes[speculating[index]].grant_hold = 0;
      env.sender.release_grants(speculating[index], 0, index);
    end
    tick(40);

    env.sender.nodes[speculating[3]].grant_hold = 0;
    foreach (stream[index]) begin
      env.sender.nodes[stream[index]].grant_hold = 0;
      env.sender.release_grants(stream[index], 0, index < 2 || !distant ? index : index + 1);
    end
    if (distant)
      env.sender.release_grants(speculating[3], 2048, 2);
    tick(100);
    release_traffic(HOLD_TX_READY);
    if (!distant)
      env.sender.release_grants(speculating[3], 0, 0);
    wait_drained(distant ? 4000 : 2000, "victim among started queues");
    configure(REG_NMAX, int'(RESET_NMAX));
    configure(REG_NMIN, int'(RESET_NMIN));
  endtask

  // a single grant of wait 0 whose insert must take a victim from a full window of started queues and
  // one other queue: the only queue without a grant, which speculates (class 2), or one that a distant
  // grant a cycle later makes leave for its far start (class 0). The queues are placed as in the case
  // above, and tx_ready stays low until the insert is due, so that the candidate buffer is full when the
  // victim is chosen. A plain message of the class waits for a free entry and takes the one that the
  // leaving queue frees, so a grant that is parked in place of its insert comes back only after a
  // message has ended, hundreds of cycles later. No other grant of the class comes until the chunk has
  // sent, so once inserted it stays in its window, and its first decision must leave within the bound
  // below.
  task automatic limit_victim_port(int traffic_class, bit distant);
    int fillers[$];
    int speculating[$];
    int granted = remote(8'h68);
    int plain = remote(8'h6c);
    int release_cycle;
    int selectable;
    tb_chunk chunk;
    if (distant)
      env.common.info($sformatf("limit case first decision of a grant inserted among started queues of class %0d, beside a queue that leaves for its far start",
                                traffic_class));
    else
      env.common.info($sformatf("limit case first decision of a grant inserted among started queues of class %0d, beside the one queue without a grant",
                                traffic_class));
    for (int index = 0; index < 8; index++)
      fillers.push_back(remote(8'h40 + index));
    for (int index = 0; index < 4; index++)
      speculating.push_back(remote(8'h50 + index));
    configure(REG_SPEC_ENABLE, 0);
    configure(REG_NMIN, 32);
    configure(REG_NMAX, 64);
    foreach (fillers[index]) begin
      env.sender.nodes[fillers[index]].grant_hold = 1;
      push(fillers[index], traffic_class, 40);
    end
    env.sender.nodes[granted].grant_hold = 1;
    push(granted, traffic_class, 40);
    foreach (fillers[index])
      wait_held(fillers[index], 1);
    wait_held(granted, 1);
    tick(20);
    hold_traffic(HOLD_TX_READY);
    foreach (fillers[index]) begin
      env.sender.nodes[fillers[index]].grant_hold = 0;
      env.sender.release_grants(fillers[index], 0, index);
    end
    tick(40);

    configure(REG_SPEC_ENABLE, 1);
    foreach (speculating[index]) begin
      env.sender.nodes[speculating[index]].grant_hold = 1;
      push(speculating[index], traffic_class, 40);
    end
    foreach (speculating[index])
      wait_held(speculating[index], 1);
    tick(20);
    for (int index = 0; index < 3; index++) begin
      env.sender.nodes[speculating[index]].grant_hold = 0;
      env.sender.release_grants(speculating[index], 0, index);
    end
    tick(40);
    push(plain, traffic_class, 31);
    tick(20);

    // the grant, and the distant one a cycle later
    chunk = env.sender.nodes[granted].held[0];
    env.sender.nodes[granted].grant_hold = 0;
    env.sender.release_grants(granted, 0, 1);
    if (distant) begin
      env.sender.nodes[speculating[3]].grant_hold = 0;
      env.sender.release_grants(speculating[3], 2048, 2);
    end
    while (!chunk.granted)
      tick();
    while (env.common.now < chunk.grant_edge + 6)
      tick();
    release_cycle = env.common.now + 1;

    // bound on the first decision, taken from the documents. The grant enters the input buffer at the
    // edge after it is accepted and makes the chunk selectable within six cycles of that (the interface,
    // section Sending a message), so from the seventh edge, when tx_ready is high again. With nothing
    // ahead, a selectable chunk is picked in the next cycle and on tx_data in the one after (the
    // specification, section Grant path, grant timing). Ahead of it can go only the decisions then held
    // and one pick of each other entry of its window, which picks round robin (section Class select),
    // because no other class has work and no replay, since no queue here sent a speculative decision.
    // Each of them holds it back by one cycle at most: tx_ready stays high, the arbiter takes a candidate
    // a cycle (section Units), and the window picks whenever its buffer has room, since only the victim
    // and the leaving queue can park here, which keeps the store's park room flag set (section Descriptor
    // path). A refill cannot evict the chunk once it has started (section Grant path). The bench sees
    // tx_data a cycle after the edge that drives it.
    selectable = chunk.grant_edge + 7 > release_cycle ? chunk.grant_edge + 7 : release_cycle;
    chunk.probe_limit = selectable - chunk.grant_edge + HELD_DECISIONS + WINDOW_DEPTH - 1 + 2 + 1;
    release_traffic(HOLD_TX_READY);
    while (!chunk.late_started && env.common.now < chunk.grant_edge + chunk.probe_limit)
      tick();
    if (!chunk.late_started)
      env.common.fail($sformatf("no decision of %s within %0d cycles of its grant of wait 0 at cycle %0d, with tx_ready high from cycle %0d",
                                chunk.describe(), chunk.probe_limit, chunk.grant_edge, release_cycle));

    if (!distant) begin
      env.sender.nodes[speculating[3]].grant_hold = 0;
      env.sender.release_grants(speculating[3], 0, 0);
    end
    wait_drained(distant ? 4000 : 2000, "first decision of a grant among started queues");
    configure(REG_NMAX, int'(RESET_NMAX));
    configure(REG_NMIN, int'(RESET_NMIN));
  endtask

  // parks beside decisions at full rate: plain messages of class 0 keep its window picking in every
  // cycle while reserved queues of class 1, without speculation, arrive one in about seven cycles,
  // leave their window as soon as their reserve flits are queued and park their progress. The park
  // room flag must stay set with one park on its way, so every cycle of the measured stretch carries a
  // decision.
  task automatic limit_park_rate();
    int senders[$];
    int reserved[$];
    int start;
    int taken;
    env.common.info("limit case parks beside decisions at full rate");
    for (int index = 0; index < 36; index++)
      senders.push_back(remote(8'h20 + index));
    for (int index = 0; index < 48; index++)
      reserved.push_back(remote(8'h80 + index));
    configure(REG_SPEC_ENABLE, 0);
    configure(REG_NMIN, 16);
    configure(REG_NMAX, 16);
    foreach (senders[index])
      push(senders[index], 0, 15);
    while (!env.host.empty())
      tick();
    env.host.gap_percent = 85;
    foreach (reserved[index]) begin
      env.sender.nodes[reserved[index]].grant_hold = 1;
      push(reserved[index], 1, 16);
    end
    tick(40);
    start = env.transmits;
    tick(200);
    taken = env.transmits - start;
    env.common.info($sformatf("parks beside decisions: %0d decisions in 200 cycles", taken));
    if (taken < 200)
      env.common.fail($sformatf("parks beside decisions: %0d decisions in 200 cycles, not one a cycle", taken));
    foreach (reserved[index])
      wait_held(reserved[index], 1);
    env.host.gap_percent = 0;
    foreach (reserved[index]) begin
      env.sender.nodes[reserved[index]].grant_hold = 0;
      env.sender.release_grants(reserved[index], 0, index);
    end
    wait_drained(4000, "parks beside decisions");
    configure(REG_NMAX, int'(RESET_NMAX));
    configure(REG_NMIN, int'(RESET_NMIN));
    configure(REG_SPEC_ENABLE, 1);
  endtask

  task automatic test_limits();
    string only;
    if (!$value$plusargs("case=%s", only))
      only = "all";
    power_up();
    if (only == "all" || only == "turnover")
      limit_turnover();
    if (only == "all" || only == "handoff_grants")
      limit_handoff_grants();
    for (int hold = HOLD_TX_READY; hold <= HOLD_CREDITS; hold++) begin
      string suffix = hold == HOLD_TX_READY ? "_tx" : "_credits";
      if (only == "all" || only == {"store", suffix})
        limit_store(hold);
      if (only == "all" || only == {"intake", suffix})
        limit_intake(hold);
      if (only == "all" || only == {"park", suffix})
        limit_park(hold);
      if (only == "all" || only == {"queue", suffix})
        limit_queue(hold);
      if (only == "all" || only == {"handoff", suffix})
        limit_handoff(hold);
      if (only == "all" || only == {"drains", suffix})
        limit_drains(hold);
    end
    if (only == "all" || only == "repeated_grants")
      limit_repeated_grants();
    if (only == "all" || only == "victim_entry") begin
      limit_start("victims among started queues, and parks beside decisions", 1);
      limit_victim_entry(2, 0);
      limit_victim_entry(0, 1);
      limit_park_rate();
      limit_victim_port(2, 0);
      limit_victim_port(0, 1);
    end
    for (int hold = HOLD_TX_READY; hold <= HOLD_CREDITS; hold++) begin
      string suffix = hold == HOLD_TX_READY ? "_tx" : "_credits";
      if (only == "all" || only == {"victims", suffix})
        limit_victims(hold, 1, 1);
      if (only == "all" || only == {"victims_spread", suffix})
        limit_victims(hold, 4, 2);
      if (only == "all" || only == {"victims_alternate", suffix})
        limit_victims(hold, 4, 1);
      if (only == "all" || only == {"victims_starting", suffix})
        limit_victims(hold, 4, 3);
      if ((only == "all" && hold == HOLD_TX_READY) || only == {"victims_replay", suffix})
        limit_victims(hold, 4, 3, 1);
    end
    rules_only = only;
    rules_run = 1;
    wait (rules_done);
    finish_run();
  endtask
