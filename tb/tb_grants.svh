class tb_grants;

  tb_context common;
  tb_link link;
  tb_random random;

  // reservations accepted by the engine, per class in order
  tb_request expected[4][$];
  int grant_count[256];
  int source_chunk[256];

  // schedule end of each class after its last grant, in sixteenths of the engine's own time, known
  // within a range because the take precedes the grant flit by up to eight cycles
  bit have_previous[4];
  longint schedule_low[4];
  longint schedule_high[4];

  int requested;
  int granted;
  int checked;
  int longest_wait;

  function new(tb_context common, tb_link link, tb_random random);
    this.common = common;
    this.link = link;
    this.random = random;
    for (int source = 0; source < 256; source++)
      source_chunk[source] = 0;
    requested = 0;
    granted = 0;
    checked = 0;
    longest_wait = 0;
    reset();
  endfunction

  function void reset();
    for (int traffic_class = 0; traffic_class < 4; traffic_class++) begin
      expected[traffic_class].delete();
      have_previous[traffic_class] = 0;
    end
    for (int source = 0; source < 256; source++)
      grant_count[source] = 0;
  endfunction

  function tb_flit reserve_flit(int source, int traffic_class, int count, int destination = -1);
    bit [43:0] payload = 0;
    tb_flit flit;
    if (destination < 0)
      destination = common.latest().node_id;
    payload[FLIT_CLASS_LSB +: 2] = traffic_class[1:0];
    payload[FLIT_COUNT_LSB +: SIZE_W] = SIZE_W'(count - 1);
    payload[FLIT_CHUNK_LSB +: 2] = source_chunk[source][1:0];
    source_chunk[source]++;
    flit = new_flit(build_flit(int'(FLIT_RESERVE), destination, source, payload), ROLE_RESERVE, common.epoch);
    return flit;
  endfunction

  function void accepted(tb_flit flit, int cycle);
    tb_request request;
    if (flit_kind(flit.data) != int'(FLIT_RESERVE))
      return;
    if (flit_destination(flit.data) != common.config_at(cycle).node_id)
      return;
    request = new();
    request.source = flit_source(flit.data);
    request.traffic_class = int'(flit.data[FLIT_CLASS_LSB +: 2]);
    request.count = int'(flit.data[FLIT_COUNT_LSB +: SIZE_W]) + 1;
    request.chunk_number = int'(flit.data[FLIT_CHUNK_LSB +: 2]);
    request.accepted = cycle;
    request.buffer_empty = link.credit[0] == VC_DEPTH - 1 && link.forward_percent == 100 && !link.router_stall[1] &&
                           link.engine_view(1) > waiting();
    expected[request.traffic_class].push_back(request);
    requested++;
  endfunction

  // grant leaving the engine at this cycle
  function void engine_grant(bit [63:0] flit, int cycle);
    int source = flit_destination(flit);
    int traffic_class = int'(flit[FLIT_CLASS_LSB +: 2]);
    int number = int'(flit[GRANT_CHUNK_LSB +: 2]);
    int grant_sequence = int'(flit[GRANT_SEQ_LSB +: 8]);
    longint wait_cycles = longint'(flit[GRANT_WAIT_LSB +: WAIT_W]);
    tb_request request;
    tb_config list[$];

    if (expected[traffic_class].size() == 0) begin
      common.fail($sformatf("grant to node %0d in class %0d with no reservation of that class waiting", source,
                            traffic_class));
      return;
    end
    request = expected[traffic_class].pop_front();
    if (request.source != source || request.chunk_number != number) begin
      common.fail($sformatf("class %0d grant to node %0d chunk %0d, but the oldest reservation is from node %0d chunk %0d",
                            traffic_class, source, number, request.source, request.chunk_number));
      return;
    end
    if (grant_sequence != grant_count[source] % 256)
      common.fail($sformatf("grant to node %0d carries sequence %0d, expected %0d", source, grant_sequence,
                            grant_count[source] % 256));
    grant_count[source]++;
    granted++;

    // with an empty buffer and a channel 1 credit held, the grant is driven from the fifth edge
    if (request.buffer_empty && link.starved_edge < request.accepted && cycle != request.accepted + 6)
      common.fail($sformatf("grant to node %0d appears at cycle %0d for a reserve flit accepted at %0d into an empty buffer, expected %0d",
                            source, cycle, request.accepted, request.accepted + 6));
    if (wait_cycles > longest_wait)
      longest_wait = int'(wait_cycles);

    // lead counter
    common.candidates(request.accepted, cycle, list);
    check_wait(traffic_class, source, request, wait_cycles, cycle, list);
  endfunction

  // the wait is taken two cycles after the reservation leaves the input buffer, which it enters at the edge
  // after it is accepted, and the grant flit is driven at most eight cycles later; find the takes that the
  // wait allows under the lead counter, and the schedule ends that they leave
  function void check_wait(int traffic_class, int source, tb_request request, longint wait_cycles, int cycle,
                           tb_config list[$]);
    longint take_low = request.accepted + 2;
    longint take_high = cycle - 1;
    longint new_low = 0;
    longint new_high = 0;
    bit found = 0;
    longint low_end;
    longint high_end;
    if (link.starved_edge < request.accepted && cycle - 9 > take_low)
      take_low = cycle - 9;
    low_end = have_previous[traffic_class] ? schedule_low[traffic_class] : 0;
    high_end = have_previous[traffic_class] ? schedule_high[traffic_class] + 16 : 0;
    foreach (list[position]) begin
      longint work = longint'(request.count) * list[position].packet_time;
      if (wait_cycles == 0) begin
        longint first = ceil_sixteenths(low_end);
        if (first < take_low)
          first = take_low;
        if (first <= take_high) begin
          longint low = 16 * first + work;
          longint high = 16 * take_high + work + 16;
          if (!found || low < new_low)
            new_low = low;
          if (!found || high > new_high)
            new_high = high;
          found = 1;
        end
      end else begin
        longint low = 16 * (take_low + wait_cycles - 1) + 1;
        longint high = 16 * (take_high + wait_cycles);
        if (low < low_end)
          low = low_end;
        if (high > high_end)
          high = high_end;
        if (low <= high) begin
          if (!found || low + work < new_low)
            new_low = low + work;
          if (!found || high + work > new_high)
            new_high = high + work;
          found = 1;
        end
      end
    end
    checked++;
    if (!found) begin
      common.fail($sformatf("class %0d grant to node %0d (reservation accepted at %0d, grant at %0d) carries wait %0d; the lead counter allows starts between %0d and %0d sixteenths",
                            traffic_class, source, request.accepted, cycle, wait_cycles, low_end, high_end));
      have_previous[traffic_class] = 0;
      return;
    end
    have_previous[traffic_class] = 1;
    schedule_low[traffic_class] = new_low;
    schedule_high[traffic_class] = new_high;
  endfunction

  function int waiting();
    int count = 0;
    for (int traffic_class = 0; traffic_class < 4; traffic_class++)
      count += expected[traffic_class].size();
    return count;
  endfunction

endclass
