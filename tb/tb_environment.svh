class tb_environment;

  tb_context common;
  tb_random random;
  tb_link link;
  tb_host host;
  tb_grants grants;
  tb_sender sender;

  // engine outputs seen in this cycle
  logic desc_ready;
  logic tx_valid;
  logic [TX_W-1:0] tx_data;
  logic ctl_out_valid;
  logic [63:0] ctl_out_flit;
  logic [1:0] ctl_in_credit;

  // engine inputs for the coming edge
  bit core_rst_n;
  bit desc_valid;
  bit [63:0] desc_data;
  bit tx_ready;
  bit ctl_in_valid;
  bit [63:0] ctl_in_flit;
  bit [1:0] ctl_out_credit;

  // scenario controls
  bit reset_request;
  int tx_ready_percent;
  bit filler;
  int filler_reserve_percent;
  int filler_node;

  // resets
  bit in_reset;
  int reset_edge;
  int release_edge;
  int resets;
  int first_flit_edge;
  int first_descriptor_edge;

  // transmit port
  bit presenting;
  int presented_edge;
  bit [TX_W-1:0] presented_data;
  int last_idle;
  int presented_idle;

  // counts
  int descriptors;
  int transmits;
  int flits_in;
  int flits_out;
  int credits_in[2];

  // measurement window
  bit window_open;
  bit window_needs_descriptors;
  int window_cycles;
  int window_desc;
  int window_ctl;
  int window_tx;
  int window_offered;
  int window_reserves_in;
  int window_reserves_out;
  int window_acks;
  int figure_desc;
  int figure_ctl;
  int figure_tx;

  function new(bit [63:0] seed, bit trace);
    common = new();
    common.trace = trace;
    random = new(seed);
    link = new(common, random);
    host = new(random);
    grants = new(common, link, random);
    sender = new(common, link, random);
    reset_request = 1;
    tx_ready_percent = 100;
    filler = 0;
    filler_reserve_percent = 30;
    filler_node = 0;
    in_reset = 0;
    reset_edge = 0;
    release_edge = 0;
    resets = 0;
    first_flit_edge = NEVER;
    first_descriptor_edge = NEVER;
    presenting = 0;
    presented_edge = 0;
    presented_data = 0;
    last_idle = -1;
    presented_idle = -1;
    descriptors = 0;
    transmits = 0;
    flits_in = 0;
    flits_out = 0;
    credits_in[0] = 0;
    credits_in[1] = 0;
    window_open = 0;
    window_needs_descriptors = 0;
    figure_desc = -1;
    figure_ctl = -1;
    figure_tx = -1;
    core_rst_n = 0;
    desc_valid = 0;
    desc_data = 0;
    tx_ready = 0;
    ctl_in_valid = 0;
    ctl_in_flit = 0;
    ctl_out_credit = 0;
  endfunction

  function void trace(int cycle, string text);
    if (common.trace)
      $display("TRACE %0d %s", cycle, text);
  endfunction

  function void reset_models(int cycle);
    common.epoch++;
    common.engine_up = 0;
    common.init_end = NEVER;
    common.quiet_end = NEVER;
    common.reset_config(cycle);
    sender.reset();
    grants.reset();
    link.reset();
    presenting = 0;
    first_flit_edge = NEVER;
    first_descriptor_edge = NEVER;
  endfunction

  function bit choose_ready();
    if (tx_ready_percent >= 100)
      return 1;
    if (tx_ready_percent <= 0)
      return 0;
    return random.chance(tx_ready_percent);
  endfunction

  function void check_low(int cycle);
    if (desc_ready !== 1'b0 || tx_valid !== 1'b0 || ctl_out_valid !== 1'b0 || ctl_in_credit !== 2'b00)
      common.fail($sformatf("outputs not low during reset or initialisation (desc_ready %b tx_valid %b ctl_out_valid %b ctl_in_credit %b)",
                            desc_ready, tx_valid, ctl_out_valid, ctl_in_credit));
  endfunction

  // pins while the engine is in reset or initialisation; transfers at the first edges are discarded
  function void quiet_pins(int cycle);
    desc_valid = host.offer();
    desc_data = host.current;
    if (desc_valid && desc_ready === 1'b1) begin
      host.taken();
      common.info($sformatf("descriptor %016h taken at cycle %0d of a reset and discarded", desc_data, cycle));
    end
    tx_ready = choose_ready();
    ctl_in_valid = 0;
    ctl_in_flit = 0;
    ctl_out_credit = 0;
    presenting = 0;
    link.release_due(cycle);
  endfunction

  function void step(int cycle);
    tb_flit flit;
    common.now = cycle;

    // reset pin
    core_rst_n = !reset_request;
    if (reset_request && !in_reset) begin
      in_reset = 1;
      reset_edge = cycle;
      resets++;
      trace(cycle, "RESET core");
      reset_models(cycle);
    end else if (!reset_request && in_reset) begin
      in_reset = 0;
      release_edge = cycle;
    end

    // initialisation ends with desc_ready high
    if (!common.engine_up) begin
      if (!in_reset && cycle >= reset_edge + 3 && desc_ready === 1'b1) begin
        common.engine_up = 1;
        common.init_end = cycle;
        common.quiet_end = cycle + LIFETIME_CYCLES;
        link.init_done();
        trace(cycle, "READY");
        common.info($sformatf("initialisation ended %0d cycles after the reset was released", cycle - release_edge));
        if (cycle - release_edge > 201)
          common.fail($sformatf("initialisation took %0d cycles, more than 200", cycle - release_edge));
      end else begin
        if (cycle >= reset_edge + 3)
          check_low(cycle);
        quiet_pins(cycle);
        return;
      end
    end

    if ($isunknown(desc_ready) || $isunknown(tx_valid) || $isunknown(ctl_out_valid) || $isunknown(ctl_in_credit))
      common.fail("a control output is unknown after reset");
    if (tx_valid === 1'b1 && $isunknown(tx_data))
      common.fail("tx_data is unknown while tx_valid is high");
    if (ctl_out_valid === 1'b1 && $isunknown(ctl_out_flit))
      common.fail("ctl_out_flit is unknown while ctl_out_valid is high");

    // flit into the engine, on credits counted before this edge
    link.release_due(cycle);
    flit = link.choose(cycle);
    if (flit != null)
      ;
    else if (filler)
      flit = make_filler(cycle);
    if (flit != null) begin
      ctl_in_valid = 1;
      ctl_in_flit = flit.data;
      accept_flit(flit, cycle);
    end else begin
      ctl_in_valid = 0;
      ctl_in_flit = 0;
    end

    // credits from the engine
    for (int channel = 0; channel < 2; channel++)
      if (ctl_in_credit[channel] === 1'b1) begin
        credits_in[channel]++;
        trace(cycle, $sformatf("CREDIT_IN %0d", channel));
      end
    link.engine_credits(ctl_in_credit, cycle);

    // transmit decisions, and packets reaching their destinations; a decision leaving at this edge counts
    // as gone for a reserve flit at the same edge
    tx_ready = choose_ready();
    transmit(cycle);
    sender.network_step(cycle);

    // flit from the engine
    link.count_chance(ctl_out_valid === 1'b1 && flit_channel(ctl_out_flit) == 1);
    if (ctl_out_valid === 1'b1)
      engine_flit(ctl_out_flit, cycle);

    // router
    link.forward(cycle);
    ctl_out_credit = link.pulses(cycle);
    for (int channel = 0; channel < 2; channel++)
      if (ctl_out_credit[channel])
        trace(cycle, $sformatf("CREDIT_OUT %0d", channel));

    // descriptors
    desc_valid = host.offer();
    desc_data = host.current;
    if (desc_valid && desc_ready === 1'b1) begin
      descriptors++;
      trace(cycle, $sformatf("DESC %016h", desc_data));
      if (first_descriptor_edge == NEVER)
        first_descriptor_edge = cycle;
      sender.add_message(desc_data, cycle);
      host.taken();
      if (window_open)
        window_desc++;
    end

    if (window_open) begin
      window_cycles++;
      if ((desc_valid || !window_needs_descriptors) && tx_ready)
        window_offered++;
    end
  endfunction

  function void accept_flit(tb_flit flit, int cycle);
    flit.accepted = cycle;
    flits_in++;
    if (first_flit_edge == NEVER)
      first_flit_edge = cycle;
    if (window_open) begin
      window_ctl++;
      if (flit.role == ROLE_RESERVE)
        window_reserves_in++;
      if (flit.role == ROLE_ACK || flit.role == ROLE_NACK)
        window_acks++;
    end
    trace(cycle, $sformatf("IN %016h", flit.data));
    case (flit.role)
      ROLE_GRANT, ROLE_ACK, ROLE_NACK: sender.response_accepted(flit, cycle);
      ROLE_LOOP_GRANT: sender.loop_grant_accepted(flit, cycle);
      ROLE_RESERVE: grants.accepted(flit, cycle);
      ROLE_CONFIGURE:
        if (flit_destination(flit.data) == common.config_at(cycle).node_id) begin
          common.write_config(int'(flit.data[CONFIG_ADDR_LSB +: 4]), flit.data[CONFIG_DATA_LSB +: 32], cycle);
          // no flit follows a change of the node identifier until the new value applies
          if (flit.data[CONFIG_ADDR_LSB +: 4] == REG_NODE_ID)
            link.hold_until = cycle + 4;
        end
      default: ;
    endcase
  endfunction

  function void engine_flit(bit [63:0] flit, int cycle);
    flits_out++;
    trace(cycle, $sformatf("OUT %016h", flit));
    link.engine_flit(flit, cycle);
    if (common.stable(cycle - 64, cycle) && flit_source(flit) != common.node_id())
      common.fail($sformatf("flit %016h carries source %0d, the node identifier is %0d", flit, flit_source(flit),
                            common.node_id()));
    if (window_open && flit_kind(flit) == int'(FLIT_RESERVE))
      window_reserves_out++;
    case (flit_kind(flit))
      int'(FLIT_RESERVE): sender.engine_reserve(flit, cycle);
      int'(FLIT_GRANT): grants.engine_grant(flit, cycle);
      default: common.fail($sformatf("engine sent flit %016h of type %0d", flit, flit_kind(flit)));
    endcase
  endfunction

  function void transmit(int cycle);
    if (tx_valid === 1'b1) begin
      if (!presenting) begin
        presenting = 1;
        presented_edge = cycle;
        presented_data = tx_data;
        presented_idle = last_idle;
      end else if (tx_data !== presented_data)
        common.fail($sformatf("tx_data changed from %019h to %019h while tx_valid was held", presented_data,
                              tx_data));
      if (tx_ready) begin
        transmits++;
        if (window_open)
          window_tx++;
        trace(cycle, $sformatf("TX %019h", presented_data));
        presenting = 0;
        sender.decision(presented_data, presented_edge, cycle, presented_idle);
      end
    end else begin
      if (presenting)
        common.fail("tx_valid fell before its decision was taken");
      last_idle = cycle;
    end
  endfunction

  // channel 0 and 1 fillers that need no output flit, and reservations within a budget
  function tb_flit make_filler(int cycle);
    tb_flit flit = null;
    int channel = -1;
    if (link.can_send(0, cycle)) begin
      channel = 0;
      if (random.chance(filler_reserve_percent)) begin
        int source;
        int count;
        source = random.below(256);
        if (source == common.node_id())
          source = source ^ 1;
        count = random.range(1, 16);
        flit = grants.reserve_flit(source, random.below(4), count);
      end else begin
        bit [43:0] payload;
        payload = 0;
        payload[CONFIG_ADDR_LSB +: 4] = REG_CLASS_POLICY;
        payload[CONFIG_DATA_LSB +: 32] = 32'(common.latest().class_policy);
        flit = new_flit(build_flit(int'(FLIT_CONFIG), common.latest().node_id, filler_node, payload), ROLE_CONFIGURE,
                        common.epoch);
      end
    end else if (link.can_send(1, cycle)) begin
      bit [43:0] payload;
      payload = 0;
      channel = 1;
      payload[11:0] = 12'(random.below(4096));
      flit = new_flit(build_flit(int'(FLIT_ACK), common.latest().node_id, filler_node, payload), ROLE_PLAIN,
                      common.epoch);
    end
    if (flit != null) begin
      link.credit[channel]--;
      link.sent[channel]++;
      if (channel == 1)
        link.drain_edges.push_back(cycle);
    end
    return flit;
  endfunction

  // measurement window; descriptors count only where the bench offers one in every cycle
  function void open_window(bit with_descriptors);
    window_open = 1;
    window_needs_descriptors = with_descriptors;
    window_cycles = 0;
    window_desc = 0;
    window_ctl = 0;
    window_tx = 0;
    window_offered = 0;
    window_reserves_in = 0;
    window_reserves_out = 0;
    window_acks = 0;
  endfunction

  function void close_window(string name);
    int desc_pct;
    int ctl_pct;
    int tx_pct;
    window_open = 0;
    desc_pct = window_cycles > 0 ? 100 * window_desc / window_cycles : 0;
    ctl_pct = window_cycles > 0 ? 100 * window_ctl / window_cycles : 0;
    tx_pct = window_cycles > 0 ? 100 * window_tx / window_cycles : 0;
    common.info($sformatf("%s window of %0d cycles: %0d descriptors, %0d control flits, %0d decisions (%0d, %0d, %0d percent); %0d acks and nacks, %0d reservations in and %0d out",
                          name, window_cycles, window_desc, window_ctl, window_tx, desc_pct, ctl_pct, tx_pct,
                          window_acks, window_reserves_in, window_reserves_out));
    if (window_offered != window_cycles)
      common.fail($sformatf("%s window: the bench did not offer a transfer in every cycle", name));
    if (window_reserves_in + window_reserves_out > window_cycles)
      common.fail($sformatf("%s window: the control mix needs more than one output flit per cycle", name));
    if (window_needs_descriptors && (figure_desc < 0 || desc_pct < figure_desc))
      figure_desc = desc_pct;
    if (figure_tx < 0 || tx_pct < figure_tx)
      figure_tx = tx_pct;
    if (figure_ctl < 0 || ctl_pct < figure_ctl)
      figure_ctl = ctl_pct;
  endfunction

endclass
