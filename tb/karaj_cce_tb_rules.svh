  // cases of single interface rules at the ports, run after the limit cases. Each starts from a core
  // reset with the random source seeded afresh, so that it drives the same traffic alone (case=NAME)
  // and in the whole run.

  task automatic rule_start(string name, bit reserved, bit [63:0] case_seed = 1);
    env.common.info($sformatf("rule case %s", name));
    env.random.reseed(case_seed);
    for (int node = 0; node < 256; node++) begin
      env.sender.nodes[node].grant_hold = 0;
      env.sender.nodes[node].reserve_drops = 0;
    end
    env.tx_ready_percent = 100;
    core_reset(4);
    configure(REG_NODE_ID, 8'h2c);
    set_remote(60, 8, 40, 16, 0);
    if (reserved)
      wait_quiet_end();
  endtask

  // an overfull class window: class 3 alone, with three times WINDOW_DEPTH destinations, one-packet
  // chunks that speculate, messages of 4 to 12 packets in 4% of the cycles, and grants 0 to 40 cycles
  // after the reserve flit with waits of 0 to 19 cycles (70%) or 100 to 400 cycles, so that refills evict
  // far granted queues while grants for other queues of the class are inserted. A grant that the
  // engine applies must still send its chunk, so every message must be sent once the offer ends.
  task automatic rule_overfull_window(int cycles, int percent, int case_seed);
    int destinations[$];
    rule_start("overfull_window", 1, case_seed);
    for (int index = 0; index < 3 * WINDOW_DEPTH; index++)
      destinations.push_back(remote(16 + index));
    configure(REG_NMAX, 1);
    configure(REG_SPEC_ENABLE, 1);
    foreach (destinations[index]) begin
      tb_destination node = env.sender.nodes[destinations[index]];
      node.grant_delay = 0;
      node.grant_jitter = 40;
      node.long_wait_percent = 30;
      node.short_wait_high = 19;
      node.long_wait_low = 100;
      node.long_wait_high = 400;
      node.ack_delay = 1;
      node.ack_jitter = 29;
    end
    env.common.info($sformatf("overfull window: class 3 messages to %0d destinations in %0d%% of %0d cycles",
                              destinations.size(), percent, cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (env.random.chance(percent)) begin
        int size = env.random.range(4, 12);
        int destination = destinations[env.random.below(destinations.size())];
        push(destination, 3, size);
      end
      tick();
    end
    wait_drained(20000, "overfull window");
    foreach (destinations[index])
      env.sender.nodes[destinations[index]].long_wait_percent = -1;
  endtask

  // a queue parked by a grant of wait 2100 beside a class window kept full of plain messages: each of
  // WINDOW_DEPTH + 2 other destinations of the class always has its next 63-packet message queued. The
  // chunk starts 2102 cycles after the grant is accepted (the interface, section Sending a message),
  // the sweep puts a parked queue back within one tick of 32 cycles and one sweep of 4096 cycles of its
  // start (the specification, section Start times), and then, as in the bound of the limit case
  // victim_port, at most the held decisions and one pick of each other window entry go ahead of it,
  // with two cycles to tx_data and one of sampling.
  task automatic rule_parked_start();
    int target = remote(20);
    int senders[$];
    int pushed[$];
    int limit;
    tb_chunk chunk;
    rule_start("parked_start", 1);
    for (int index = 0; index < WINDOW_DEPTH + 2; index++)
      senders.push_back(remote(8'h60 + index));
    configure(REG_SPEC_ENABLE, 0);
    configure(REG_NMIN, 64);
    configure(REG_NMAX, 64);
    env.sender.nodes[target].grant_hold = 1;
    push(target, 0, 64);
    wait_held(target, 1);
    chunk = env.sender.nodes[target].held[0];
    env.sender.nodes[target].grant_hold = 0;
    env.sender.release_grants(target, 2100, 0);
    while (!chunk.granted)
      tick();
    foreach (senders[index]) begin
      push(senders[index], 0, 63);
      push(senders[index], 0, 63);
      pushed.push_back(2);
    end
    limit = chunk.start + 32 + 4096 + HELD_DECISIONS + WINDOW_DEPTH - 1 + 2 + 1;
    chunk.probe_limit = limit - chunk.grant_edge;
    env.common.info($sformatf("parked start: %s granted at cycle %0d with wait 2100, start %0d, first decision due by %0d",
                              chunk.describe(), chunk.grant_edge, chunk.start, limit));
    while (!chunk.late_started && env.common.now <= limit) begin
      foreach (senders[index])
        if (pushed[index] - env.sender.nodes[senders[index]].fresh_message < 3) begin
          push(senders[index], 0, 63);
          pushed[index]++;
        end
      tick();
    end
    if (!chunk.late_started)
      env.common.fail($sformatf("no decision of %s by cycle %0d, one tick and one sweep after its start at %0d, while plain messages fill its class window",
                                chunk.describe(), limit, chunk.start));
    wait_drained(8000, "parked start");
  endtask

  // one cycle in which each sender of class 0 is topped up to depth messages of size packets that
  // have not all left
  task automatic queued_step(ref int senders[$], ref int pushed[$], input int size, input int depth);
    foreach (senders[index])
      if (pushed[index] - env.sender.nodes[senders[index]].fresh_message < depth) begin
        push(senders[index], 0, size);
        pushed[index]++;
      end
    tick();
  endtask

  // a started chunk evicted from a class window that plain messages keep full. WINDOW_DEPTH + 2
  // destinations of class 0 each open with a 64-packet reserved message, except the last. The first
  // WINDOW_DEPTH are granted a wait of 0 and fill the window with started chunks. Once each has sent,
  // the next one is granted a wait of 0, and its insert must evict one of them, because no entry is
  // free or without a grant. The evicted chunk is the one that then stops sending with packets left.
  // From that grant on every destination keeps two 63-packet plain messages queued, so each other
  // entry hands over to them in place and the window stays full of plain sending queues. The interface gives a bound only for a queue parked by its grant.
  // The specification keeps an evicted queue's start in its head bank record, as for a parked one,
  // and brings it back through refill or the sweep (section Grant path), and lets a parked one start
  // up to one tick and one sweep late (section Start times), but neither gives a bound of its own for
  // a started queue out of its window. The case therefore takes the bound of parked_start, counted
  // from the eviction: one tick of 32 cycles and one sweep of 4096 cycles, then the held decisions and
  // one pick of each other window entry, two cycles to tx_data and one of sampling. The insert lands
  // within six cycles of the grant entering the input buffer at the edge after its acceptance (the
  // interface, section Sending a message), so the eviction is taken at that latest cycle.
  task automatic evicted_step(ref int senders[$], ref int pushed[$]);
    queued_step(senders, pushed, 63, 3);
  endtask

  task automatic rule_evicted_start();
    int senders[$];
    int pushed[$];
    tb_chunk started[$];
    int sent[$];
    int last[$];
    tb_chunk inserted;
    tb_chunk evicted;
    int evicted_sent;
    int evicted_by;
    int quiet_from;
    int quiet_to;
    int limit;
    bit ready;
    rule_start("evicted_start", 1);
    for (int index = 0; index < WINDOW_DEPTH + 2; index++) begin
      senders.push_back(remote(8'h60 + index));
      pushed.push_back(0);
    end
    configure(REG_SPEC_ENABLE, 0);
    configure(REG_NMIN, 64);
    configure(REG_NMAX, 64);
    for (int index = 0; index <= WINDOW_DEPTH; index++) begin
      env.sender.nodes[senders[index]].grant_hold = 1;
      push(senders[index], 0, 64);
      pushed[index] = 1;
    end
    for (int index = 0; index <= WINDOW_DEPTH; index++)
      wait_held(senders[index], 1);
    inserted = env.sender.nodes[senders[WINDOW_DEPTH]].held[0];
    for (int index = 0; index < WINDOW_DEPTH; index++) begin
      started.push_back(env.sender.nodes[senders[index]].held[0]);
      env.sender.nodes[senders[index]].grant_hold = 0;
      env.sender.release_grants(senders[index], 0, index);
    end
    ready = 0;
    for (int waited = 0; !ready && waited < 2000; waited++) begin
      ready = 1;
      foreach (started[index])
        if (started[index].fresh_sent < 2)
          ready = 0;
      if (!ready)
        tick();
    end
    if (!ready)
      env.common.fail("evicted start: the granted chunks of class 0 did not all send within 2000 cycles");

    // the grant whose insert evicts
    env.sender.nodes[senders[WINDOW_DEPTH]].grant_hold = 0;
    env.sender.release_grants(senders[WINDOW_DEPTH], 0, 0);
    while (!inserted.granted)
      evicted_step(senders, pushed);
    evicted_by = inserted.grant_edge + 7;
    env.common.info($sformatf("evicted start: class window 0 full of %0d started chunks, %s granted at cycle %0d with wait 0, so its insert evicts by cycle %0d",
                              WINDOW_DEPTH, inserted.describe(), inserted.grant_edge, evicted_by));

    // the chunk out of the window: no decision from the last one chosen before the eviction to the
    // end of six rounds of the window
    quiet_from = evicted_by + HELD_DECISIONS + 2 + 1;
    quiet_to = quiet_from + 6 * WINDOW_DEPTH;
    foreach (started[index]) begin
      sent.push_back(started[index].fresh_sent);
      last.push_back(-1);
    end
    while (env.common.now < quiet_to) begin
      evicted_step(senders, pushed);
      foreach (started[index])
        if (started[index].fresh_sent != sent[index]) begin
          sent[index] = started[index].fresh_sent;
          last[index] = env.common.now;
        end
    end
    evicted = null;
    foreach (started[index])
      if (evicted == null && last[index] < quiet_from && started[index].fresh_sent < started[index].size) begin
        evicted = started[index];
        env.common.info($sformatf("evicted start: destination %0d evicted from class window 0 by cycle %0d, %s with %0d of %0d packets sent, last decision seen %s",
                                  evicted.destination, evicted_by, evicted.describe(), evicted.fresh_sent,
                                  evicted.size, last[index] < 0 ? $sformatf("before cycle %0d", quiet_from - 1) :
                                  $sformatf("at cycle %0d", last[index])));
      end
    if (evicted == null) begin
      env.common.fail($sformatf("no started chunk of class window 0 stopped sending after the insert of %s, so the case evicted none",
                                inserted.describe()));
      wait_drained(8000, "evicted start");
      return;
    end

    evicted_sent = evicted.fresh_sent;
    limit = evicted_by + 32 + 4096 + HELD_DECISIONS + WINDOW_DEPTH - 1 + 2 + 1;
    env.common.info($sformatf("evicted start: next decision of destination %0d due by cycle %0d", evicted.destination,
                              limit));
    while (evicted.fresh_sent == evicted_sent && env.common.now <= limit)
      evicted_step(senders, pushed);
    if (evicted.fresh_sent == evicted_sent)
      env.common.fail($sformatf("no decision of %s by cycle %0d, one tick and one sweep after its eviction by cycle %0d, while plain messages fill its class window",
                                evicted.describe(), limit, evicted_by));
    else
      env.common.info($sformatf("evicted start: destination %0d sent again at cycle %0d, %0d cycles after its eviction",
                                evicted.destination, env.common.now, env.common.now - evicted_by));
    wait_drained(8000, "evicted start");
  endtask

  // plain messages (nmin 4095) to one destination, queued while tx_ready is low; with tx_ready high
  // they must leave at one decision a cycle, from the first to the last. Case back_to_back sends
  // messages of 1, 2, 3, 8 and 32 packets, all in class 1, and case back_to_back_classes sends the
  // same sizes with the class of each message one above that of the one before it (0, 1, 2, 3, 0 and
  // so on); both are in the whole run. Case back_to_back_long, by name only, sends 8 and 32 packets.
  task automatic rule_back_to_back(bit long_only, bit classes = 0);
    int all_sizes[5] = '{1, 2, 3, 8, 32};
    int all_counts[5] = '{200, 100, 70, 30, 12};
    int sizes[$];
    int counts[$];
    int destination = remote(77);
    string slow = "";
    string turn = classes ? " in classes 0 to 3 in turn" : "";
    foreach (all_sizes[position])
      if (!long_only || all_sizes[position] >= 8) begin
        sizes.push_back(all_sizes[position]);
        counts.push_back(all_counts[position]);
      end
    rule_start(long_only ? "back_to_back_long" : (classes ? "back_to_back_classes" : "back_to_back"), 0);
    configure(REG_NMIN, 4095);
    foreach (sizes[position]) begin
      int expected = sizes[position] * counts[position];
      int start = env.transmits;
      int first = -1;
      int last = -1;
      int waited = 0;
      env.tx_ready_percent = 0;
      for (int index = 0; index < counts[position]; index++)
        push(destination, classes ? index % 4 : 1, sizes[position]);
      while (!env.host.empty())
        tick();
      tick(64);
      env.tx_ready_percent = 100;
      while (env.transmits - start < expected && waited < 20 * expected + 200) begin
        tick();
        waited++;
        if (first < 0 && env.transmits > start)
          first = env.common.now;
      end
      last = env.common.now;
      if (env.transmits - start < expected) begin
        env.common.fail($sformatf("back-to-back messages of %0d packets%s: %0d of %0d decisions in %0d cycles",
                                  sizes[position], turn, env.transmits - start, expected, waited));
        break;
      end
      env.common.info($sformatf("back-to-back messages of %0d packets%s to destination %0d: %0d decisions in %0d cycles, %0.3f a cycle",
                                sizes[position], turn, destination, expected, last - first + 1,
                                real'(expected) / real'(last - first + 1)));
      if (last - first + 1 > expected)
        slow = {slow, $sformatf(" %0d packets: %0d decisions in %0d cycles;", sizes[position], expected,
                                last - first + 1)};
      wait_drained(2000, "back-to-back messages");
    end
    if (slow.len() > 0)
      env.common.fail($sformatf("back-to-back messages%s to destination %0d not at one decision a cycle:%s", turn,
                                destination, slow));
  endtask

  // one descriptor taken a cycle (requirements, Function). nmin stays at its reset value of 4, so
  // one-packet messages are plain, and tx_ready is high throughout. For 3,000 cycles a one-packet
  // message is offered at every edge, the next one from the cycle after the last is taken, with the
  // classes 0, 1, 2, 3, 0 and so on in turn. The first part sends every message to destination 77,
  // the second alternates between destinations 40 and 41, which share one word of queue state (the
  // interface, section Where requests meet). In each part the descriptors taken from cycle 500 to
  // cycle 2,999 of the offer are counted, and all 2,500 edges must transfer one. desc_ready is
  // registered, so the engine decides it an edge ahead, but while the engine keeps up it stays high at
  // every edge, and its pipeline has filled long before cycle 500, so no shortfall is allowed.
  task automatic intake_part(string part, int destinations[$], ref string missed);
    localparam int OFFER_CYCLES = 3000;
    localparam int COUNT_FROM = 500;
    int offered = 0;
    int taken_first = env.descriptors;
    int taken_before = 0;
    int taken;
    int counted = OFFER_CYCLES - COUNT_FROM;
    for (int cycle = 0; cycle < OFFER_CYCLES; cycle++) begin
      if (cycle == COUNT_FROM)
        taken_before = env.descriptors;
      // refill the host queue, so that desc_valid never drops
      if (env.host.pending.size() == 0) begin
        push(destinations[offered % destinations.size()], offered % 4, 1);
        offered++;
      end
      tick();
    end
    taken = env.descriptors - taken_before;
    env.common.info($sformatf("descriptor intake to %s: %0d descriptors taken in %0d cycles (cycles %0d to %0d of %0d offered), %0.3f a cycle",
                              part, taken, counted, COUNT_FROM, OFFER_CYCLES - 1, OFFER_CYCLES,
                              real'(taken) / real'(counted)));
    if (taken < counted)
      missed = {missed, $sformatf(" %s: %0d descriptors taken in %0d cycles;", part, taken, counted)};

    // decisions may trail the intake, so the drain is given 20 cycles a message, as back_to_back
    // gives its decisions
    wait_drained(20 * (env.descriptors - taken_first + 2) + 200, {"descriptor intake to ", part});
  endtask

  task automatic rule_one_destination_intake();
    int single[$];
    int pair[$];
    string missed = "";
    single.push_back(remote(77));
    pair.push_back(remote(40));
    pair.push_back(remote(41));
    rule_start("one_destination_intake", 0);
    intake_part($sformatf("destination %0d", single[0]), single, missed);
    intake_part($sformatf("destinations %0d and %0d", pair[0], pair[1]), pair, missed);
    if (missed.len() > 0)
      env.common.fail({"descriptor intake not at one descriptor a cycle:", missed});
  endtask

  // a reserve flit held back by channel 0 credits: eight reserve flits use them up and the router
  // returns none for 9,700 cycles, while a 20-packet message speculates and parks for its grant. A second
  // chunk starts when the credits come back, with tx_ready low, so that it speculates and stays in its
  // window. Neither gets a grant until it has sent its reserve flit again, which must be at least 8192
  // cycles after the flit left (checked on every reserve flit) and, from the specification's
  // reservation timeout, within a tick of 256 cycles of the start code and a sweep of 4096 cycles more,
  // with 64 cycles for the flit queue. The whole run requires the repeat of both chunks (case
  // resident_reserve); case held_reserve, run alone, requires only the parked chunk's.
  task automatic rule_held_reserve(bit check_resident);
    int parked = remote(40);
    int resident = remote(41);
    int nodes[2];
    int sent[2];
    int hold_start;
    int limit = RESERVE_TIMEOUT + 256 + 4096 + 64;
    rule_start(check_resident ? "resident_reserve" : "held_reserve", 1);
    nodes[0] = parked;
    nodes[1] = resident;
    env.link.router_stall[0] = 1;
    hold_start = env.common.now;
    env.common.info("held reserve: the router returns no channel 0 credit from here");
    for (int index = 0; index < 8; index++)
      push(remote(8'h30 + index), 1, 4);
    tick(200);
    env.sender.nodes[parked].grant_hold = 1;
    push(parked, 1, 20);
    while (env.common.now < hold_start + 9700)
      tick();
    env.tx_ready_percent = 0;
    env.sender.nodes[resident].grant_hold = 1;
    push(resident, 2, 20);
    tick(20);
    env.link.router_stall[0] = 0;
    env.common.info("held reserve: channel 0 credits return from here");
    sent[0] = -1;
    sent[1] = -1;
    while ((sent[0] < 0 || sent[1] < 0) && env.common.now < hold_start + 9900) begin
      tick();
      foreach (nodes[index])
        if (sent[index] < 0 && env.sender.nodes[nodes[index]].held.size() > 0) begin
          sent[index] = env.sender.nodes[nodes[index]].held[0].reserve_edge;
          env.common.info($sformatf("held reserve: reserve flit of %s left at cycle %0d",
                                    env.sender.nodes[nodes[index]].held[0].describe(), sent[index]));
        end
    end
    foreach (nodes[index])
      if (sent[index] < 0)
        env.common.fail($sformatf("no reserve flit from destination %0d within 180 cycles of the credits' return",
                                  nodes[index]));
    foreach (nodes[index]) begin
      tb_destination node = env.sender.nodes[nodes[index]];
      if (index == 1 && !check_resident)
        continue;
      while (node.held.size() < 2 && env.common.now <= sent[index] + limit)
        tick();
      if (node.held.size() < 2)
        env.common.fail($sformatf("%s sent no reserve flit again within %0d cycles of the one that left at cycle %0d without a grant",
                                  node.held[0].describe(), limit, sent[index]));
      else
        env.common.info($sformatf("held reserve: %s sent its reserve flit again %0d cycles after the first",
                                  node.held[0].describe(), node.held[1].reserve_edge - sent[index]));
    end
    env.tx_ready_percent = 100;
    foreach (nodes[index]) begin
      env.sender.nodes[nodes[index]].grant_hold = 0;
      env.sender.release_grants(nodes[index], 0, index);
    end
    wait_drained(4000, "held reserve");
  endtask

  // ttw written while chunks speculate: one chunk holds a slot from before the first write, a second
  // starts after it and still speculates, at a low tx_ready rate, when ttw is written again. Every
  // speculative decision of a chunk must carry the ttw that it started with (checked on every
  // speculative decision).
  task automatic rule_ttw_rewrite();
    int first = remote(8'h50);
    int second = remote(8'h51);
    tb_chunk chunk;
    int waited = 0;
    rule_start("ttw_rewrite", 1);
    configure(REG_NMAX, 64);
    configure(REG_TTW, 300);
    env.sender.nodes[first].grant_hold = 1;
    env.sender.nodes[second].grant_hold = 1;
    push(first, 0, 64);
    wait_held(first, 1);
    chunk = env.sender.nodes[first].held[0];
    while (chunk.spec_count < SPEC_TAGS && waited < 400) begin
      tick();
      waited++;
    end
    configure(REG_TTW, 500);
    env.tx_ready_percent = 10;
    push(second, 1, 64);
    wait_held(second, 1);
    chunk = env.sender.nodes[second].held[0];
    waited = 0;
    while (chunk.spec_count < 2 && waited < 400) begin
      tick();
      waited++;
    end
    configure(REG_TTW, 700);
    waited = 0;
    while (chunk.spec_count < SPEC_TAGS && waited < 600) begin
      tick();
      waited++;
    end
    env.common.info($sformatf("ttw rewrite: %s sent %0d speculative decisions with ttw %0d", chunk.describe(),
                              chunk.spec_count, chunk.ttw));
    if (chunk.spec_count < 4)
      env.common.fail($sformatf("%s sent %0d speculative decisions, too few to see the second write",
                                chunk.describe(), chunk.spec_count));
    env.tx_ready_percent = 100;
    env.sender.nodes[first].grant_hold = 0;
    env.sender.nodes[second].grant_hold = 0;
    env.sender.release_grants(first, 0, 0);
    env.sender.release_grants(second, 0, 1);
    wait_drained(4000, "ttw rewrite");
  endtask

  // ttw written a third time while two chunks hold slots with the first two values. A 64-packet chunk
  // to destination 10 speculates with the reset ttw of 1024, ttw is written to 500 and a chunk to
  // destination 11 speculates with it, and both keep their slots because their grants are held to the
  // end. ttw is then written to 700, and a 20-packet message goes out every 1000 cycles to destinations
  // 12 upward in classes 0 to 3 in turn, each granted 300 cycles after its reserve flit with wait 0.
  // Each of these chunks starts while slots are free, so it must take one and speculate with 700
  // (the interface, sections Sending a message and Configuration registers), and the two older chunks
  // must keep 1024 and 500.
  task automatic rule_ttw_third();
    int first = remote(10);
    int second = remote(11);
    int later[$];
    int count = 6;
    int origin;
    int waited;
    tb_chunk older[2];
    int expected[2] = '{1024, 500};
    string missed = "";
    int speculated = 0;
    rule_start("ttw_third", 1);
    configure(REG_NMAX, 64);
    configure(REG_SPEC_ENABLE, 1);
    for (int index = 0; index < count; index++) begin
      tb_destination node = env.sender.nodes[remote(12 + index)];
      later.push_back(node.node);
      node.grant_delay = 300;
      node.grant_jitter = 0;
      node.wait_override = 0;
    end
    env.sender.nodes[first].grant_hold = 1;
    env.sender.nodes[second].grant_hold = 1;

    // the two older chunks, with ttw 1024 from reset and then 500
    origin = env.common.now;
    push(first, 0, 64);
    while (env.common.now < origin + 100)
      tick();
    configure(REG_TTW, 500);
    while (env.common.now < origin + 110)
      tick();
    push(second, 1, 64);
    while (env.common.now < origin + 210)
      tick();
    configure(REG_TTW, 700);

    // chunks started after the third write
    for (int index = 0; index < count; index++) begin
      while (env.common.now < origin + 220 + 1000 * index)
        tick();
      push(later[index], index % 4, 20);
    end
    waited = 0;
    while ((!env.host.empty() || env.sender.nodes[later[count - 1]].undelivered() > 0) && waited < 1000) begin
      tick();
      waited++;
    end

    older[0] = env.sender.nodes[first].last_chunk;
    older[1] = env.sender.nodes[second].last_chunk;
    foreach (older[index])
      if (older[index] == null || older[index].spec_count == 0)
        env.common.fail($sformatf("ttw third: the chunk to destination %0d sent no speculative decision, so no slot holds ttw %0d",
                                  index == 0 ? first : second, expected[index]));
      else if (older[index].ttw != expected[index])
        env.common.fail($sformatf("ttw third: %s speculated with ttw %0d, expected %0d", older[index].describe(),
                                  older[index].ttw, expected[index]));
    foreach (later[index]) begin
      tb_chunk chunk = env.sender.nodes[later[index]].last_chunk;
      if (chunk == null)
        missed = {missed, $sformatf(" destination %0d: no chunk;", later[index])};
      else if (chunk.spec_count == 0 || chunk.ttw != 700)
        missed = {missed, $sformatf(" destination %0d: %0d speculative decisions%s;", later[index], chunk.spec_count,
                                    chunk.spec_count == 0 ? "" : $sformatf(" with ttw %0d", chunk.ttw))};
      else
        speculated++;
    end
    env.common.info($sformatf("ttw third: destination %0d speculated %0d packets with ttw %0d, destination %0d %0d packets with ttw %0d, and %0d of %0d chunks started after ttw 700 was written speculated with it",
                              first, older[0] == null ? 0 : older[0].spec_count, older[0] == null ? -1 : older[0].ttw,
                              second, older[1] == null ? 0 : older[1].spec_count, older[1] == null ? -1 : older[1].ttw,
                              speculated, count));
    if (missed.len() > 0)
      env.common.fail($sformatf("ttw third: %0d of %0d chunks started with free slots after ttw 700 was written, while chunks with ttw 1024 and 500 held slots, took no slot with ttw 700:%s",
                                count - speculated, count, missed));

    env.sender.nodes[first].grant_hold = 0;
    env.sender.nodes[second].grant_hold = 0;
    env.sender.release_grants(first, 0, 0);
    env.sender.release_grants(second, 0, 1);
    wait_drained(4000, "ttw third");
    foreach (later[index])
      env.sender.nodes[later[index]].wait_override = -1;
  endtask

  // a reserve flit lost by the reserving node while its class never gets a pick. With class 0 over the
  // others (class_policy 1) and nmin 24, eight destinations of class 0 each keep two 23-packet plain
  // messages not yet sent, so that class 0 takes a decision in every cycle. A 30-packet message to each
  // of destinations 30 to 59, ten in each of classes 1, 2 and 3, so that they hold entries 0 to 9 of
  // each of the other class windows, then reserves and speculates (30 of the 32 slots), and each node
  // ignores that first reserve flit. No chunk has a grant, so each reserve
  // flit must leave again with the same chunk number 8192 cycles after the first,
  // and up to 4300 cycles later, plus the cycles that a reserve flit waits for a channel 0 credit (the
  // interface, section Sending a message). The cycles without a channel 0 credit are added to the bound.
  task automatic rule_busy_resend();
    localparam int PER_CLASS = 10;
    int targets[3 * PER_CLASS];
    int senders[$];
    int pushed[$];
    tb_destination nodes[3 * PER_CLASS];
    tb_chunk chunks[3 * PER_CLASS];
    int first_sent[3 * PER_CLASS];
    int limit[3 * PER_CLASS];
    bit repeated[3 * PER_CLASS];
    bit all_repeated;
    int origin;
    int waited;
    int stalled = 0;
    int class0_start;
    int class0_cycles;
    int class0_decisions;
    bit seen;
    bit waiting;
    rule_start("busy_resend", 1);
    configure(REG_NMAX, 64);
    configure(REG_NMIN, 24);
    configure(REG_CLASS_POLICY, 1);
    for (int index = 0; index < 8; index++) begin
      senders.push_back(remote(100 + index));
      pushed.push_back(0);
    end
    foreach (targets[index]) begin
      targets[index] = remote(30 + index);
      nodes[index] = env.sender.nodes[targets[index]];
      nodes[index].reserve_drops = 1;
      nodes[index].wait_override = 0;
      repeated[index] = 0;
    end

    origin = env.common.now;
    while (env.common.now < origin + 100)
      queued_step(senders, pushed, 23, 2);
    // PER_CLASS chunks in each of the class windows 1 to 3, two cycles apart, so that they hold that
    // many entries of each window
    foreach (targets[index]) begin
      push(targets[index], index / PER_CLASS + 1, 30);
      queued_step(senders, pushed, 23, 2);
      queued_step(senders, pushed, 23, 2);
    end
    waited = 0;
    do begin
      seen = 1;
      foreach (nodes[index])
        if (nodes[index].last_chunk == null || !nodes[index].last_chunk.reserve_seen)
          seen = 0;
      if (!seen) begin
        queued_step(senders, pushed, 23, 2);
        waited++;
      end
    end while (!seen && waited < 2000);
    if (!seen)
      env.common.fail($sformatf("busy resend: no reserve flit to each of destinations %0d to %0d within 2000 cycles of their messages",
                                targets[0], targets[3 * PER_CLASS - 1]));
    else begin
      foreach (nodes[index]) begin
        chunks[index] = nodes[index].last_chunk;
        first_sent[index] = chunks[index].reserve_edge;
        limit[index] = first_sent[index] + RESERVE_TIMEOUT + 4300;
        env.common.info($sformatf("busy resend: reserve flit of %s left at cycle %0d and was ignored, repeat due by cycle %0d",
                                  chunks[index].describe(), first_sent[index], limit[index]));
      end
      class0_start = env.common.now;
      class0_decisions = env.sender.class_decisions[0];
      do begin
        waiting = 0;
        foreach (chunks[index])
          if (chunks[index].reserve_edge == first_sent[index] && env.common.now <= limit[index] + stalled)
            waiting = 1;
        if (waiting) begin
          queued_step(senders, pushed, 23, 2);
          if (env.link.engine_view(0) <= 0)
            stalled++;
        end
      end while (waiting);
      class0_cycles = env.common.now - class0_start;
      class0_decisions = env.sender.class_decisions[0] - class0_decisions;
      env.common.info($sformatf("busy resend: class 0 took %0d decisions in %0d cycles, %0d cycles without a channel 0 credit",
                                class0_decisions, class0_cycles, stalled));
      foreach (chunks[index]) begin
        repeated[index] = chunks[index].reserve_edge != first_sent[index];
        if (repeated[index])
          env.common.info($sformatf("busy resend: %s (%0d speculative decisions) sent its reserve flit again at cycle %0d, %0d cycles after the first",
                                    chunks[index].describe(), chunks[index].spec_count, chunks[index].reserve_edge,
                                    chunks[index].reserve_edge - first_sent[index]));
        else
          env.common.fail($sformatf("busy resend: %s, without a grant, sent no reserve flit again within %0d cycles of the first at cycle %0d (8192 + 4300, and %0d cycles without a channel 0 credit), while class 0 took %0d decisions in %0d cycles",
                                    chunks[index].describe(), RESERVE_TIMEOUT + 4300 + stalled, first_sent[index], stalled,
                                    class0_decisions, class0_cycles));
      end
    end

    // the class 0 traffic stops; the chunks drain once granted
    foreach (senders[index])
      wait_delivered(senders[index], 4000);
    all_repeated = 1;
    foreach (repeated[index])
      if (!repeated[index])
        all_repeated = 0;
    if (all_repeated)
      wait_drained(4000, "busy resend");
    foreach (nodes[index])
      nodes[index].wait_override = -1;
  endtask

  // the class share under class_policy 7 while destination 77's plain train alternates between
  // classes 2 and 3 (the interface, section Configuration registers; the specification, sections Dispatch
  // and Class select). nmin is 4095, so every message is plain, and tx_ready is high throughout. From
  // cycle 0 a descriptor is queued behind the one offered, so that each is offered as soon as the one
  // before is taken: three one-packet messages to destination 77 in class 3, six 150-packet messages to
  // destinations 100 to 105 in class 3, and then 600 one-packet messages to destination 77 in classes 2
  // and 3 in turn. From cycle 180, 24 messages of 150 packets to destinations 20 to 43 (eight each in
  // classes 0, 1 and 2) are offered among destination 77's. Classes 0, 1 and 2 have priority and always
  // have a message to send, so over the 1,000 cycles that begin 200 cycles after the last of the 24 is
  // taken each must take about a third of the decisions, at least 300, and class 3 takes what they leave.
  // A train follower of class 2 that waits for a class 3 segment must not hold class 2 back.
  task automatic rule_follower_class_share();
    localparam int INSERT_CYCLE = 180;
    localparam int COUNT_DELAY = 200;
    localparam int COUNT_CYCLES = 1000;
    localparam int SHARE = 300;
    int train = remote(77);
    int destinations[$];
    int classes[$];
    int sizes[$];
    int long_messages[$];
    int next = 0;
    int next_long = 0;
    int offered = 0;
    int last_long = -1;
    int taken_first;
    int count_from = -1;
    int class_start[4];
    int counted[4];
    int total = 0;
    bit counted_all = 0;
    string missed = "";
    rule_start("follower_class_share", 0);
    configure(REG_NMIN, 4095);
    configure(REG_CLASS_POLICY, 7);
    for (int index = 0; index < 3; index++) begin
      destinations.push_back(train);
      classes.push_back(3);
      sizes.push_back(1);
    end
    for (int index = 0; index < 6; index++) begin
      destinations.push_back(remote(100 + index));
      classes.push_back(3);
      sizes.push_back(150);
    end
    for (int index = 0; index < 600; index++) begin
      destinations.push_back(train);
      classes.push_back(index % 2 == 0 ? 2 : 3);
      sizes.push_back(1);
    end
    for (int index = 0; index < 24; index++)
      long_messages.push_back(remote(20 + index));
    taken_first = env.descriptors;

    // the offer, with the count inside it
    for (int cycle = 0; !counted_all || next < destinations.size(); cycle++) begin
      if (env.host.pending.size() == 0) begin
        if (cycle >= INSERT_CYCLE && next_long < long_messages.size()) begin
          push(long_messages[next_long], next_long / 8, 150);
          next_long++;
          offered++;
          if (next_long == long_messages.size())
            last_long = offered;
        end else if (next < destinations.size()) begin
          push(destinations[next], classes[next], sizes[next]);
          next++;
          offered++;
        end
      end
      if (count_from < 0 && last_long > 0 && env.descriptors - taken_first >= last_long) begin
        count_from = cycle + COUNT_DELAY;
        env.common.info($sformatf("follower class share: the last of the 24 messages of classes 0 to 2 taken at cycle %0d of the offer, decisions counted from cycle %0d",
                                  cycle, count_from));
      end
      if (count_from >= 0 && cycle == count_from)
        foreach (class_start[traffic_class])
          class_start[traffic_class] = env.sender.class_decisions[traffic_class];
      if (count_from >= 0 && cycle == count_from + COUNT_CYCLES) begin
        foreach (counted[traffic_class]) begin
          counted[traffic_class] = env.sender.class_decisions[traffic_class] - class_start[traffic_class];
          total += counted[traffic_class];
        end
        counted_all = 1;
      end
      if (count_from < 0 && cycle >= 20000) begin
        env.common.fail($sformatf("follower class share: the 24 messages of classes 0 to 2 were not all taken within %0d cycles",
                                  cycle));
        break;
      end
      tick();
    end
    env.common.info($sformatf("decisions by class under class_policy 7, destination %0d's train in classes 2 and 3: %0d, %0d, %0d and %0d of %0d decisions in %0d cycles for classes 0, 1, 2 and 3",
                              train, counted[0], counted[1], counted[2], counted[3], total, COUNT_CYCLES));
    for (int traffic_class = 0; traffic_class < 3; traffic_class++)
      if (counted[traffic_class] < SHARE)
        missed = {missed, $sformatf(" class %0d: %0d;", traffic_class, counted[traffic_class])};
    if (missed.len() > 0)
      env.common.fail($sformatf("classes 0, 1 and 2 have priority under class_policy 7 and a message to send, but do not each take %0d of %0d decisions:%s",
                                SHARE, COUNT_CYCLES, missed));

    // about 4,500 packets of the 24 and the six, and destination 77's messages behind them
    wait_drained(30000, "follower class share");
  endtask

  // an urgent speculative decision behind a train follower in its class's candidate buffer. With
  // class_policy 0 and nmin 64, plain messages of 63 packets keep classes 0 and 1 busy and fill the
  // class 3 window beside destination 90, whose 1-packet and 8-packet plain messages of class 3 make it
  // the train, so that class 3's round robin picks its packets WINDOW_DEPTH picks apart. Its next
  // message, one packet of class 2, is handed into class window 2 once the 8-packet message is at its
  // last packet, and its decision waits at the head of class 2's buffer until that last packet has
  // left class 3's buffer (the specification, section Dispatch). Two 64-packet messages of class 2, whose
  // grants are held, start to speculate just before the hand-in, so that one of their decisions is
  // picked behind the follower. Once class 2 has sent nothing for six cycles, both grants are released
  // with wait 0.
  //
  // A speculative decision that waits in the candidate buffer when its grant stops speculation is
  // marked urgent, and the arbiter serves its class ahead of the others and of replays (the
  // specification, sections Speculation and replay and Class select). The stop, and with it the mark,
  // comes within eight cycles of the grant's acceptance. With tx_ready high, the mark takes a cycle to
  // reach the arbiter, only the other entry of its buffer and the three decisions past the arbiter (two
  // skid entries and the output register) can be ahead of it, one leaving a cycle, and it takes two
  // cycles from the arbiter to tx_data. That is seven cycles, so the case allows eight from the mark,
  // and every speculative decision of the chunk must leave within 16 cycles of the grant's acceptance.
  task automatic rule_urgent_behind_follower();
    localparam int TRAIN_SIZE = 8;
    localparam int SPECULATING = 2;
    localparam int LEAD = 24;
    localparam int SILENT = 6;
    localparam int LIMIT = 8 + 8;
    int follower = remote(90);
    int speculating[$];
    tb_chunk chunks[$];
    tb_destination node = env.sender.nodes[follower];
    int last_class2 = -1;
    int seen;
    int reserved;
    int period;
    int origin;
    int worst = -1;
    int worst_destination = -1;
    string late = "";
    rule_start("urgent_behind_follower", 1);
    configure(REG_NMIN, 64);
    configure(REG_CLASS_POLICY, 0);
    for (int index = 0; index < SPECULATING; index++) begin
      speculating.push_back(remote(8'h50 + index));
      env.sender.nodes[speculating[index]].grant_hold = 1;
    end

    // the follower's destination first, so that it holds an entry of class window 3
    push(follower, 3, 1);
    push(follower, 3, TRAIN_SIZE);
    push(follower, 2, 1);
    for (int index = 0; index < WINDOW_DEPTH - 1; index++)
      push(remote(8'h60 + index), 3, 63);
    for (int index = 0; index < 8; index++) begin
      push(remote(8'h20 + index), 0, 63);
      push(remote(8'h30 + index), 1, 63);
    end

    // the speculating messages are offered so that their first picks come a few cycles before the
    // pick of packet 6 of the train's message, which hands the follower in. The period of destination
    // 90's picks is taken from the departures of its packets 4 and 5.
    origin = env.common.now;
    while (node.fresh_message < 1 || (node.fresh_message == 1 && node.fresh_index < TRAIN_SIZE - 3)) begin
      tick();
      if (env.common.now > origin + 200 * WINDOW_DEPTH) begin
        env.common.fail($sformatf("urgent behind follower: destination %0d sent %0d packets of its %0d-packet message in %0d cycles",
                                  follower, node.fresh_index, TRAIN_SIZE, 200 * WINDOW_DEPTH));
        break;
      end
    end
    period = env.common.now;
    while (node.fresh_message == 1 && node.fresh_index < TRAIN_SIZE - 2)
      tick();
    period = env.common.now - period;
    origin = env.common.now;
    while (env.common.now < origin + period - LEAD && node.fresh_message == 1 && node.fresh_index < TRAIN_SIZE - 1)
      tick();
    foreach (speculating[index])
      push(speculating[index], 2, 64);
    seen = env.sender.class_decisions[2];
    env.common.info($sformatf("urgent behind follower: destination %0d's packets %0d cycles apart, speculating messages offered at cycle %0d",
                              follower, period, env.common.now));

    // the grants are released once class 2, after its first speculative decisions, has sent nothing for
    // SILENT cycles, or else when the train's last class 3 packet leaves
    while (node.fresh_message < 2) begin
      tick();
      if (env.sender.class_decisions[2] != seen) begin
        seen = env.sender.class_decisions[2];
        last_class2 = env.common.now;
      end
      reserved = 0;
      foreach (speculating[index])
        if (env.sender.nodes[speculating[index]].held.size() > 0)
          reserved++;
      if (reserved == SPECULATING && last_class2 >= 0 && env.common.now - last_class2 >= SILENT)
        break;
    end
    if (node.fresh_message < 2)
      env.common.info($sformatf("urgent behind follower: no class 2 decision since cycle %0d, grants released at cycle %0d, %0d of %0d packets of destination %0d's class 3 message sent",
                                last_class2, env.common.now, node.fresh_index, TRAIN_SIZE, follower));
    else
      env.common.info($sformatf("urgent behind follower: class 2 was not seen silent before the last class 3 packet of destination %0d left, grants released at cycle %0d",
                                follower, env.common.now));

    // grants for every held chunk
    foreach (speculating[index]) begin
      tb_destination holder = env.sender.nodes[speculating[index]];
      holder.grant_hold = 0;
      if (holder.held.size() > 0)
        chunks.push_back(holder.held[0]);
      env.sender.release_grants(speculating[index], 0, 0);
    end
    origin = env.common.now;
    while (env.common.now < origin + 400 && node.fresh_message < 3)
      tick();
    tick(100);
    foreach (chunks[index]) begin
      int last_after = -1;
      for (int offset = 0; offset < chunks[index].spec_count; offset++)
        if (chunks[index].granted && chunks[index].spec_edge[offset] > chunks[index].grant_edge &&
            chunks[index].spec_edge[offset] - chunks[index].grant_edge > last_after)
          last_after = chunks[index].spec_edge[offset] - chunks[index].grant_edge;
      if (last_after > worst) begin
        worst = last_after;
        worst_destination = chunks[index].destination;
      end
      if (last_after > LIMIT)
        late = {late, $sformatf(" %s granted at cycle %0d: %0d cycles;", chunks[index].describe(),
                                chunks[index].grant_edge, last_after)};
    end
    env.common.info($sformatf("urgent speculative decision behind a train follower: %0d chunks granted, the last speculative decision after a grant left %0d cycles after it (destination %0d), limit %0d",
                              chunks.size(), worst, worst_destination, LIMIT));
    if (chunks.size() == 0)
      env.common.fail("urgent behind follower: no speculating chunk had its grant held");
    if (late.len() > 0)
      env.common.fail($sformatf("speculative decisions chosen before their grant left more than %0d cycles after its acceptance, with tx_ready high:%s",
                                LIMIT, late));
    wait_drained(20000, "urgent behind follower");
  endtask

  // one-packet plain messages offered in every cycle with tx_ready high and nmin at its reset value,
  // as in one_destination_intake. Cycles 0 to 499 alternate between destination 40 in class 0 and
  // destination 41 in classes 1 and 3 in turn, and from cycle 500 to 3,499 only destination 41's
  // messages are offered, in classes 1 and 3 in turn. By cycle 2,500 the plain train must serve
  // destination 41 alone, so over cycles 2,500 to 3,499 the engine must take one descriptor and one
  // decision in every cycle (requirements, Function; the specification, section Dispatch).
  task automatic rule_class_change_intake();
    localparam int SWITCH_CYCLE = 500;
    localparam int OFFER_CYCLES = 3500;
    localparam int COUNT_FROM = 2500;
    int first = remote(40);
    int second = remote(41);
    int offered = 0;
    int turn = 0;
    int taken_first;
    int taken_before;
    int decided_before;
    int taken;
    int decided;
    int counted = OFFER_CYCLES - COUNT_FROM;
    rule_start("class_change_intake", 0);
    taken_first = env.descriptors;
    for (int cycle = 0; cycle < OFFER_CYCLES; cycle++) begin
      if (cycle == COUNT_FROM) begin
        taken_before = env.descriptors;
        decided_before = env.transmits;
      end
      // the next descriptor is queued behind the one offered, so that desc_valid never drops
      if (env.host.pending.size() == 0) begin
        if (cycle < SWITCH_CYCLE && offered % 2 == 0)
          push(first, 0, 1);
        else begin
          push(second, turn % 2 == 0 ? 1 : 3, 1);
          turn++;
        end
        offered++;
      end
      tick();
    end
    taken = env.descriptors - taken_before;
    decided = env.transmits - decided_before;
    env.common.info($sformatf("descriptor intake to destination %0d in classes 1 and 3 after destinations %0d and %0d in turn: %0d descriptors and %0d decisions in %0d cycles (cycles %0d to %0d), %0.3f and %0.3f a cycle",
                              second, first, second, taken, decided, counted, COUNT_FROM, OFFER_CYCLES - 1,
                              real'(taken) / real'(counted), real'(decided) / real'(counted)));
    if (taken < counted || decided < counted)
      env.common.fail($sformatf("one-packet messages to destination %0d in classes 1 and 3 in turn: %0d descriptors and %0d decisions in %0d cycles, not one a cycle",
                                second, taken, decided, counted));
    wait_drained(20 * (env.descriptors - taken_first + 2) + 200, "class change intake");
  endtask

  // one-packet plain messages offered in every cycle with tx_ready high, to destinations 40 and 41 in
  // turn, 40's in classes 1 and 3 in turn and 41's in classes 2 and 0 in turn, so that each message
  // changes both the destination and the class. Every descriptor offered from cycle 500 to 2,999 must be
  // taken (requirements, Function); the rate over the last 500 cycles is shown too.
  task automatic rule_pair_classes_intake();
    localparam int OFFER_CYCLES = 3000;
    localparam int COUNT_FROM = 500;
    localparam int LAST_FROM = 2500;
    int pair[2];
    int pair_classes[4] = '{1, 2, 3, 0};
    int offered = 0;
    int taken_first;
    int taken_before;
    int last_before;
    int taken;
    int last_taken;
    int counted = OFFER_CYCLES - COUNT_FROM;
    pair[0] = remote(40);
    pair[1] = remote(41);
    rule_start("pair_classes_intake", 0);
    taken_first = env.descriptors;
    for (int cycle = 0; cycle < OFFER_CYCLES; cycle++) begin
      if (cycle == COUNT_FROM)
        taken_before = env.descriptors;
      if (cycle == LAST_FROM)
        last_before = env.descriptors;
      if (env.host.pending.size() == 0) begin
        push(pair[offered % 2], pair_classes[offered % 4], 1);
        offered++;
      end
      tick();
    end
    taken = env.descriptors - taken_before;
    last_taken = env.descriptors - last_before;
    env.common.info($sformatf("descriptor intake to destinations %0d (classes 1 and 3) and %0d (classes 2 and 0) in turn: %0d descriptors taken in %0d cycles (cycles %0d to %0d), %0.3f a cycle; %0.3f a cycle over cycles %0d to %0d",
                              pair[0], pair[1], taken, counted, COUNT_FROM, OFFER_CYCLES - 1,
                              real'(taken) / real'(counted), real'(last_taken) / real'(OFFER_CYCLES - LAST_FROM),
                              LAST_FROM, OFFER_CYCLES - 1));
    if (taken < counted)
      env.common.fail($sformatf("one-packet messages to destinations %0d and %0d in turn, with the class changing at every message: %0d descriptors taken in %0d cycles",
                                pair[0], pair[1], taken, counted));
    wait_drained(20 * (env.descriptors - taken_first + 2) + 200, "pair classes intake");
  endtask

  // one-packet plain messages offered in every cycle with tx_ready high, to destinations drawn at
  // random from 1 to 239, in classes 1, 2, 3, 0 and so on in turn. Each sequence starts from a core
  // reset with a seed of its own, so that it repeats, and every descriptor offered from cycle 500 to
  // 2,999 must be taken (requirements, Function). Seeds 1, 3, 9 and 47 are sequences in which the
  // engine was seen to refuse descriptors. +random_intake_seed=N runs the sequence of seed N alone.
  task automatic rule_random_intake();
    localparam int OFFER_CYCLES = 3000;
    localparam int COUNT_FROM = 500;
    int seeds[$] = '{1, 3, 4, 5, 6, 9, 10, 47};
    int counted = OFFER_CYCLES - COUNT_FROM;
    int chosen;
    string missed = "";
    if ($value$plusargs("random_intake_seed=%d", chosen)) begin
      seeds.delete();
      seeds.push_back(chosen);
    end
    foreach (seeds[position]) begin
      int offered = 0;
      int taken_first;
      int taken_before;
      int taken;
      rule_start("random_intake", 0, seeds[position]);
      taken_first = env.descriptors;
      for (int cycle = 0; cycle < OFFER_CYCLES; cycle++) begin
        if (cycle == COUNT_FROM)
          taken_before = env.descriptors;
        if (env.host.pending.size() == 0) begin
          int destination = remote(env.random.range(1, 239));
          push(destination, (offered + 1) % 4, 1);
          offered++;
        end
        tick();
      end
      taken = env.descriptors - taken_before;
      env.common.info($sformatf("descriptor intake to random destinations, seed %0d: %0d descriptors taken in %0d cycles (cycles %0d to %0d), %0.4f a cycle",
                                seeds[position], taken, counted, COUNT_FROM, OFFER_CYCLES - 1,
                                real'(taken) / real'(counted)));
      if (taken < counted)
        missed = {missed, $sformatf(" seed %0d: %0d of %0d;", seeds[position], taken, counted)};
      wait_drained(20 * (env.descriptors - taken_first + 2) + 200, $sformatf("random intake, seed %0d", seeds[position]));
    end
    if (missed.len() > 0)
      env.common.fail({"one-packet messages to random destinations not taken at one descriptor a cycle:", missed});
  endtask

  task automatic rule_cases(string only);
    int cycles = 6000;
    int percent = 4;
    int case_seed = 6;
    void'($value$plusargs("overfull_cycles=%d", cycles));
    void'($value$plusargs("overfull_percent=%d", percent));
    void'($value$plusargs("overfull_seed=%d", case_seed));
    // back_to_back holds the sizes of back_to_back_long, which runs only by name.
    if (only == "all" || only == "back_to_back")
      rule_back_to_back(0);
    if (only == "all" || only == "back_to_back_classes")
      rule_back_to_back(0, 1);
    if (only == "all" || only == "one_destination_intake")
      rule_one_destination_intake();
    if (only == "back_to_back_long")
      rule_back_to_back(1);
    if (only == "all" || only == "ttw_rewrite")
      rule_ttw_rewrite();
    if (only == "all" || only == "parked_start")
      rule_parked_start();
    if (only == "all" || only == "overfull_window")
      rule_overfull_window(cycles, percent, case_seed);
    if (only == "held_reserve")
      rule_held_reserve(0);
    if (only == "all" || only == "resident_reserve")
      rule_held_reserve(1);
    if (only == "all" || only == "evicted_start")
      rule_evicted_start();
    if (only == "all" || only == "ttw_third")
      rule_ttw_third();
    if (only == "all" || only == "busy_resend")
      rule_busy_resend();
    if (only == "all" || only == "follower_class_share")
      rule_follower_class_share();
    if (only == "all" || only == "urgent_behind_follower")
      rule_urgent_behind_follower();
    if (only == "all" || only == "class_change_intake")
      rule_class_change_intake();
    if (only == "all" || only == "pair_classes_intake")
      rule_pair_classes_intake();
    if (only == "all" || only == "random_intake")
      rule_random_intake();
  endtask
