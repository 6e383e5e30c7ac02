class tb_decision;

  bit [TX_W-1:0] data;
  int handle;
  int sequence_number;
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
  int last_idle;

  function new(bit [TX_W-1:0] data, int presented, int cycle, int last_idle);
    this.data = data;
    handle = int'(data[TX_HANDLE_LSB +: DESC_HANDLE_W]);
    sequence_number = int'(data[TX_SEQUENCE_LSB +: SEQUENCE_W]);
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
    this.last_idle = last_idle;
  endfunction

  function string describe();
    return $sformatf("decision %019h (destination %0d, sequence %0d, handle %05h, packet %0d%s%s)", data,
                     destination, sequence_number, handle, index, speculative ? ", speculative" : "",
                     replay ? ", replay" : "");
  endfunction

endclass
