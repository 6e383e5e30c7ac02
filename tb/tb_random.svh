class tb_random;

  bit [63:0] state;

  function new(bit [63:0] seed);
    reseed(seed);
  endfunction

  function void reseed(bit [63:0] seed);
    state = seed ^ 64'h9e37_79b9_7f4a_7c15;
    if (state == 0)
      state = 64'h1;
    repeat (4)
      void'(next());
  endfunction

  function bit [63:0] next();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function int below(int limit);
    bit [63:0] value;
    if (limit <= 1)
      return 0;
    value = next();
    return int'(value[62:0] % 63'(limit));
  endfunction

  function int range(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return below(100) < percent;
  endfunction

endclass
