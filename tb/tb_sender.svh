class tb_sender;

  tb_context common;
  tb_link link;
  tb_random random;
  tb_destination nodes[256];
  tb_chunk slot_owner[SPEC_SLOTS];
  int prompt[int];
  tb_packet arrivals[int][$];

  int chunk_serial;
  int message_serial;
  int packets_accepted;
  int packets_delivered;
  int decisions;
  int class_decisions[4];
  int speculative_count;
  int replay_count;
  int chunk_count;
  int repeated_count;
  int remote_packet_time;

  function new(tb_context common, tb_link link, tb_random random);
    this.common = common;
    this.link = link;
    this.random = random;
    for (int node = 0; node < 256; node++)
      nodes[node] = new(node);
    chunk_serial = 0;
    message_serial = 0;
    packets_accepted = 0;
    packets_delivered = 0;
    decisions = 0;
    for (int traffic_class = 0; traffic_class < 4; traffic_class++)
      class_decisions[traffic_class] = 0;
    speculative_count = 0;
    replay_count = 0;
    chunk_count = 0;
    repeated_count = 0;
    remote_packet_time = 1;
    reset();
  endfunction

  function void reset();
    for (int node = 0; node < 256; node++)
      nodes[node].clear();
    for (int slot = 0; slot < SPEC_SLOTS; slot++) begin
      slot_owner[slot] = null;
    end
    arrivals.delete();
  endfunction

  function void add_message(bit [63:0] descriptor, int cycle);
    tb_destination node = nodes[int'(descriptor[DESC_DEST_LSB +: 8])];
    tb_message message = new(message_serial, node.messages.size(), descriptor, cycle);
    message_serial++;
    if (prompt.exists(message.handle))
      message.prompt_limit = prompt[message.handle];
    node.messages.push_back(message);
    packets_accepted += message.size;
  endfunction

  // remote node grants
  function void send_grant(tb_chunk chunk, int due, longint wait_cycles);
    tb_destination node = nodes[chunk.destination];
    bit [43:0] payload = 0;
    tb_flit flit;
    if (wait_cycles < 0) begin
      if (node.wait_override >= 0)
        wait_cycles = node.wait_override;
      else if (node.long_wait_percent >= 0) begin
        bit long_wait = random.chance(node.long_wait_percent);
        wait_cycles = long_wait ? random.range(node.long_wait_low, node.long_wait_high) :
                      random.below(node.short_wait_high + 1);
      end else begin
        longint free = node.schedule_free > due ? node.schedule_free : due;
        wait_cycles = free - due + node.wait_extra;
        node.schedule_free = free + longint'(chunk.size * remote_packet_time + node.extra_load);
      end
    end
    payload[FLIT_CLASS_LSB +: 2] = chunk.message.traffic_class[1:0];
    payload[GRANT_CHUNK_LSB +: 2] = chunk.chunk_number[1:0];
    payload[GRANT_SEQ_LSB +: 8] = node.grant_sequence[7:0];
    payload[GRANT_WAIT_LSB +: WAIT_W] = WAIT_W'(wait_cycles);
    node.grant_sequence++;
    flit = new_flit(build_flit(int'(FLIT_GRANT), common.latest().node_id, node.node, payload), ROLE_GRANT, common.epoch);
    flit.chunk = chunk;
    link.schedule(flit, due);
  endfunction

  function void release_grants(int destination, longint wait_cycles, int delay);
    tb_destination node = nodes[destination];
    while (node.held.size() > 0)
      send_grant(node.held.pop_front(), common.now + delay, wait_cycles);
  endfunction

  // an ack or nack leaves the receiving node in the given cycle
  function void release_acks(int destination, int delay);
    tb_destination node = nodes[destination];
    while (node.held_acks.size() > 0)
      link.schedule(node.held_acks.pop_front(), common.now + delay);
  endfunction

  function void respond(tb_destination node, tb_chunk chunk, int offset, int role, int cycle);
    int kind = role == ROLE_ACK ? int'(FLIT_ACK) : int'(FLIT_NACK);
    bit [43:0] payload = 0;
    tb_flit flit;
    payload[TAG_W-1:0] = make_tag(chunk.slot, offset, chunk.generation);
    flit = new_flit(build_flit(kind, common.latest().node_id, node.node, payload), role, common.epoch);
    flit.chunk = chunk;
    flit.offset = offset;
    if (role == ROLE_ACK && node.ack_hold_mask[offset])
      node.held_acks.push_back(flit);
    else
      link.schedule(flit, cycle + node.ack_delay + random.below(node.ack_jitter + 1));
  endfunction

  // acks that must be dropped: an old generation, and the right tag from another node
  function void respond_stale(tb_destination node, tb_chunk chunk, int offset, int cycle);
    bit [43:0] payload = 0;
    tb_flit flit;
    payload[TAG_W-1:0] = make_tag(chunk.slot, offset, chunk.generation ^ 1);
    flit = new_flit(build_flit(int'(FLIT_ACK), common.latest().node_id, node.node, payload), ROLE_PLAIN, common.epoch);
    link.schedule(flit, cycle + node.ack_delay);
    payload[TAG_W-1:0] = make_tag(chunk.slot, offset, chunk.generation);
    flit = new_flit(build_flit(int'(FLIT_ACK), common.latest().node_id, node.node ^ 1, payload), ROLE_PLAIN, common.epoch);
    link.schedule(flit, cycle + node.ack_delay + 1);
  endfunction

  // network: non-speculative packets keep their order, speculative ones may be dropped or overtake
  function void send_packet(tb_destination node, tb_message message, int index, bit speculative, bit replay,
                            tb_chunk chunk, int offset, int cycle);
    tb_packet packet;
    int arrival = cycle + node.data_delay;
    if (speculative) begin
      bit drop = chunk.drop_mask[offset];
      bit nack = chunk.drop_nack;
      if (!drop && node.drop_percent > 0 && random.chance(node.drop_percent)) begin
        drop = 1;
        nack = random.chance(node.drop_nack_percent);
      end
      if (drop) begin
        if (nack)
          respond(node, chunk, offset, ROLE_NACK, arrival);
        if (chunk.stale_ack_mask[offset])
          respond_stale(node, chunk, offset, arrival);
        return;
      end
      if (node.spec_jitter > 0)
        arrival += random.range(-node.spec_jitter, node.spec_jitter);
      if (arrival <= cycle)
        arrival = cycle + 1;
    end
    packet = new(message, index, speculative, replay, chunk, offset, cycle);
    arrivals[arrival].push_back(packet);
  endfunction

  function void network_step(int cycle);
    int key;
    tb_packet listed[$];
    while (arrivals.first(key) && key <= cycle) begin
      listed = arrivals[key];
      arrivals.delete(key);
      foreach (listed[position])
        receive(listed[position], key);
    end
  endfunction

  // receiving node: a packet is taken only at the next place of the source's stream
  function void receive(tb_packet packet, int cycle);
    tb_destination node = nodes[packet.message.destination];
    int place = 0;
    if (packet.message.position != node.deliver_message)
      place = packet.message.position < node.deliver_message ? -1 : 1;
    else if (packet.index != node.deliver_index)
      place = packet.index < node.deliver_index ? -1 : 1;
    if (packet.speculative) begin
      if (place == 0)
        deliver(node, packet.message, packet.index);
      respond(node, packet.chunk, packet.offset, place <= 0 ? ROLE_ACK : ROLE_NACK, cycle);
    end else if (place == 0)
      deliver(node, packet.message, packet.index);
    else if (place > 0)
      common.fail($sformatf("destination %0d received packet %0d of %s, sent at cycle %0d, but packet %0d of %s never arrived",
                            node.node, packet.index, packet.message.describe(), packet.sent, node.deliver_index,
                            node.messages[node.deliver_message].describe()));
    else if (!packet.replay)
      common.fail($sformatf("destination %0d received packet %0d of %s a second time", node.node, packet.index,
                            packet.message.describe()));
  endfunction

  function void deliver(tb_destination node, tb_message message, int index);
    message.delivered++;
    packets_delivered++;
    node.deliver_index++;
    if (node.deliver_index == message.size) begin
      node.deliver_message++;
      node.deliver_index = 0;
    end
  endfunction

  // chunk bookkeeping
  function tb_chunk find_chunk(tb_destination node, int message_index, int index);
    foreach (node.chunks[position])
      if (node.chunks[position].message_index == message_index && node.chunks[position].covers(index))
        return node.chunks[position];
    return null;
  endfunction

  function tb_chunk previous_chunk(tb_destination node, int message_index);
    tb_chunk chunk = node.last_chunk;
    while (chunk != null && chunk.message_index >= message_index)
      chunk = chunk.previous;
    return chunk;
  endfunction

  function void check_done(tb_chunk previous, int cycle, string what);
    if (!previous.granted || previous.grant_edge >= cycle)
      common.fail($sformatf("%s at cycle %0d before the grant of the previous %s", what, cycle, previous.describe()));
    else if (cycle < previous.start)
      common.fail($sformatf("%s at cycle %0d before the start time %0d of the previous %s", what, cycle, previous.start,
                            previous.describe()));
  endfunction

  // a chunk is done when all its packets have left, the replays of those without an ack included
  function void check_sent(tb_chunk previous, int cycle, string what);
    if (previous.size >= 0 && previous.fresh_sent < previous.size) begin
      common.fail($sformatf("%s at cycle %0d while %0d packets of the previous %s have not left", what, cycle,
                            previous.size - previous.fresh_sent, previous.describe()));
      return;
    end
    for (int offset = 0; offset < previous.spec_count; offset++)
      if (!previous.replayed[offset] && (previous.nack_edge[offset] >= 0 || previous.ack_edge[offset] < 0)) begin
        common.fail($sformatf("%s at cycle %0d before the replay of offset %0d of the previous %s", what, cycle, offset,
                              previous.describe()));
        return;
      end
  endfunction

  function void set_size(tb_destination node, tb_chunk chunk, int size);
    chunk.size = size;
    node.cursor_message = chunk.message_index;
    node.cursor_base = chunk.base + size;
    if (node.cursor_base >= chunk.message.size) begin
      node.cursor_message++;
      node.cursor_base = 0;
    end
  endfunction

  function bit size_allowed(tb_message message, int base, int size, tb_config list[$]);
    foreach (list[position]) begin
      int limit = list[position].chunk_limit();
      int option = message.size - base < limit ? message.size - base : limit;
      if (option == size)
        return 1;
    end
    return 0;
  endfunction

  function tb_chunk create_chunk(tb_destination node, int observed, int count, int traffic_class);
    int message_index = node.cursor_message;
    int base = node.cursor_base;
    tb_message message;
    tb_chunk chunk;
    tb_config list[$];
    common.candidates(observed - common.start_window, observed, list);
    if (node.last_chunk != null && node.last_chunk.size < 0) begin
      common.fail($sformatf("destination %0d starts a new chunk before the reservation of %s", node.node,
                            node.last_chunk.describe()));
      return null;
    end
    forever begin
      if (message_index >= node.messages.size()) begin
        common.fail($sformatf("destination %0d reserves or speculates with no message waiting for a reservation",
                              node.node));
        return null;
      end
      message = node.messages[message_index];
      if (base == 0 && message.treatment < 0) begin
        bit direct_possible = 0;
        bit reserved_possible = 0;
        foreach (list[position])
          if (message.size < list[position].nmin)
            direct_possible = 1;
          else
            reserved_possible = 1;
        if (reserved_possible && direct_possible && count >= 0)
          reserved_possible = traffic_class == message.traffic_class && size_allowed(message, 0, count, list);
        message.treatment = reserved_possible ? 1 : 0;
      end
      if (base == 0 && message.treatment == 0) begin
        message_index++;
        continue;
      end
      break;
    end

    chunk = new(chunk_serial, common.epoch, node.node);
    chunk_serial++;
    chunk_count++;
    chunk.message = message;
    chunk.message_index = message_index;
    chunk.base = base;
    chunk.created = observed;
    chunk.previous = node.last_chunk;
    chunk.settings = list;
    foreach (list[position]) begin
      int limit = list[position].chunk_limit();
      int option = message.size - base < limit ? message.size - base : limit;
      bit known = 0;
      foreach (chunk.size_options[other])
        if (chunk.size_options[other] == option)
          known = 1;
      if (!known)
        chunk.size_options.push_back(option);
    end
    chunk.drop_mask = node.drop_mask;
    chunk.drop_nack = node.drop_mask_nack;
    chunk.stale_ack_mask = node.stale_ack_mask;
    node.drop_mask = 0;
    node.stale_ack_mask = 0;
    if (observed < common.quiet_end)
      common.fail($sformatf("%s starts at cycle %0d, inside the lifetime window that ends at %0d", chunk.describe(),
                            observed, common.quiet_end));
    if (chunk.previous != null) begin
      check_done(chunk.previous, observed, $sformatf("start of %s", chunk.describe()));
      check_sent(chunk.previous, observed, $sformatf("start of %s", chunk.describe()));
    end
    node.chunks.push_back(chunk);
    node.last_chunk = chunk;
    if (chunk.size_options.size() == 1)
      set_size(node, chunk, chunk.size_options[0]);
    return chunk;
  endfunction

  function void check_coverage(tb_chunk chunk);
    chunk.coverage_done = 1;
    for (int offset = 0; offset < chunk.spec_count; offset++) begin
      bit acked = chunk.ack_edge[offset] >= 0;
      bit nacked = chunk.nack_edge[offset] >= 0;
      bit required = nacked || !acked || chunk.ack_edge[offset] >= chunk.first_late;
      bit forbidden = acked && !nacked && chunk.ack_edge[offset] + 8 < chunk.start &&
                      chunk.ack_edge[offset] + 8 < chunk.first_late;
      if (chunk.replayed[offset] && forbidden)
        common.fail($sformatf("%s replayed offset %0d, whose ack was accepted at cycle %0d before the start time %0d",
                              chunk.describe(), offset, chunk.ack_edge[offset], chunk.start));
      if (!chunk.replayed[offset] && required)
        common.fail($sformatf("%s did not replay the unacknowledged speculative packet at offset %0d",
                              chunk.describe(), offset));
    end
  endfunction

  function void close_chunk(tb_destination node, tb_chunk chunk, int cycle);
    if (!chunk.granted || chunk.grant_edge >= cycle)
      common.fail($sformatf("%s ended at cycle %0d without its grant", chunk.describe(), cycle));
    if (chunk.size < 0)
      common.fail($sformatf("%s ended without its reservation", chunk.describe()));
    if (!chunk.coverage_done)
      check_coverage(chunk);
  endfunction

  function void close_before(tb_destination node, int message_index, int index, int cycle);
    while (node.chunks.size() > 0) begin
      tb_chunk chunk = node.chunks[0];
      if (chunk.message_index < message_index ||
          (chunk.message_index == message_index && chunk.size >= 0 && chunk.base + chunk.size <= index)) begin
        close_chunk(node, chunk, cycle);
        void'(node.chunks.pop_front());
      end else
        break;
    end
  endfunction

  function void first_late(tb_chunk chunk, tb_decision decision);
    if (chunk.late_started)
      return;
    chunk.late_started = 1;
    chunk.first_late = decision.presented;
    if (chunk.probe_limit > 0) begin
      common.info($sformatf("first decision of %s %0d cycles after its grant", chunk.describe(),
                            decision.presented - chunk.grant_edge));
      if (decision.presented - chunk.grant_edge > chunk.probe_limit)
        common.fail($sformatf("first decision of %s appeared at cycle %0d, more than %0d cycles after its grant of wait %0d at %0d",
                              chunk.describe(), decision.presented, chunk.probe_limit, chunk.wait_cycles,
                              chunk.grant_edge));
    end
  endfunction

  // transmit decisions
  function void decision(bit [TX_W-1:0] data, int presented, int cycle, int last_idle);
    tb_decision taken = new(data, presented, cycle, last_idle);
    tb_destination node = nodes[taken.destination];
    decisions++;
    class_decisions[taken.traffic_class]++;
    if (taken.speculative && taken.replay) begin
      common.fail($sformatf("%s has both the speculative and the replay bit", taken.describe()));
      return;
    end
    if (taken.replay)
      replay_decision(node, taken);
    else
      fresh_decision(node, taken);
  endfunction

  function void start_message(tb_destination node, tb_message message, tb_decision decision);
    tb_chunk previous;
    if (message.prompt_limit > 0) begin
      common.info($sformatf("%s waited %0d cycles for its first decision", message.describe(),
                            decision.presented - message.accepted));
      if (decision.presented - message.accepted > message.prompt_limit)
        common.fail($sformatf("%s waited %0d cycles for its first decision, more than %0d", message.describe(),
                              decision.presented - message.accepted, message.prompt_limit));
    end
    if (message.treatment < 0) begin
      bit direct_possible = 0;
      bit reserved_possible = 0;
      tb_config list[$];
      common.candidates(decision.presented - common.start_window, decision.presented, list);
      foreach (list[position])
        if (message.size < list[position].nmin)
          direct_possible = 1;
        else
          reserved_possible = 1;
      if (decision.speculative) begin
        if (!reserved_possible)
          common.fail($sformatf("speculative packet of %s, which is shorter than nmin", message.describe()));
        message.treatment = 1;
      end else if (direct_possible)
        message.treatment = 0;
      else begin
        common.fail($sformatf("%s, not shorter than nmin, is sent without a reservation", message.describe()));
        message.treatment = 0;
      end
    end
    previous = previous_chunk(node, node.fresh_message);
    if (previous != null)
      check_done(previous, decision.presented, $sformatf("start of %s", message.describe()));
  endfunction

  function void fresh_decision(tb_destination node, tb_decision decision);
    tb_message message;
    tb_chunk chunk;
    if (node.fresh_message >= node.messages.size()) begin
      common.fail($sformatf("%s for a destination with no message left to send", decision.describe()));
      return;
    end
    message = node.messages[node.fresh_message];
    if (decision.handle != message.handle || decision.index != node.fresh_index) begin
      common.fail($sformatf("%s, expected packet %0d of %s", decision.describe(), node.fresh_index,
                            message.describe()));
      return;
    end
    if (decision.traffic_class != message.traffic_class || decision.last != (decision.index == message.size - 1) ||
        decision.sequence_number != message.position % 256) begin
      common.fail($sformatf("%s has the wrong class, sequence or last bit for %s", decision.describe(),
                            message.describe()));
      return;
    end
    if (decision.index == 0)
      start_message(node, message, decision);

    if (message.treatment == 0) begin
      if (decision.speculative || decision.tag != 0 || decision.ttw != 0)
        common.fail($sformatf("%s of a message without reservation carries speculation, a tag or a time-to-wait",
                              decision.describe()));
      close_before(node, node.fresh_message, decision.index, decision.presented);
      send_packet(node, message, decision.index, 0, 0, null, 0, decision.cycle);
    end else begin
      chunk = find_chunk(node, node.fresh_message, decision.index);
      if (chunk == null) begin
        if (!decision.speculative) begin
          common.fail($sformatf("%s of a reserved message before its chunk was reserved", decision.describe()));
          return;
        end
        chunk = create_chunk(node, decision.presented, -1, -1);
        if (chunk == null)
          return;
        if (chunk.message_index != node.fresh_message || chunk.base != decision.index) begin
          common.fail($sformatf("%s does not begin the next chunk of destination %0d", decision.describe(),
                                node.node));
          return;
        end
      end
      close_before(node, node.fresh_message, decision.index, decision.presented);
      chunk.fresh_sent++;
      if (decision.speculative)
        speculative_decision(node, chunk, decision);
      else
        granted_decision(node, chunk, decision);
    end
    node.fresh_index++;
    if (node.fresh_index == message.size) begin
      node.fresh_message++;
      node.fresh_index = 0;
    end
  endfunction

  function void speculative_decision(tb_destination node, tb_chunk chunk, tb_decision decision);
    int offset = decision.index - chunk.base;
    bit enabled = 0;
    bit ttw_allowed = 0;
    foreach (chunk.settings[position]) begin
      if (chunk.settings[position].spec_enable != 0)
        enabled = 1;
      if (chunk.settings[position].ttw == decision.ttw)
        ttw_allowed = 1;
    end
    if (!enabled)
      common.fail($sformatf("%s while spec_enable is clear", decision.describe()));
    if (offset >= SPEC_TAGS) begin
      common.fail($sformatf("%s is the seventeenth speculative packet of %s", decision.describe(), chunk.describe()));
      return;
    end
    if (offset != chunk.spec_count || decision.offset != offset)
      common.fail($sformatf("%s carries offset %0d at chunk offset %0d after %0d speculative packets",
                            decision.describe(), decision.offset, offset, chunk.spec_count));
    if (chunk.late_started)
      common.fail($sformatf("%s after the replay or the non-speculative packets of its chunk began",
                            decision.describe()));
    if (chunk.size >= 0 && offset >= chunk.size)
      common.fail($sformatf("%s beyond the chunk size %0d", decision.describe(), chunk.size));

    if (chunk.spec_count == 0) begin
      tb_chunk owner = slot_owner[decision.slot];
      if (owner != null && owner != chunk) begin
        int freed = owner.last_replay_edge > owner.start ? owner.last_replay_edge : owner.start;
        if (!owner.granted || owner.grant_edge >= decision.presented || decision.presented < owner.start)
          common.fail($sformatf("%s takes slot %0d while %s still holds it", decision.describe(), decision.slot,
                                owner.describe()));
        else if (decision.presented < freed + SLOT_REST_CYCLES)
          common.fail($sformatf("%s takes slot %0d at cycle %0d, less than %0d cycles after %s freed it at %0d",
                                decision.describe(), decision.slot, decision.presented, SLOT_REST_CYCLES,
                                owner.describe(), freed));
        // uses that send no speculative packet are not seen, so the generation can come round only after
        // eight rests
        else if (owner.generation == decision.generation && decision.presented < freed + 8 * SLOT_REST_CYCLES)
          common.fail($sformatf("%s reuses slot %0d with generation %0d within %0d cycles of its previous use by %s",
                                decision.describe(), decision.slot, decision.generation, 8 * SLOT_REST_CYCLES,
                                owner.describe()));
      end
      slot_owner[decision.slot] = chunk;
      chunk.slot = decision.slot;
      chunk.generation = decision.generation;
      chunk.ttw = decision.ttw;
      if (!ttw_allowed)
        common.fail($sformatf("%s carries time-to-wait %0d, not the configured value", decision.describe(),
                              decision.ttw));
    end else if (decision.slot != chunk.slot || decision.generation != chunk.generation || decision.ttw != chunk.ttw)
      common.fail($sformatf("%s changes slot, generation or time-to-wait within %s", decision.describe(),
                            chunk.describe()));

    // speculation stops eight cycles after the grant or nack; decisions chosen before may wait in the output
    // buffers behind others, so one may appear later only if the port had no idle cycle since, and at most
    // five leave later, the one on the port included
    if (chunk.stop_edge != NEVER && decision.cycle >= chunk.stop_edge + 10) begin
      chunk.late_spec++;
      if (decision.presented >= chunk.stop_edge + 10 && decision.last_idle >= chunk.stop_edge + 9)
        common.fail($sformatf("%s appeared at cycle %0d, more than eight cycles after the grant or nack accepted at %0d, and the port was idle at cycle %0d",
                              decision.describe(), decision.presented, chunk.stop_edge, decision.last_idle));
      else if (chunk.late_spec > 5)
        common.fail($sformatf("%s is the sixth speculative decision of %s to leave after the grant or nack accepted at %0d stopped speculation",
                              decision.describe(), chunk.describe(), chunk.stop_edge));
    end
    chunk.spec_edge[offset] = decision.cycle;
    chunk.spec_count++;
    speculative_count++;
    send_packet(node, chunk.message, decision.index, 1, 0, chunk, offset, decision.cycle);
  endfunction

  function void granted_decision(tb_destination node, tb_chunk chunk, tb_decision decision);
    if (!chunk.granted || chunk.grant_edge >= decision.presented) begin
      common.fail($sformatf("%s of %s before its grant", decision.describe(), chunk.describe()));
      return;
    end
    if (decision.cycle < chunk.start)
      common.fail($sformatf("%s leaves at cycle %0d, before the start time %0d of %s", decision.describe(),
                            decision.cycle, chunk.start, chunk.describe()));
    if (decision.tag != 0 || decision.ttw != 0)
      common.fail($sformatf("%s is not speculative but carries a tag or a time-to-wait", decision.describe()));
    first_late(chunk, decision);
    if (!chunk.coverage_done)
      check_coverage(chunk);
    send_packet(node, chunk.message, decision.index, 0, 0, chunk, decision.index - chunk.base, decision.cycle);
  endfunction

  function void replay_decision(tb_destination node, tb_decision decision);
    tb_chunk chunk = null;
    tb_message message;
    foreach (node.chunks[position])
      if (node.chunks[position].slot == decision.slot && node.chunks[position].generation == decision.generation &&
          decision.offset < node.chunks[position].spec_count) begin
        chunk = node.chunks[position];
        break;
      end
    if (chunk == null) begin
      common.fail($sformatf("%s matches no open chunk of its destination that sent that speculative packet",
                            decision.describe()));
      return;
    end
    while (node.chunks[0] != chunk) begin
      close_chunk(node, node.chunks[0], decision.presented);
      void'(node.chunks.pop_front());
    end
    message = chunk.message;
    if (decision.handle != message.handle || decision.index != chunk.base + decision.offset ||
        decision.traffic_class != message.traffic_class || decision.last != (decision.index == message.size - 1) ||
        decision.sequence_number != message.position % 256 || decision.ttw != 0) begin
      common.fail($sformatf("%s differs from the speculative packet at offset %0d of %s", decision.describe(),
                            decision.offset, chunk.describe()));
      return;
    end
    if (!chunk.granted || chunk.grant_edge >= decision.presented) begin
      common.fail($sformatf("%s of %s before its grant", decision.describe(), chunk.describe()));
      return;
    end
    if (decision.cycle < chunk.start)
      common.fail($sformatf("%s leaves at cycle %0d, before the start time %0d of %s", decision.describe(),
                            decision.cycle, chunk.start, chunk.describe()));
    if (chunk.coverage_done)
      common.fail($sformatf("%s after the non-speculative packets of its chunk began", decision.describe()));
    if (decision.offset <= chunk.last_replay)
      common.fail($sformatf("%s follows the replay of offset %0d: replays are not in offset order",
                            decision.describe(), chunk.last_replay));
    chunk.replayed[decision.offset] = 1;
    chunk.last_replay = decision.offset;
    chunk.last_replay_edge = decision.cycle;
    replay_count++;
    first_late(chunk, decision);
    send_packet(node, chunk.message, decision.index, 0, 1, chunk, decision.offset, decision.cycle);
  endfunction

  // flits from the engine and responses into it
  function void engine_reserve(bit [63:0] flit, int cycle);
    int destination = flit_destination(flit);
    int traffic_class = int'(flit[FLIT_CLASS_LSB +: 2]);
    int count = int'(flit[FLIT_COUNT_LSB +: SIZE_W]) + 1;
    int number = int'(flit[FLIT_CHUNK_LSB +: 2]);
    tb_destination node = nodes[destination];
    tb_chunk chunk;
    if (flit[27:0] != 0)
      common.fail($sformatf("reserve flit %016h has unused payload bits set", flit));
    if (cycle < common.quiet_end) begin
      common.fail($sformatf("reserve flit %016h at cycle %0d, inside the lifetime window that ends at %0d", flit, cycle,
                            common.quiet_end));
      return;
    end
    // a chunk whose grant the engine has taken never sends its reserve flit again, but for the one that the
    // engine had already chosen to send when the grant came
    if (node.last_chunk != null && node.last_chunk.reserve_seen && node.last_chunk.granted &&
        number == node.last_chunk.chunk_number) begin
      chunk = node.last_chunk;
      if (link.reserve_chances - chunk.grant_chances > RESEND_RACE) begin
        common.fail($sformatf("reserve flit %016h sent again at cycle %0d for %s, whose grant of wait %0d the engine took at cycle %0d: the grant was lost",
                              flit, cycle, chunk.describe(), chunk.wait_cycles, chunk.grant_edge));
        return;
      end
      common.info($sformatf("reserve flit %016h for %s left at cycle %0d, just after its grant at cycle %0d", flit,
                            chunk.describe(), cycle, chunk.grant_edge));
      chunk.reserve_edge = cycle;
      repeated_count++;
      answer_reserve(node, chunk, cycle);
      return;
    end

    // a chunk without a grant for 8192 cycles sends its reserve flit again
    if (node.last_chunk != null && node.last_chunk.reserve_seen && !node.last_chunk.granted &&
        number == node.last_chunk.chunk_number) begin
      chunk = node.last_chunk;
      if (cycle < chunk.reserve_edge + RESERVE_TIMEOUT)
        common.fail($sformatf("reserve flit %016h repeated %0d cycles after the previous one for %s", flit,
                              cycle - chunk.reserve_edge, chunk.describe()));
      if (count != chunk.size || traffic_class != chunk.message.traffic_class)
        common.fail($sformatf("repeated reserve flit %016h differs from the first for %s", flit, chunk.describe()));
      chunk.reserve_edge = cycle;
      repeated_count++;
      answer_reserve(node, chunk, cycle);
      return;
    end
    if (node.last_chunk != null && !node.last_chunk.reserve_seen)
      chunk = node.last_chunk;
    else
      chunk = create_chunk(node, cycle, count, traffic_class);
    if (chunk == null)
      return;
    if (traffic_class != chunk.message.traffic_class)
      common.fail($sformatf("reserve flit %016h carries class %0d for %s", flit, traffic_class, chunk.describe()));
    if (chunk.size >= 0 && chunk.size != count)
      common.fail($sformatf("reserve flit %016h asks for %0d packets, expected %0d for %s", flit, count, chunk.size,
                            chunk.describe()));
    else if (chunk.size < 0) begin
      if (!size_allowed(chunk.message, chunk.base, count, chunk.settings))
        common.fail($sformatf("reserve flit %016h asks for %0d packets, not a chunk size of %s", flit, count,
                              chunk.describe()));
      set_size(node, chunk, count);
    end
    if (chunk.spec_count > count)
      common.fail($sformatf("%s sent %0d speculative packets, more than its %0d packets", chunk.describe(),
                            chunk.spec_count, count));
    if (number != (node.last_chunk_number + 1) % 4)
      common.fail($sformatf("reserve flit %016h carries chunk number %0d after %0d for destination %0d", flit, number,
                            node.last_chunk_number, destination));
    node.last_chunk_number = number;
    chunk.chunk_number = number;
    chunk.reserve_seen = 1;
    chunk.reserve_edge = cycle;

    answer_reserve(node, chunk, cycle);
  endfunction

  // the remote node grants every reserve flit it takes, a repeated one too. It ignores the first
  // reserve_drops flits, as a node does that loses them in its own core reset.
  function void answer_reserve(tb_destination node, tb_chunk chunk, int cycle);
    if (link.loopback && node.node == common.node_id())
      return;
    if (node.reserve_drops > 0) begin
      node.reserve_drops--;
      common.info($sformatf("destination %0d ignores the reserve flit of %s that left at cycle %0d", node.node,
                            chunk.describe(), cycle));
      return;
    end
    if (node.grant_hold)
      node.held.push_back(chunk);
    else
      send_grant(chunk, cycle + node.grant_delay + random.below(node.grant_jitter + 1), -1);
  endfunction

  function void record_grant(tb_chunk chunk, longint wait_cycles, int cycle);
    if (chunk.granted)
      return;
    chunk.granted = 1;
    chunk.grant_edge = cycle;
    chunk.grant_chances = link.reserve_chances;
    chunk.wait_cycles = int'(wait_cycles);
    chunk.start = wait_cycles > PARKED_RANGE ? cycle + 2 : cycle + 2 + int'(wait_cycles);
    if (cycle < chunk.stop_edge)
      chunk.stop_edge = cycle;
  endfunction

  function void response_accepted(tb_flit flit, int cycle);
    tb_chunk chunk = flit.chunk;
    if (chunk == null)
      return;
    if (flit.epoch != common.epoch || chunk.epoch != common.epoch)
      return;
    if (flit_destination(flit.data) != common.config_at(cycle).node_id || cycle < common.quiet_end)
      return;
    case (flit.role)
      ROLE_GRANT: record_grant(chunk, longint'(flit.data[GRANT_WAIT_LSB +: WAIT_W]), cycle);
      ROLE_ACK:
        if (chunk.ack_edge[flit.offset] < 0)
          chunk.ack_edge[flit.offset] = cycle;
      ROLE_NACK: begin
        if (chunk.nack_edge[flit.offset] < 0)
          chunk.nack_edge[flit.offset] = cycle;
        if (cycle < chunk.stop_edge)
          chunk.stop_edge = cycle;
      end
      default: ;
    endcase
  endfunction

  function void loop_grant_accepted(tb_flit flit, int cycle);
    tb_destination node = nodes[flit_source(flit.data)];
    int number = int'(flit.data[GRANT_CHUNK_LSB +: 2]);
    if (flit_destination(flit.data) != common.config_at(cycle).node_id || cycle < common.quiet_end)
      return;
    foreach (node.chunks[position])
      if (node.chunks[position].reserve_seen && !node.chunks[position].granted &&
          node.chunks[position].chunk_number == number) begin
        record_grant(node.chunks[position], longint'(flit.data[GRANT_WAIT_LSB +: WAIT_W]), cycle);
        return;
      end
  endfunction

  // end of a run
  function int undelivered();
    int count = 0;
    foreach (nodes[node])
      count += nodes[node].undelivered();
    return count;
  endfunction

  // every message delivered, and every chunk granted and past its start time
  function bit drained();
    if (arrivals.num() > 0)
      return 0;
    foreach (nodes[node]) begin
      if (nodes[node].deliver_message < nodes[node].messages.size() || nodes[node].held.size() > 0)
        return 0;
      foreach (nodes[node].chunks[position])
        if (!nodes[node].chunks[position].granted || common.now < nodes[node].chunks[position].start + 100)
          return 0;
    end
    return 1;
  endfunction

  function string outstanding();
    string text = "";
    int shown = 0;
    foreach (nodes[node]) begin
      tb_destination entry = nodes[node];
      if (shown < 4 && entry.deliver_message < entry.messages.size()) begin
        text = {text, $sformatf(" [destination %0d: %0d packets undelivered, next %s packet %0d, %0d chunks open",
                                node, entry.undelivered(), entry.messages[entry.deliver_message].describe(),
                                entry.deliver_index, entry.chunks.size())};
        if (entry.chunks.size() > 0)
          text = {text, $sformatf(", oldest %s reserved %0d granted %0d start %0d spec %0d", entry.chunks[0].describe(),
                                  entry.chunks[0].reserve_seen, entry.chunks[0].granted, entry.chunks[0].start,
                                  entry.chunks[0].spec_count)};
        text = {text, "]"};
        shown++;
      end
    end
    return text;
  endfunction

  function void finish();
    foreach (nodes[node]) begin
      tb_destination entry = nodes[node];
      while (entry.chunks.size() > 0) begin
        close_chunk(entry, entry.chunks[0], common.now);
        void'(entry.chunks.pop_front());
      end
    end
    if (!drained())
      common.fail($sformatf("messages not delivered at the end of the run:%s", outstanding()));
  endfunction

endclass
