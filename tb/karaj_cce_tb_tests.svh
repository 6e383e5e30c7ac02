  // sustained workload: single-packet messages to every destination, word partners, the onset of
  // speculation with an ack in about every cycle, then hot-spot and background traffic
  task automatic test_workload();
    int start_ns;
    int end_ns;
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    env.filler = 1;
    env.filler_node = 3;
    env.filler_reserve_percent = 60;

    // single-packet messages to all destinations at full rate
    for (int index = 0; index < 1400; index++) begin
      int node;
      node = (index * 7) % 255;
      if (node >= 8'h2c)
        node++;
      push(node, index % 4, 1);
    end
    tick(100);
    env.open_window(1);
    tick(1100);
    env.close_window("single-packet");
    while (!env.host.empty())
      tick();

    // destinations 2k and 2k+1 alternating every cycle
    for (int pair = 60; pair < 68; pair++)
      for (int index = 0; index < 60; index++)
        push(2 * pair + index % 2, pair % 4, 1 + index % 3);
    wait_drained(3000, "word partners");

    // reservation round trip over 400 cycles; the hot-spot nodes grant late and drop a quarter
    set_remote(400, 60, 120, 60, 2);
    for (int node = 0; node < 256; node++)
      env.sender.nodes[node].spec_jitter = 8;
    for (int node = 8'hf0; node < 8'hf2; node++) begin
      env.sender.nodes[node].extra_load = 40;
      env.sender.nodes[node].drop_percent = 25;
    end

    // onset: 96 chunks of 16 packets start at once, so that speculative packets and their acks fill
    // the links; single-packet messages fill the gaps
    wait_quiet_end(-30);
    for (int index = 0; index < 96; index++)
      push(remote(16 + 2 * index), index % 4, 16);
    for (int index = 0; index < 100; index++) begin
      int traffic_class = env.random.below(4);
      push(remote(17 + 2 * env.random.below(96)), traffic_class, 1);
    end
    env.host.gap_percent = 80;
    env.filler_reserve_percent = 25;
    wait_quiet_end(100);
    start_ns = int'($realtime);
    env.open_window(0);
    tick(900);
    env.close_window("speculation onset");
    env.host.gap_percent = 0;
    while (env.sender.undelivered() > 50)
      tick();

    // hot-spot and background in all classes
    push_workload(1400, 8'hf0);
    tick(100);
    env.open_window(1);
    tick(1100);
    env.close_window("hot-spot and background");
    end_ns = int'($realtime);
    env.host.pending.delete();
    env.filler = 0;

    $display("FIGURE desc_rate_pct %0d", env.figure_desc);
    $display("FIGURE ctl_rate_pct %0d", env.figure_ctl);
    $display("FIGURE tx_rate_pct %0d", env.figure_tx);
    $display("FIGURE full_rate_start_ns %0d", start_ns);
    $display("FIGURE full_rate_end_ns %0d", end_ns);
    if (env.figure_desc < 100 || env.figure_ctl < 100 || env.figure_tx < 100)
      env.common.fail($sformatf("rates below 100 percent: descriptors %0d, control %0d, decisions %0d",
                                env.figure_desc, env.figure_ctl, env.figure_tx));
    finish_run();
  endtask

  // all slots filled, grant to decision bound, class windows full of far granted starts and of sending queues
  task automatic test_grant_window();
    int low_run = 0;
    int nodes[$];
    tb_chunk chunk;
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    set_remote(40, 4, 30, 10, 0);

    // fill every slot with desc_valid held high and tx_ready low
    env.tx_ready_percent = 0;
    for (int index = 0; index < 1300; index++)
      push_any(0, 256, 1, 3);
    while (low_run < 64) begin
      tick();
      low_run = env.desc_ready === 1'b1 ? 0 : low_run + 1;
      if (env.host.pending.size() == 0) begin
        env.common.fail("the engine took 1300 descriptors while no decision was taken");
        tick();
      end
    end
    env.common.info($sformatf("the engine holds %0d descriptors with tx_ready low", env.descriptors));
    env.host.pending.delete();
    env.tx_ready_percent = 100;
    wait_drained(6000, "slot fill");
    wait_quiet_end();

    // wait-0 grant on an idle engine
    configure(REG_SPEC_ENABLE, 0);
    env.sender.nodes[8'h41].grant_hold = 1;
    push(8'h41, 0, 8);
    wait_held(8'h41, 1);
    tick(30);
    env.sender.nodes[8'h41].held[0].probe_limit = 11;
    env.sender.release_grants(8'h41, 0, 0);
    wait_delivered(8'h41, 200);

    // wait-0 grant after a nack, so that the first decision is a replay
    configure(REG_SPEC_ENABLE, 1);
    env.sender.nodes[8'h42].grant_hold = 1;
    env.sender.nodes[8'h42].drop_mask = 16'h0004;
    env.sender.nodes[8'h42].drop_mask_nack = 1;
    push(8'h42, 1, 12);
    wait_held(8'h42, 1);
    chunk = env.sender.nodes[8'h42].held[0];
    while (chunk.spec_count < 3)
      tick();
    tick(200);
    chunk.probe_limit = 11;
    env.sender.release_grants(8'h42, 0, 0);
    wait_delivered(8'h42, 300);

    // back-to-back grants fill class 2 with starts 20,000 cycles away
    configure(REG_SPEC_ENABLE, 0);
    for (int index = 0; index < 28; index++) begin
      int node = 8'h80 + index;
      nodes.push_back(node);
      env.sender.nodes[node].grant_hold = 1;
      push(node, 2, 8);
    end
    foreach (nodes[index])
      wait_held(nodes[index], 1);
    tick(20);
    foreach (nodes[index])
      env.sender.release_grants(nodes[index], 20000, 0);
    tick(80);

    // a one-packet message to an idle destination of that class goes out at once
    push_prompt(8'h50, 2, 1, 200);
    push_prompt(8'h51, 2, 3, 200);
    wait_delivered(8'h50, 400);
    wait_delivered(8'h51, 400);

    // wait-0 grant with the class window full
    env.sender.nodes[8'h52].grant_hold = 1;
    push(8'h52, 2, 8);
    wait_held(8'h52, 1);
    tick(30);
    env.sender.nodes[8'h52].held[0].probe_limit = 11;
    env.sender.release_grants(8'h52, 0, 0);
    wait_delivered(8'h52, 200);

    // two grants for that class in consecutive cycles, both become selectable
    env.sender.nodes[8'h53].grant_hold = 1;
    env.sender.nodes[8'h54].grant_hold = 1;
    push(8'h53, 2, 8);
    push(8'h54, 2, 8);
    wait_held(8'h53, 1);
    wait_held(8'h54, 1);
    tick(30);
    env.sender.release_grants(8'h53, 0, 0);
    tick();
    env.sender.release_grants(8'h54, 0, 0);
    wait_delivered(8'h53, 200);
    wait_delivered(8'h54, 200);

    // a chunk without a grant for 8192 cycles sends its reserve flit again; both grants come, the second
    // is stale
    env.sender.nodes[8'h61].grant_hold = 1;
    push(8'h61, 1, 8);
    wait_held(8'h61, 1);
    wait_held(8'h61, 2, RESERVE_TIMEOUT + 1000);
    env.sender.nodes[8'h61].grant_hold = 0;
    env.sender.release_grants(8'h61, 0, 0);
    wait_delivered(8'h61, 300);
    if (env.sender.repeated_count == 0)
      env.common.fail("no reserve flit was sent again");

    foreach (nodes[index])
      env.sender.nodes[nodes[index]].grant_hold = 0;

    // class 1 full of granted queues, eleven near starts and one far start, which takes each place in
    // the order of the grants in turn: a further grant evicts the latest start, so that every near
    // start stays resident and is sent at its start time
    configure(REG_SPEC_ENABLE, 0);
    nodes.delete();
    for (int index = 0; index < 13; index++)
      nodes.push_back(8'ha0 + index);
    for (int round = 0; round < 12; round++) begin
      foreach (nodes[index]) begin
        env.sender.nodes[nodes[index]].grant_hold = 1;
        push(nodes[index], 1, 6);
      end
      foreach (nodes[index])
        wait_held(nodes[index], 1);
      tick(20);
      foreach (nodes[index]) begin
        int wait_cycles = index == round ? 300 : (index == 12 ? 120 : 200);
        chunk = env.sender.nodes[nodes[index]].held[0];
        if (index != round)
          chunk.probe_limit = wait_cycles + 2 + 24;
        env.sender.nodes[nodes[index]].grant_hold = 0;
        env.sender.release_grants(nodes[index], wait_cycles, 0);
        tick(index == 11 ? 20 : 1);
      end
      foreach (nodes[index])
        wait_delivered(nodes[index], 3000);
    end

    // class 0 full of started queues, entry 3 reserved for the next message of a queue whose one-packet
    // message has ended; a stream of grants in other classes holds that handoff back at S0, and the
    // last grant of the stream, for a thirteenth class 0 queue, must evict a sending entry, never the
    // reserved one
    configure(REG_NMIN, 1);
    nodes.delete();
    for (int index = 0; index < 12; index++) begin
      int node = 8'hd0 + index;
      nodes.push_back(node);
      env.sender.nodes[node].grant_hold = 1;
      push(node, 0, index == 8 ? 1 : 16);
      if (index == 8)
        push(node, 0, 1);
    end
    env.sender.nodes[8'hdc].grant_hold = 1;
    push(8'hdc, 0, 4);
    for (int index = 0; index < 30; index++) begin
      env.sender.nodes[8'he0 + index].grant_hold = 1;
      push(8'he0 + index, 1 + index % 3, 2);
    end
    foreach (nodes[index])
      wait_held(nodes[index], 1);
    wait_held(8'hdc, 1);
    for (int index = 0; index < 30; index++)
      wait_held(8'he0 + index, 1);
    tick(20);

    // grant inserts take the highest free entry, so the ninth queue lands in entry 3
    env.tx_ready_percent = 0;
    tick(20);
    foreach (nodes[index]) begin
      env.sender.release_grants(nodes[index], 0, 0);
      tick();
    end
    tick(30);
    env.tx_ready_percent = 100;
    for (int index = 0; index < 30; index++)
      env.sender.release_grants(8'he0 + index, 200, index);
    env.sender.release_grants(8'hdc, 0, 30);
    tick(60);
    foreach (nodes[index])
      env.sender.nodes[nodes[index]].grant_hold = 0;
    env.sender.nodes[8'hdc].grant_hold = 0;
    for (int index = 0; index < 30; index++)
      env.sender.nodes[8'he0 + index].grant_hold = 0;
    env.sender.release_grants(nodes[8], 0, 0);
    foreach (nodes[index])
      wait_delivered(nodes[index], 3000);
    wait_delivered(8'hdc, 3000);
    configure(REG_NMIN, 4);
    finish_run();
  endtask

  // nmin, nmax and chunk splits, and every configuration register
  task automatic test_chunking();
    int earlier[4];
    int total;
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    set_remote(80, 10, 40, 10, 10);
    for (int index = 0; index < 200; index++)
      push_random(16, 200, 0, 3);
    wait_quiet_end();

    // default nmin 4 and nmax 16
    push(8'h31, 0, 3);
    push(8'h31, 0, 4);
    push(8'h31, 0, 17);
    push(8'h31, 0, 1);
    push(8'h31, 0, 37);
    push(8'h31, 0, 16);
    push(8'h32, 1, 5);
    push(8'h32, 1, 2);
    push(8'h32, 1, 33);
    for (int index = 0; index < 60; index++)
      push_random(64, 64, 40, 40);
    wait_drained(6000, "default chunking");

    // nmin 6, nmax 5
    configure(REG_NMIN, 6);
    configure(REG_NMAX, 5);
    configure(REG_TTW, 300);
    push(8'h33, 2, 5);
    push(8'h33, 2, 6);
    push(8'h33, 2, 13);
    push(8'h33, 2, 11);
    push(8'h33, 2, 1);
    for (int index = 0; index < 40; index++)
      push_random(64, 64, 50, 20);
    wait_drained(6000, "nmin 6 nmax 5");

    // nmax 0 reads as 64, speculation stops at 16 tags
    configure(REG_NMIN, 4);
    configure(REG_NMAX, 0);
    push(8'h34, 3, 100);
    push(8'h34, 3, 64);
    push(8'h35, 0, 65);
    wait_drained(6000, "nmax 64");

    // nmax 1 and nmin 1
    configure(REG_NMAX, 1);
    configure(REG_NMIN, 1);
    push(8'h36, 1, 1);
    push(8'h36, 1, 3);
    push(8'h36, 1, 2);
    wait_drained(6000, "nmax 1");

    // nmin 0 reserves every message
    configure(REG_NMAX, 16);
    configure(REG_NMIN, 0);
    push(8'h37, 2, 1);
    push(8'h37, 2, 2);
    wait_drained(3000, "nmin 0");

    // nmin 4095 sends every message without reservation
    configure(REG_NMIN, 4095);
    push(8'h38, 3, 200);
    push(8'h39, 0, 20);
    wait_drained(3000, "nmin 4095");

    // speculation disabled, then the largest time-to-wait
    configure(REG_NMIN, 4);
    configure(REG_SPEC_ENABLE, 0);
    push(8'h3a, 1, 20);
    push(8'h3a, 1, 5);
    wait_drained(3000, "speculation disabled");
    configure(REG_SPEC_ENABLE, 1);
    configure(REG_TTW, 16'hffff);
    push(8'h3b, 2, 10);
    wait_drained(3000, "largest time-to-wait");

    // class 3 has priority over class 0: long messages without reservation keep both classes busy
    configure(REG_NMIN, 64);
    configure(REG_CLASS_POLICY, 4'b1000);
    env.tx_ready_percent = 0;
    for (int index = 0; index < 6; index++) begin
      push(8'h30 + index, 0, 40);
      push(8'h94 + index, 3, 40);
    end
    while (!env.host.empty())
      tick();
    tick(50);
    foreach (earlier[traffic_class])
      earlier[traffic_class] = env.sender.class_decisions[traffic_class];
    total = env.sender.decisions;
    env.tx_ready_percent = 100;
    while (env.sender.decisions < total + 100)
      tick();
    env.common.info($sformatf("with class 3 first: %0d class 3 and %0d class 0 decisions of 100",
                              env.sender.class_decisions[3] - earlier[3], env.sender.class_decisions[0] - earlier[0]));
    if (env.sender.class_decisions[3] - earlier[3] < 90)
      env.common.fail("class 3 did not take priority over class 0");
    wait_drained(3000, "class priority");
    configure(REG_CLASS_POLICY, 0);
    configure(REG_NMIN, 4);

    // packet time with overhead for granted reservations
    configure(REG_PACKET_TIME, 12'h100);
    for (int index = 0; index < 40; index++)
      remote_reserve(remote(8'h60 + index % 5), index % 4, 1 + index % 9);
    wait_drained(3000, "packet time");
    configure(REG_PACKET_TIME, 12'h4d0);

    // new node identifier; flits to the old one, of unknown types or to a register not listed are dropped
    configure(REG_NODE_ID, 8'h77);
    env.link.push(env.grants.reserve_flit(8'h61, 1, 4, 8'h2c));
    begin
      tb_flit flit;
      flit = new_flit(build_flit(3, 8'h77, 8'h61, 44'h123), ROLE_PLAIN, env.common.epoch);
      env.link.push(flit);
      flit = new_flit(build_flit(12, 8'h77, 8'h61, 44'h456), ROLE_PLAIN, env.common.epoch);
      env.link.push(flit);
    end
    configure(4'd9, 32'h0000_0001);
    for (int index = 0; index < 40; index++) begin
      push_random(64, 64, 40, 30);
      remote_reserve(remote(8'h62 + index % 3), index % 4, 3);
    end
    wait_drained(6000, "node identifier");

    // a configure flit in mid-traffic: chunks already started keep their size and time-to-wait
    set_remote(300, 20, 60, 20, 10);
    for (int index = 0; index < 20; index++)
      push(8'h90 + index, index % 4, 40);
    tick(100);
    configure(REG_NMAX, 8);
    configure(REG_TTW, 500);
    wait_drained(8000, "configuration in mid-traffic");
    finish_run();
  endtask

  // nacks, replay order, late and stale responses, slot exhaustion
  task automatic test_replay();
    tb_chunk chunk;
    int node;
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    set_remote(80, 8, 40, 10, 0);
    wait_quiet_end();

    // grant after the whole chunk, nack on its last speculative packet
    env.sender.nodes[8'h31].grant_hold = 1;
    env.sender.nodes[8'h31].drop_mask = 16'h8000;
    push(8'h31, 0, 16);
    wait_held(8'h31, 1);
    chunk = env.sender.nodes[8'h31].held[0];
    while (chunk.spec_count < 16)
      tick();
    tick(100);
    env.sender.nodes[8'h31].grant_hold = 0;
    env.sender.release_grants(8'h31, 40, 0);
    push(8'h31, 0, 8);
    wait_delivered(8'h31, 1000);

    // a four-packet message completes speculatively before its grant; the next must wait for it
    env.sender.nodes[8'h32].grant_hold = 1;
    push(8'h32, 1, 4);
    push(8'h32, 1, 16);
    wait_held(8'h32, 1);
    tick(300);
    env.sender.nodes[8'h32].grant_hold = 0;
    env.sender.release_grants(8'h32, 100, 0);
    wait_delivered(8'h32, 2000);

    // a nack in the middle stops speculation
    env.sender.nodes[8'h33].grant_hold = 1;
    env.sender.nodes[8'h33].drop_mask = 16'h0020;
    push(8'h33, 2, 16);
    wait_held(8'h33, 1);
    tick(250);
    env.sender.release_grants(8'h33, 20, 0);
    wait_delivered(8'h33, 1000);

    // a silent drop followed by delivered packets
    env.sender.nodes[8'h34].grant_hold = 1;
    env.sender.nodes[8'h34].drop_mask = 16'h0008;
    env.sender.nodes[8'h34].drop_mask_nack = 0;
    push(8'h34, 3, 16);
    wait_held(8'h34, 1);
    tick(250);
    env.sender.release_grants(8'h34, 20, 0);
    wait_delivered(8'h34, 1000);

    // a speculative packet held by tx_ready low when its wait-0 grant arrives, then with a drop
    for (int index = 0; index < 2; index++) begin
      node = 8'h35 + index;
      env.sender.nodes[node].grant_hold = 1;
      if (index == 1) begin
        env.sender.nodes[node].drop_mask = 16'h0004;
        env.sender.nodes[node].drop_mask_nack = 0;
      end
      push(node, index, 12);
      wait_held(node, 1);
      chunk = env.sender.nodes[node].held[0];
      while (chunk.spec_count < 2)
        tick();
      env.tx_ready_percent = 0;
      tick(20);
      env.sender.release_grants(node, 0, 0);
      tick(40);
      env.tx_ready_percent = 100;
      wait_delivered(node, 1000);
    end

    // stale grants: another chunk number, another node, a duplicate after the real grant
    node = 8'h37;
    env.sender.nodes[node].grant_hold = 1;
    push(node, 1, 16);
    wait_held(node, 1);
    chunk = env.sender.nodes[node].held[0];
    begin
      bit [43:0] payload = 0;
      tb_flit flit;
      payload[FLIT_CLASS_LSB +: 2] = 2'd1;
      payload[GRANT_CHUNK_LSB +: 2] = 2'(chunk.chunk_number + 1);
      flit = new_flit(build_flit(int'(FLIT_GRANT), 8'h2c, node, payload), ROLE_PLAIN, env.common.epoch);
      env.link.push(flit);
      payload[GRANT_CHUNK_LSB +: 2] = 2'(chunk.chunk_number);
      flit = new_flit(build_flit(int'(FLIT_GRANT), 8'h2c, node ^ 1, payload), ROLE_PLAIN, env.common.epoch);
      env.link.push(flit);
      tick(60);
      env.sender.release_grants(node, 300, 0);
      while (!chunk.granted)
        tick();
      tick(5);
      flit = new_flit(build_flit(int'(FLIT_GRANT), 8'h2c, node, payload), ROLE_PLAIN, env.common.epoch);
      env.link.push(flit);
    end
    wait_delivered(node, 1500);

    // acks of an old generation and from another node for silently dropped packets
    node = 8'h38;
    env.sender.nodes[node].grant_delay = 300;
    env.sender.nodes[node].drop_mask = 16'h0030;
    env.sender.nodes[node].drop_mask_nack = 0;
    env.sender.nodes[node].stale_ack_mask = 16'h0030;
    push(node, 2, 16);
    wait_delivered(node, 1500);

    // a nack after the grant and before the start time
    node = 8'h39;
    env.sender.nodes[node].grant_delay = 30;
    env.sender.nodes[node].wait_override = 400;
    env.sender.nodes[node].drop_mask = 16'h0040;
    env.sender.nodes[node].ack_delay = 120;
    push(node, 3, 16);
    wait_delivered(node, 1500);

    // acks that arrive after the replay began
    node = 8'h3a;
    env.sender.nodes[node].grant_delay = 20;
    env.sender.nodes[node].wait_override = 0;
    env.sender.nodes[node].ack_delay = 200;
    push(node, 0, 16);
    wait_delivered(node, 1500);

    // a grant and an ack for one destination in consecutive cycles
    node = 8'h3b;
    env.sender.nodes[node].grant_hold = 1;
    env.sender.nodes[node].ack_delay = 150;
    env.sender.nodes[node].ack_jitter = 0;
    push(node, 1, 16);
    wait_held(node, 1);
    chunk = env.sender.nodes[node].held[0];
    while (chunk.spec_count < 1)
      tick();
    env.sender.release_grants(node, 30, chunk.spec_edge[0] + 149 - env.common.now);
    wait_delivered(node, 1500);

    // wait-0 grants after speculation stopped: the rest of the chunk, and the next chunk, must follow
    configure(REG_NMAX, 32);
    for (int round = 0; round < 4; round++) begin
      env.tx_ready_percent = round < 2 ? 100 : 70;
      node = 8'h40 + 2 * round;
      env.sender.nodes[node].grant_hold = 1;
      env.sender.nodes[node].drop_mask = 16'h0004;
      env.sender.nodes[node + 1].grant_hold = 1;
      push(node, round, 48);
      push(node + 1, round, round % 2 == 0 ? 40 : 64);
      if (round % 2 == 1)
        for (int index = 0; index < 40; index++)
          push_random(8'h70, 32, 30, 12);
      wait_held(node, 1);
      wait_held(node + 1, 1);
      chunk = env.sender.nodes[node + 1].held[0];
      while (chunk.spec_count < 16)
        tick();
      tick(150);
      env.sender.nodes[node].grant_hold = 0;
      env.sender.nodes[node + 1].grant_hold = 0;
      env.sender.release_grants(node, 0, 0);
      env.sender.release_grants(node + 1, 0, 0);
      wait_delivered(node, 3000);
      wait_delivered(node + 1, 3000);
    end
    env.tx_ready_percent = 100;
    configure(REG_NMAX, 16);

    // a wait-0 grant with two speculative packets unacknowledged, whose acks come after the start time:
    // both are replayed and the next chunk follows
    configure(REG_NMAX, 4);
    for (int round = 0; round < 3; round++) begin
      env.tx_ready_percent = round == 0 ? 100 : 80;
      node = 8'h4c + round;
      env.sender.nodes[node].grant_hold = 1;
      env.sender.nodes[node].ack_hold_mask = 16'h000c;
      push(node, 1, 12);
      if (round == 2) begin
        configure(REG_CLASS_POLICY, 4'b0100);
        for (int index = 0; index < 300; index++)
          push(remote(8'hb0 + index % 40), 2, 1 + index % 3);
      end
      wait_held(node, 1);
      chunk = env.sender.nodes[node].held[0];
      while (chunk.spec_count < 4 || chunk.ack_edge[1] < 0)
        tick();
      env.sender.nodes[node].grant_hold = 0;
      env.sender.release_grants(node, 0, 0);
      tick(40);
      env.sender.nodes[node].ack_hold_mask = 0;
      env.sender.release_acks(node, 0);
      wait_delivered(node, 2000);
    end
    env.tx_ready_percent = 100;
    configure(REG_CLASS_POLICY, 0);
    configure(REG_NMAX, 16);

    // speculation stops within eight cycles of a nack while classes with priority take most decisions
    configure(REG_CLASS_POLICY, 4'b1110);
    node = 8'h48;
    env.sender.nodes[node].grant_hold = 1;
    env.sender.nodes[node].drop_mask = 16'h0010;
    push(node, 0, 16);
    for (int index = 0; index < 400; index++)
      push(remote(8'hb0 + index % 40), 1 + index % 3, 1);
    env.host.gap_percent = 20;
    wait_held(node, 1);
    tick(400);
    env.sender.nodes[node].grant_hold = 0;
    env.sender.release_grants(node, 20, 0);
    wait_delivered(node, 3000);
    env.host.gap_percent = 0;
    configure(REG_CLASS_POLICY, 0);

    // a nack and, in the next cycle, a grant for another destination: the stop waits behind the grant,
    // and speculation still stops within eight cycles of the nack
    node = 8'h3c;
    env.sender.nodes[node + 1].grant_hold = 1;
    push(node + 1, 2, 8);
    wait_held(node + 1, 1);
    tick(60);
    env.tx_ready_percent = 50;
    env.sender.nodes[node].grant_hold = 1;
    env.sender.nodes[node].drop_mask = 16'hfffe;
    env.sender.nodes[node].drop_mask_nack = 0;
    push(node, 3, 16);
    wait_held(node, 1);
    chunk = env.sender.nodes[node].held[0];
    while (chunk.spec_count < 2)
      tick();
    begin
      tb_chunk other = env.sender.nodes[node + 1].held[0];
      env.sender.nodes[node].ack_delay = 0;
      env.sender.nodes[node].ack_jitter = 0;
      env.sender.respond(env.sender.nodes[node], chunk, 1, ROLE_NACK, env.common.now);
      env.sender.nodes[node + 1].grant_hold = 0;
      env.sender.release_grants(node + 1, 40, 0);
      while (!other.granted)
        tick();
      if (other.grant_edge != chunk.stop_edge + 1)
        env.common.fail($sformatf("bench: the nack was accepted at cycle %0d and the grant at %0d, not in the next cycle",
                                  chunk.stop_edge, other.grant_edge));
    end
    tick(100);
    env.tx_ready_percent = 100;
    env.sender.nodes[node].grant_hold = 0;
    env.sender.release_grants(node, 40, 0);
    wait_delivered(node, 1500);
    wait_delivered(node + 1, 1500);
    env.sender.nodes[node].ack_delay = 40;
    env.sender.nodes[node].ack_jitter = 10;

    // more speculating chunks than slots
    for (int index = 0; index < 40; index++) begin
      env.sender.nodes[8'h60 + index].grant_delay = 900;
      push(8'h60 + index, index % 4, 16);
    end
    wait_drained(4000, "slot exhaustion");

    // random drops, nacks and silent ones, and speculative packets that overtake or fall behind
    for (int index = 8'h90; index < 8'ha4; index++) begin
      env.sender.nodes[index].drop_percent = 30;
      env.sender.nodes[index].spec_jitter = 40;
    end
    for (int index = 0; index < 60; index++) begin
      int size = env.random.range(4, 40);
      int traffic_class = env.random.below(4);
      push(8'h90 + env.random.below(20), traffic_class, size);
    end
    wait_drained(8000, "random drops");

    // class 0 full of replaying queues while tx_ready is low: a further grant of that class needs a
    // victim, and a replaying entry may be evicted because the tracker finishes its replay
    begin
      int full[$];
      for (int index = 0; index < 13; index++) begin
        node = 8'hc0 + index;
        full.push_back(node);
        env.sender.nodes[node].grant_hold = 1;
        env.sender.nodes[node].drop_mask = 16'hffff;
        env.sender.nodes[node].drop_mask_nack = 0;
        push(node, 0, 16);
      end
      foreach (full[index])
        wait_held(full[index], 1);
      foreach (full[index]) begin
        chunk = env.sender.nodes[full[index]].held[0];
        while (chunk.spec_count < 16)
          tick();
      end
      tick(20);
      env.tx_ready_percent = 0;
      tick(20);
      foreach (full[index]) begin
        env.sender.nodes[full[index]].grant_hold = 0;
        env.sender.release_grants(full[index], 0, 0);
        tick(index == 11 ? 30 : 1);
      end
      tick(60);
      env.tx_ready_percent = 100;
      foreach (full[index])
        wait_delivered(full[index], 3000);
    end

    // 32-packet chunks, so that an evicted replaying queue still has plain packets to send. A class 1
    // chunk granted first holds the replay engine while tx_ready is low, and the engine then takes the
    // slots in order. The first class 0 chunk (16 packets, lowest slot) is replayed next; the second is
    // granted first, so it has the highest entry and is the victim of the thirteenth class 0 grant. It
    // is refilled when the first chunk's entry frees, while its own slot still replays.
    configure(REG_NMAX, 32);
    tick(600);
    begin
      int started[$];
      int granted[$];
      for (int index = 0; index < 14; index++) begin
        node = 8'he0 + index;
        started.push_back(node);
        env.sender.nodes[node].grant_hold = 1;
        env.sender.nodes[node].drop_mask = 16'hffff;
        env.sender.nodes[node].drop_mask_nack = 0;
        push(node, index == 0 ? 1 : 0, index < 2 ? 16 : 32);
        wait_held(node, 1);
        chunk = env.sender.nodes[node].held[0];
        while (chunk.spec_count < 1)
          tick();
      end
      granted.push_back(started[0]);
      granted.push_back(started[2]);
      granted.push_back(started[1]);
      for (int index = 3; index < 14; index++)
        granted.push_back(started[index]);
      foreach (started[index]) begin
        chunk = env.sender.nodes[started[index]].held[0];
        while (chunk.spec_count < 16)
          tick();
      end
      tick(20);
      env.tx_ready_percent = 0;
      tick(20);
      foreach (granted[index]) begin
        env.sender.nodes[granted[index]].grant_hold = 0;
        env.sender.release_grants(granted[index], 0, 0);
        tick(index == 12 ? 30 : 1);
      end
      tick(30);
      env.tx_ready_percent = 50;
      foreach (started[index])
        wait_delivered(started[index], 4000);
      env.tx_ready_percent = 100;
    end
    configure(REG_NMAX, 16);

    finish_run();
  endtask

  // receive side, credit exhaustion in both directions, reservations only, and a link that returns reservations
  task automatic test_credits();
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    set_remote(60, 10, 40, 10, 5);

    // idle gap, then two reservations of one class from two sources
    tick(300);
    remote_reserve(8'h10, 2, 8);
    remote_reserve(8'h11, 2, 4);
    tick(1600);
    remote_reserve(8'h12, 2, 6);
    remote_reserve(8'h13, 2, 6);
    tick(50);

    // word partners in consecutive cycles, and the grant sequence past 255; a packet time of one cycle
    // keeps the lead counters short for the rest of the run
    configure(REG_PACKET_TIME, 12'h010);
    for (int index = 0; index < 600; index++)
      remote_reserve(8'h20 + index % 2, index % 4, 1 + index % 5);

    // flits for another node and of unknown types are dropped with their credit
    env.link.push(env.grants.reserve_flit(8'h21, 0, 2, 8'h2d));
    begin
      int kinds[5] = '{0, 3, 7, 11, 15};
      foreach (kinds[index]) begin
        tb_flit flit = new_flit(build_flit(kinds[index], 8'h2c, 8'h22, 44'h0abc), ROLE_PLAIN, env.common.epoch);
        env.link.push(flit);
      end
    end
    while (env.grants.waiting() != 0 || env.link.waiting(0) != 0)
      tick();

    // packet time written in mid-run, and the largest reservation
    configure(REG_PACKET_TIME, 12'h200);
    for (int index = 0; index < 40; index++)
      remote_reserve(8'h30 + index % 7, index % 4, 1 + index % 11);
    configure(REG_PACKET_TIME, 12'h010);
    remote_reserve(8'h40, 3, 4096);
    while (env.grants.waiting() != 0 || env.link.waiting(0) != 0)
      tick();
    wait_quiet_end();

    // the router returns no credit for a while
    for (int index = 0; index < 40; index++)
      push(8'h50 + index, index % 4, env.random.range(8, 24));
    for (int index = 0; index < 100; index++)
      remote_reserve(remote(8'h90 + index % 9), index % 4, 1 + index % 7);
    tick(60);
    env.link.router_stall[0] = 1;
    env.link.router_stall[1] = 1;
    tick(600);
    env.link.router_stall[0] = 0;
    env.link.router_stall[1] = 0;
    wait_drained(6000, "router credit exhaustion");

    // bursts that use every credit of both input channels
    for (int index = 0; index < 40; index++) begin
      tb_flit flit = new_flit(build_flit(int'(FLIT_ACK), 8'h2c, 8'h05, 44'(index)), ROLE_PLAIN, env.common.epoch);
      remote_reserve(remote(8'ha0 + index % 5), index % 4, 2);
      env.link.push(flit);
    end
    wait_drained(3000, "input credit exhaustion");

    // only reservations incoming, at full rate
    for (int index = 0; index < 1200; index++)
      reserve_any(4);
    wait_drained(3000, "reservations only");

    // reservations at full rate while the engine reserves too, so that the output backs up
    for (int index = 0; index < 150; index++)
      push(remote(8'h40 + index), index % 4, env.random.range(4, 20));
    for (int index = 0; index < 1500; index++)
      reserve_any(4);
    wait_drained(8000, "reservations and own traffic");

    // the link returns the engine's own reservations to it
    env.link.loopback = 1;
    env.link.forward_percent = 60;
    for (int index = 0; index < 30; index++) begin
      push(8'h2c, index % 4, 16);
      push(remote(8'hc0 + index), index % 4, 12);
    end
    for (int index = 0; index < 300; index++)
      remote_reserve(remote(8'hc0 + index % 30), index % 4, 8);
    wait_drained(12000, "reservations returned by the link");
    configure(REG_PACKET_TIME, 12'h4d0);
    env.link.loopback = 0;
    env.link.forward_percent = 100;
    finish_run();
  endtask

  function automatic void stale_responses(int first, int count);
    for (int node = first; node < first + count; node++) begin
      for (int number = 0; number < 4; number++) begin
        bit [43:0] payload = 0;
        tb_flit flit;
        payload[FLIT_CLASS_LSB +: 2] = 2'(node);
        payload[GRANT_CHUNK_LSB +: 2] = 2'(number);
        flit = new_flit(build_flit(int'(FLIT_GRANT), 8'h2c, node, payload), ROLE_PLAIN, env.common.epoch);
        env.link.push(flit);
      end
      for (int slot = 0; slot < SPEC_SLOTS; slot++)
        for (int offset = 0; offset < 4; offset++)
          for (int generation = 0; generation < 2; generation++) begin
            tb_flit flit = new_flit(build_flit(int'(FLIT_ACK), 8'h2c, node, 44'(make_tag(slot, offset, generation))),
                               ROLE_PLAIN, env.common.epoch);
            env.link.push(flit);
          end
    end
  endfunction

  // core reset alone in mid-traffic, with the link reset alongside
  task automatic core_reset_traffic();
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    set_remote(300, 40, 150, 40, 10);

    // inside the lifetime window reserved messages wait, short ones go
    push(8'h50, 0, 20);
    push(8'h50, 0, 2);
    push(8'h51, 1, 1);
    for (int index = 0; index < 200; index++)
      push_random(16, 200, 0, 3);
    wait_quiet_end();
    for (int index = 0; index < 400; index++)
      push_random(8'h40, 64, 30, 30);
    tick(900);

    // reset with a descriptor held and a flit waiting for the first credit
    env.reset_request = 1;
    tick(4);
    push(8'h55, 2, 1);
    push(8'h56, 3, 2);
    begin
      bit [43:0] payload = 0;
      tb_flit flit;
      payload[CONFIG_ADDR_LSB +: 4] = REG_NODE_ID;
      payload[CONFIG_DATA_LSB +: 32] = 32'h2c;
      flit = new_flit(build_flit(int'(FLIT_CONFIG), 0, 1, payload), ROLE_CONFIGURE, env.common.epoch);
      env.link.push(flit);
    end
    env.reset_request = 0;
    wait_until_up();
    tick(12);
    env.common.info($sformatf("after the reset: first descriptor at cycle %0d, first flit at cycle %0d, initialisation ended at %0d",
                              env.first_descriptor_edge, env.first_flit_edge, env.common.init_end));
    if (env.first_descriptor_edge != env.common.init_end)
      env.common.fail("the held descriptor was not taken in the first cycle after initialisation");
    if (env.first_flit_edge > env.common.init_end + 2)
      env.common.fail("no credit for a flit in the first cycles after initialisation");

    // stale responses from before the reset arrive inside the lifetime window
    stale_responses(8'h40, 4);
    for (int node = 8'h40; node < 8'h44; node++) begin
      env.sender.nodes[node].drop_mask = 16'h000f;
      env.sender.nodes[node].drop_mask_nack = 0;
      push(node, node % 4, 16);
    end
    for (int index = 0; index < 300; index++)
      push_random(8'h48, 8, 0, 3);
    while (env.common.now < env.common.quiet_end - 200)
      tick();
    if (env.link.waiting(1) != 0)
      env.common.fail("bench: stale responses still queued near the end of the lifetime window");
    wait_quiet_end();
    for (int index = 0; index < 300; index++)
      push_random(8'h40, 64, 30, 30);
    tick(700);

    // a one-cycle reset in mid-traffic
    core_reset(1);
    wait_quiet_end();
    for (int index = 0; index < 300; index++)
      push_random(8'h60, 64, 30, 30);
  endtask

  task automatic test_core_reset();
    core_reset_traffic();
    finish_run();
  endtask

  // pass-through reset alone while the core runs
  task automatic rx_reset_traffic();
    int lengths[8] = '{1, 2, 5, 3, 1, 8, 2, 1};
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    set_remote(120, 20, 60, 20, 5);
    for (int index = 0; index < 600; index++)
      push_random(16, 200, 0, 3);
    for (int index = 0; index < 4; index++) begin
      tick(137 + 50 * index);
      rx_reset(lengths[index]);
    end
    wait_quiet_end();
    for (int index = 0; index < 500; index++)
      push_random(16, 200, 30, 30);
    for (int index = 0; index < 200; index++)
      reserve_any(16);
    for (int index = 4; index < 8; index++) begin
      tick(173 + 31 * index);
      rx_reset(lengths[index]);
    end
  endtask

  task automatic test_rx_reset();
    rx_reset_traffic();
    finish_run();
  endtask

  // each reset alone in mid-traffic: the core resets first, then, once that traffic has drained, the
  // pass-through resets while the core runs
  task automatic test_resets();
    core_reset_traffic();
    wait_drained(40000, "core resets");
    rx_reset_traffic();
    finish_run();
  endtask

  // random configuration and traffic
  task automatic random_traffic();
    int node_id = remote(env.random.range(1, 255));
    power_up();
    configure(REG_NODE_ID, node_id);
    configure(REG_NMIN, env.random.range(1, 8));
    configure(REG_NMAX, env.random.chance(20) ? 0 : env.random.range(1, 32));
    configure(REG_TTW, env.random.range(0, 65535));
    configure(REG_SPEC_ENABLE, env.random.chance(85) ? 1 : 0);
    configure(REG_CLASS_POLICY, env.random.below(16));
    begin
      int drops = env.random.range(0, 20);
      int ack_jitter = env.random.range(0, 60);
      int ack_delay = env.random.range(20, 200);
      int jitter = env.random.range(0, 60);
      set_remote(env.random.range(40, 400), jitter, ack_delay, ack_jitter, drops);
    end
    for (int node = 0; node < 256; node++)
      env.sender.nodes[node].spec_jitter = env.random.range(0, 40);
    env.tx_ready_percent = env.random.range(60, 100);
    env.link.forward_percent = env.random.range(50, 100);
    env.link.channel0_percent = env.random.range(0, 60);
    env.common.info($sformatf("node %0d, nmin %0d, nmax %0d, ttw %0d, spec_enable %0d, class_policy %0d, grant delay %0d, ack delay %0d, drops %0d percent, tx_ready %0d percent, router %0d percent",
                              node_id, env.common.latest().nmin, env.common.latest().nmax, env.common.latest().ttw,
                              env.common.latest().spec_enable, env.common.latest().class_policy,
                              env.sender.nodes[0].grant_delay, env.sender.nodes[0].ack_delay,
                              env.sender.nodes[0].drop_percent, env.tx_ready_percent, env.link.forward_percent));
    for (int index = 0; index < 400; index++)
      push_random(1, 254, 0, 3);
    for (int index = 0; index < 100; index++)
      reserve_any(32);
    wait_quiet_end();
    for (int phase = 0; phase < 3; phase++) begin
      for (int index = 0; index < 300; index++)
        push_random(env.random.below(200), 56, 35, 48);
      for (int index = 0; index < 150; index++)
        reserve_any(32);
      tick(300);
      if (phase == 2) begin
        configure(REG_NMAX, env.random.range(2, 24));
        configure(REG_TTW, env.random.range(0, 65535));
      end
      if (env.random.chance(50))
        rx_reset(env.random.range(1, 6));
      while (!env.host.empty())
        tick();
    end
  endtask

  task automatic test_random();
    random_traffic();
    finish_run();
  endtask

  // the random traffic, then every slot filled with tx_ready low once it has drained, so that a slot
  // that the traffic did not return, or a queue that overflows on the fill, is seen here
  task automatic test_fill();
    random_traffic();
    wait_drained(40000, "random traffic");
    fill_store(HOLD_TX_READY, 1, 3);
    finish_run();
  endtask

  // test_mode high: the scan clocks drive every clock root while core_clk and rx_clk are low, and the
  // engine and the pass-through bus work as in functional use
  task automatic test_scan_clocks();
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    set_remote(60, 10, 30, 10, 5);
    for (int index = 0; index < 200; index++)
      push_random(16, 200, 0, 3);
    for (int index = 0; index < 40; index++)
      reserve_any(8);
    rx_reset(2);
    wait_quiet_end();
    for (int index = 0; index < 200; index++)
      push_random(16, 200, 40, 24);
    for (int index = 0; index < 40; index++)
      reserve_any(8);
    tick(200);
    rx_reset(3);
    finish_run();
  endtask

  // grants of 200,000 and 300,000 cycles park their queues with start codes in ticks of 2048 cycles,
  // across bits 17 and 18 of the time base; each chunk starts after its start time and within a tick
  // and a sweep of it. Meanwhile 255 sources reserve 64-packet chunks of one class, so that the
  // lead counter reaches about 1.26 million cycles.
  task automatic test_long_wait();
    int waits[2] = '{200000, 300000};
    int nodes[2] = '{8'h46, 8'h45};
    tb_chunk chunks[2];
    power_up();
    configure(REG_NODE_ID, 8'h2c);
    set_remote(40, 4, 30, 10, 0);
    wait_quiet_end();

    // the first chunk has no slot, the second loses a speculative packet and starts with its replay
    configure(REG_SPEC_ENABLE, 0);
    env.sender.nodes[nodes[0]].grant_hold = 1;
    push(nodes[0], 1, 16);
    wait_held(nodes[0], 1);
    configure(REG_SPEC_ENABLE, 1);
    env.sender.nodes[nodes[1]].drop_mask = 16'h0010;
    env.sender.nodes[nodes[1]].drop_mask_nack = 0;
    env.sender.nodes[nodes[1]].grant_hold = 1;
    push(nodes[1], 0, 16);
    wait_held(nodes[1], 1);
    tick(40);
    foreach (nodes[index]) begin
      chunks[index] = env.sender.nodes[nodes[index]].held[0];
      chunks[index].probe_limit = waits[index] + 2 + 2048 + 4096 + 64;
      env.sender.nodes[nodes[index]].grant_hold = 0;
      env.sender.release_grants(nodes[index], waits[index], 0);
    end

    for (int source = 0; source < 256; source++)
      if (source != 8'h2c)
        remote_reserve(source, 2, 64);
    for (int index = 0; index < 100; index++)
      push_random(8'h60, 64, 30, 20);
    foreach (chunks[index])
      while (!chunks[index].late_started) begin
        tick();
        if (env.common.now > chunks[index].grant_edge + chunks[index].probe_limit)
          env.common.fail($sformatf("%s did not start after its grant of wait %0d", chunks[index].describe(),
                                    waits[index]));
      end
    finish_run();
  endtask
