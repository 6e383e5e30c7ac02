module karaj_cce_tb;

  import karaj_pkg::*;
  import karaj_cce_tb_pkg::*;

  // clocks; in the scan clock run the scan clocks drive every root and core_clk and rx_clk are low
  logic core_clk;
  logic rx_clk;
  logic scan_clk;
  logic engine_clk;
  logic bus_clk;
  bit test_mode;
  real core_period;
  real rx_period;
  real engine_period;
  int edge_count;

  // engine pins
  logic core_rst_n;
  logic ctl_in_valid;
  logic [63:0] ctl_in_flit;
  logic [1:0] ctl_in_credit;
  logic ctl_out_valid;
  logic [63:0] ctl_out_flit;
  logic [1:0] ctl_out_credit;
  logic desc_valid;
  logic desc_ready;
  logic [63:0] desc_data;
  logic tx_valid;
  logic tx_ready;
  logic [TX_W-1:0] tx_data;
  logic rx_rst_n;
  logic [511:0] rx_in_data;
  logic [63:0] rx_in_sideband;
  logic [511:0] rx_out_data;
  logic [63:0] rx_out_sideband;
  logic [15:0] scan_out;

  // run settings
  string test_name;
  bit [63:0] seed;
  bit trace;
  int cycle_limit;
  tb_environment env;

  // pass-through control
  int rx_pulse_request;
  int rx_pulse_length;
  bit rx_failed;
  int rx_checked;
  int rx_resets;

  karaj_cce dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ctl_in_valid(ctl_in_valid),
    .ctl_in_flit(ctl_in_flit),
    .ctl_in_credit(ctl_in_credit),
    .ctl_out_valid(ctl_out_valid),
    .ctl_out_flit(ctl_out_flit),
    .ctl_out_credit(ctl_out_credit),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_in_data(rx_in_data),
    .rx_in_sideband(rx_in_sideband),
    .rx_out_data(rx_out_data),
    .rx_out_sideband(rx_out_sideband),
    .scan_clk0(scan_clk),
    .scan_clk1(scan_clk),
    .scan_clk2(scan_clk),
    .scan_clk3(scan_clk),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  rx_bus_model rx_bus (
    .rx_clk(bus_clk),
    .core_cycle(edge_count),
    .trace(trace),
    .seed(seed),
    .pulse_request(rx_pulse_request),
    .pulse_length(rx_pulse_length),
    .rx_rst_n(rx_rst_n),
    .rx_in_data(rx_in_data),
    .rx_in_sideband(rx_in_sideband),
    .rx_out_data(rx_out_data),
    .rx_out_sideband(rx_out_sideband),
    .failed(rx_failed),
    .checked(rx_checked),
    .resets(rx_resets)
  );

  // pins idle until the first step
  initial begin
    core_rst_n = 0;
    ctl_in_valid = 0;
    ctl_in_flit = 0;
    ctl_out_credit = 0;
    desc_valid = 0;
    desc_data = 0;
    tx_ready = 0;
    edge_count = 0;
    rx_pulse_request = 0;
    rx_pulse_length = 0;
  end

  // the scan clocks run in phase at 100 MHz, so that the engine works as on core_clk
  initial begin
    string name;
    core_period = 1.111;
    rx_period = 1.280;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.111;
    test_mode = $value$plusargs("test=%s", name) && name == "scan_clocks";
    engine_period = test_mode ? 10.0 : core_period;
    core_clk = 0;
    scan_clk = 0;
    forever begin
      #(engine_period / 2.0);
      if (test_mode)
        scan_clk = ~scan_clk;
      else
        core_clk = ~core_clk;
    end
  end

  initial begin
    rx_clk = 0;
    #0.3;
    if (!test_mode)
      forever begin
        #(rx_period / 2.0);
        rx_clk = ~rx_clk;
      end
  end

  assign engine_clk = test_mode ? scan_clk : core_clk;
  assign bus_clk = test_mode ? scan_clk : rx_clk;

  always @(posedge engine_clk)
    edge_count <= edge_count + 1;

  // one cycle of the bench: read the engine outputs, drive its inputs for the coming cycle
  task automatic tick(int count = 1);
    repeat (count) begin
      @(negedge engine_clk);
      env.desc_ready = desc_ready;
      env.tx_valid = tx_valid;
      env.tx_data = tx_data;
      env.ctl_out_valid = ctl_out_valid;
      env.ctl_out_flit = ctl_out_flit;
      env.ctl_in_credit = ctl_in_credit;
      env.step(edge_count + 1);
      core_rst_n = env.core_rst_n;
      desc_valid = env.desc_valid;
      desc_data = env.desc_data;
      tx_ready = env.tx_ready;
      ctl_in_valid = env.ctl_in_valid;
      ctl_in_flit = env.ctl_in_flit;
      ctl_out_credit = env.ctl_out_credit;
      if (env.common.now > cycle_limit)
        env.common.fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      if ((env.common.failed && !env.common.keep_going) || rx_failed || env.common.failures > 40) begin
        #(engine_period / 4.0);
        $finish;
      end
    end
  endtask

  task automatic wait_until_up(int limit = 400);
    int waited = 0;
    while (!env.common.engine_up) begin
      tick();
      waited++;
      if (waited > limit)
        env.common.fail("engine did not finish initialisation");
    end
  endtask

  task automatic power_up();
    env.reset_request = 1;
    tick(8);
    env.reset_request = 0;
    wait_until_up();
  endtask

  task automatic core_reset(int length);
    env.reset_request = 1;
    tick(length);
    env.reset_request = 0;
    wait_until_up();
  endtask

  task automatic rx_reset(int length);
    rx_pulse_length = length;
    rx_pulse_request++;
  endtask

  task automatic wait_quiet_end(int margin = 0);
    while (env.common.now < env.common.quiet_end + margin)
      tick();
  endtask

  function automatic bit drained();
    return env.sender.drained() && env.grants.waiting() == 0 && env.host.empty() && env.link.waiting(0) == 0;
  endfunction

  task automatic wait_drained(int limit, string what);
    int waited = 0;
    while (!drained()) begin
      tick();
      waited++;
      if (waited > limit) begin
        env.common.fail($sformatf("%s: not drained after %0d cycles (%0d reservations ungranted):%s", what, limit,
                                  env.grants.waiting(), env.sender.outstanding()));
        tick();
      end
    end
  endtask

  task automatic configure(logic [3:0] address, int value);
    bit [43:0] payload = 0;
    tb_flit flit;
    payload[CONFIG_ADDR_LSB +: 4] = address;
    payload[CONFIG_DATA_LSB +: 32] = 32'(value);
    flit = new_flit(build_flit(int'(FLIT_CONFIG), env.common.latest().node_id, 1, payload), ROLE_CONFIGURE,
               env.common.epoch);
    env.link.push(flit);
    while (flit.accepted < 0)
      tick();
    tick(8);
  endtask

  task automatic wait_held(int destination, int count, int limit = 2000);
    int waited = 0;
    while (env.sender.nodes[destination].held.size() < count) begin
      tick();
      waited++;
      if (waited > limit)
        env.common.fail($sformatf("no reservation from destination %0d within %0d cycles", destination, limit));
    end
  endtask

  task automatic wait_delivered(int destination, int limit);
    int waited = 0;
    while (env.sender.nodes[destination].undelivered() > 0) begin
      tick();
      waited++;
      if (waited > limit)
        env.common.fail($sformatf("destination %0d not served within %0d cycles:%s", destination, limit,
                                  env.sender.outstanding()));
    end
  endtask

  function automatic int remote(int number);
    int node = number & 255;
    if (node == env.common.latest().node_id)
      node = node ^ 8'h80;
    return node;
  endfunction

  function automatic void push(int destination, int traffic_class, int size);
    env.host.push(destination, traffic_class, size);
  endfunction

  function automatic void push_prompt(int destination, int traffic_class, int size, int limit);
    bit [63:0] descriptor = env.host.make(destination, traffic_class, size);
    env.sender.prompt[int'(descriptor[DESC_HANDLE_LSB +: DESC_HANDLE_W])] = limit;
    env.host.pending.push_back(descriptor);
  endfunction

  function automatic void remote_reserve(int source, int traffic_class, int count);
    env.link.push(env.grants.reserve_flit(source, traffic_class, count));
  endfunction

  function automatic void set_remote(int delay, int jitter, int ack_delay, int ack_jitter, int drop_percent);
    for (int node = 0; node < 256; node++) begin
      env.sender.nodes[node].grant_delay = delay;
      env.sender.nodes[node].grant_jitter = jitter;
      env.sender.nodes[node].ack_delay = ack_delay;
      env.sender.nodes[node].ack_jitter = ack_jitter;
      env.sender.nodes[node].drop_percent = drop_percent;
    end
  endfunction

  // a message of random size to a random destination of a set
  function automatic void push_random(int first, int count, int long_percent, int longest);
    int destination = remote(first + env.random.below(count));
    int size = env.random.chance(long_percent) ? env.random.range(4, longest) : env.random.range(1, 3);
    push(destination, env.random.below(4), size);
  endfunction

  // Where a call takes several random arguments, they are drawn into variables last first, the order
  // in which Verilator evaluates arguments, so that the four-state simulator, which evaluates them
  // first to last, runs the same traffic.
  function automatic void push_any(int first, int count, int low_size, int high_size);
    int size = env.random.range(low_size, high_size);
    int traffic_class = env.random.below(4);
    push(remote(first + env.random.below(count)), traffic_class, size);
  endfunction

  function automatic void reserve_any(int largest);
    int count = env.random.range(1, largest);
    int traffic_class = env.random.below(4);
    remote_reserve(remote(env.random.below(256)), traffic_class, count);
  endfunction

  function automatic void push_workload(int count, int hot_first);
    for (int index = 0; index < count; index++) begin
      int choice = env.random.below(1000);
      if (choice < 4) begin
        int size = env.random.range(16, 24);
        push(hot_first + env.random.below(2), 1, size);
      end else if (choice < 800)
        push_any(16, 224, 1, 1);
      else if (choice < 900)
        push_any(16, 224, 2, 3);
      else if (choice < 975)
        push_any(16, 224, 4, 8);
      else
        push_any(16, 224, 9, 24);
    end
  endfunction

  task automatic finish_run();
    int waited = 0;
    wait_drained(40000, "end of run");

    // every credit comes back once the engine's input buffers are empty, dropped flits included
    while (env.link.credit[0] != VC_DEPTH || env.link.credit[1] != VC_DEPTH) begin
      tick();
      waited++;
      if (waited == 200)
        env.common.fail($sformatf("the engine holds %0d and %0d input credits at the end of the run",
                                  VC_DEPTH - env.link.credit[0], VC_DEPTH - env.link.credit[1]));
    end
    env.sender.finish();
    if (env.grants.waiting() != 0)
      env.common.fail($sformatf("%0d reservations were never granted", env.grants.waiting()));
    tick();
    env.common.info($sformatf("%0d descriptors, %0d decisions (%0d speculative, %0d replays), %0d chunks, %0d flits in, %0d flits out, %0d grants checked, %0d pass-through cycles checked, %0d core resets",
                              env.descriptors, env.transmits, env.sender.speculative_count, env.sender.replay_count,
                              env.sender.chunk_count, env.flits_in, env.flits_out, env.grants.checked, rx_checked,
                              env.resets));
    if (env.sender.packets_delivered == 0)
      env.common.fail("no packet was delivered");
    $display("FIGURE cycles %0d", env.common.now);
    if (!env.common.failed && !rx_failed)
      $display("BENCH PASS");
    $finish;
  endtask

  `include "karaj_cce_tb_tests.svh"
  `include "karaj_cce_tb_limits.svh"
  `include "karaj_cce_tb_rules.svh"

  // the rule cases run from a process of their own, so that the simulator compiles them apart from
  // the other cases
  bit rules_run = 0;
  bit rules_done = 0;
  string rules_only;

  initial begin
    wait (rules_run);
    rule_cases(rules_only);
    rules_done = 1;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    // a watchdog on runs that hang, not a rule: the whole limits run, with its rule cases, ends near
    // cycle 324,000
    cycle_limit = test_name == "long_wait" ? 330000 : (test_name == "limits" ? 360000 : 80000);
    env = new(seed, trace);
    env.common.keep_going = $test$plusargs("continue");
    $display("INFO run %s seed %0d clock period %0.3f ns", test_name, seed, engine_period);
    case (test_name)
      "workload": test_workload();
      "grant_window": test_grant_window();
      "chunking": test_chunking();
      "replay": test_replay();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "rx_reset": test_rx_reset();
      "resets": test_resets();
      "random": test_random();
      "fill": test_fill();
      "limits": test_limits();
      "scan_clocks": test_scan_clocks();
      "long_wait": test_long_wait();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("karaj_cce_tb: unknown test");
        $finish;
      end
    endcase
  end

  // watchdog on simulated time as well as on cycles
  initial begin
    #1;
    #(3.0 * cycle_limit * engine_period);
    $display("BENCH FAIL watchdog: simulated time limit reached");
    $error("karaj_cce_tb: watchdog");
    $finish;
  end

endmodule
