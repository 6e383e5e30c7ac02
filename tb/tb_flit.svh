class tb_flit;

  bit [63:0] data;
  int role;
  tb_chunk chunk;
  int offset;
  int epoch;
  int accepted;

  function new(bit [63:0] data, int role, int epoch);
    this.data = data;
    this.role = role;
    this.epoch = epoch;
    chunk = null;
    offset = 0;
    accepted = -1;
  endfunction

endclass

function automatic tb_flit new_flit(bit [63:0] data, int role, int epoch);
  tb_flit flit;
  flit = new(data, role, epoch);
  return flit;
endfunction
