class tb_packet;

  tb_message message;
  int index;
  bit speculative;
  bit replay;
  tb_chunk chunk;
  int offset;
  int sent;

  function new(tb_message message, int index, bit speculative, bit replay, tb_chunk chunk, int offset, int sent);
    this.message = message;
    this.index = index;
    this.speculative = speculative;
    this.replay = replay;
    this.chunk = chunk;
    this.offset = offset;
    this.sent = sent;
  endfunction

endclass
