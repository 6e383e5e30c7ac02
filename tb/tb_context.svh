class tb_context;

  int now;
  bit failed;
  bit keep_going;
  int failures;
  bit trace;
  int epoch;
  bit engine_up;
  int init_end;
  int quiet_end;
  tb_config history[$];
  int possible[$];
  int effective[$];

  // window over which a chunk or message may have started before it is seen
  int start_window;

  function new();
    tb_config first = new();
    now = 0;
    failed = 0;
    keep_going = 0;
    failures = 0;
    trace = 0;
    epoch = 0;
    engine_up = 0;
    init_end = NEVER;
    quiet_end = NEVER;
    start_window = 128;
    history.push_back(first);
    possible.push_back(0);
    effective.push_back(0);
  endfunction

  function void fail(string reason);
    failures++;
    if (failed && (!keep_going || failures > 40))
      return;
    failed = 1;
    $display("BENCH FAIL cycle %0d: %s", now, reason);
    if (!keep_going)
      $error("karaj_cce_tb: %s", reason);
  endfunction

  function void info(string text);
    $display("INFO cycle %0d: %s", now, text);
  endfunction

  // configuration
  function void reset_config(int cycle);
    tb_config first = new();
    history.delete();
    possible.delete();
    effective.delete();
    history.push_back(first);
    possible.push_back(cycle);
    effective.push_back(cycle);
  endfunction

  // a written value may apply from the cycle after the flit is accepted, and does from the fourth
  function void write_config(int address, bit [31:0] value, int accepted);
    tb_config next = history[$].copy();
    next.write(address, value);
    if (next.same(history[$]))
      return;
    history.push_back(next);
    possible.push_back(accepted + 1);
    effective.push_back(accepted + 4);
  endfunction

  function tb_config config_at(int cycle);
    for (int index = history.size() - 1; index > 0; index--)
      if (effective[index] <= cycle)
        return history[index];
    return history[0];
  endfunction

  function tb_config latest();
    return history[$];
  endfunction

  function void candidates(int low, int high, ref tb_config list[$]);
    list.delete();
    for (int index = 0; index < history.size(); index++) begin
      int from = possible[index];
      int last_cycle = index + 1 < history.size() ? effective[index + 1] - 1 : NEVER;
      if (index == 0)
        from = -NEVER;
      if (from <= high && last_cycle >= low)
        list.push_back(history[index]);
    end
    if (list.size() == 0)
      list.push_back(config_at(high));
  endfunction

  function bit stable(int low, int high);
    tb_config list[$];
    candidates(low, high, list);
    return list.size() == 1;
  endfunction

  function int node_id();
    return config_at(now).node_id;
  endfunction

endclass
