class tb_host;

  tb_random random;
  bit [63:0] pending[$];
  bit offering;
  bit [63:0] current;
  int gap_percent;
  bit pause;
  int next_handle;
  int offered_count;

  function new(tb_random random);
    this.random = random;
    offering = 0;
    current = 0;
    gap_percent = 0;
    pause = 0;
    next_handle = 1;
    offered_count = 0;
  endfunction

  function bit [63:0] make(int destination, int traffic_class, int size);
    bit [63:0] descriptor;
    descriptor = random.next();
    descriptor[DESC_DEST_LSB +: 8] = destination[7:0];
    descriptor[DESC_CLASS_LSB +: 2] = traffic_class[1:0];
    descriptor[DESC_SIZE_LSB +: SIZE_W] = SIZE_W'(size - 1);
    descriptor[DESC_HANDLE_LSB +: DESC_HANDLE_W] = DESC_HANDLE_W'(next_handle);
    next_handle++;
    return descriptor;
  endfunction

  function void push(int destination, int traffic_class, int size);
    pending.push_back(make(destination, traffic_class, size));
  endfunction

  // a valid descriptor stays offered until it is taken
  function bit offer();
    if (!offering && !pause && pending.size() > 0 && !(gap_percent > 0 && random.chance(gap_percent))) begin
      current = pending.pop_front();
      offering = 1;
      offered_count++;
    end
    return offering;
  endfunction

  function void taken();
    offering = 0;
  endfunction

  function bit empty();
    return !offering && pending.size() == 0;
  endfunction

endclass
