class tb_decision;

  bit [TX_W-1:0] data;
  int handle;
  int destination;
  int traffic_class;
  int index;
  bit last;
  bit speculative;
  bit replay;
  bit [TAG_W-1:0] tag;
  int slot;
  int offset;
  int generation;
  int ttw;
  int presented;
  int cycle;
  int ready_low;

  function new(bit [TX_W-1:0] data, int presented, int cycle, int ready_low);
    this.data = data;
    handle = int'(data[TX_HANDLE_LSB +: HANDLE_W]);
    destination = int'(data[TX_DEST_LSB +: 8]);
    traffic_class = int'(data[TX_CLASS_LSB +: 2]);
    index = int'(data[TX_INDEX_LSB +: SIZE_W]);
    last = data[TX_LAST_BIT];
    speculative = data[TX_SPEC_BIT];
    replay = data[TX_REPLAY_BIT];
    tag = data[TX_TAG_LSB +: TAG_W];
    slot = int'(tag[11:7]);
    offset = int'(tag[6:3]);
    generation = int'(tag[2:0]);
    ttw = int'(data[TX_TTW_LSB +: TTW_W]);
    this.presented = presented;
    this.cycle = cycle;
    this.ready_low = ready_low;
  endfunction

  function string describe();
    return $sformatf("decision %021h (destination %0d, handle %07h, packet %0d%s%s)", {3'b0, data}, destination,
                     handle, index, speculative ? ", speculative" : "", replay ? ", replay" : "");
  endfunction

endclass
