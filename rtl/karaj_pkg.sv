package karaj_pkg;

  // sizes
  localparam int NODES = 256;
  localparam int CLASSES = 4;
  localparam int SLOTS = 1024;
  localparam int SPEC_SLOTS = 32;
  localparam int SPEC_TAGS = 16;
  localparam int VC_DEPTH = 8;
  localparam int TIME_W = 32;
  localparam int WAIT_W = 32;
  localparam int SIZE_W = 12;
  localparam int HANDLE_W = 28;
  localparam int DESC_HANDLE_W = 20;
  localparam int SEQUENCE_W = 8;
  localparam int TTW_W = 11;
  localparam int TAG_W = 12;
  localparam int TX_W = 76;

  // core cycles after initialisation in which responses from before the reset
  // may still arrive; the engine discards channel 1 and starts no chunk until then
  localparam int LIFETIME_CYCLES = 4096;

  // a chunk with no grant after this long sends its reserve flit again, since the
  // reserving node may have lost it in a reset
  localparam int RESERVE_TIMEOUT = 8192;

  // a freed speculation slot rests this long, so that its 3-bit generation cannot
  // come round within a packet's lifetime
  localparam int SLOT_REST_CYCLES = 512;

  // descriptor port
  localparam int DESC_DEST_LSB = 0;
  localparam int DESC_CLASS_LSB = 8;
  localparam int DESC_SIZE_LSB = 10;
  localparam int DESC_HANDLE_LSB = 22;

  // transmit decision port
  localparam int TX_HANDLE_LSB = 0;
  localparam int TX_SEQUENCE_LSB = 20;
  localparam int TX_DEST_LSB = 28;
  localparam int TX_CLASS_LSB = 36;
  localparam int TX_INDEX_LSB = 38;
  localparam int TX_LAST_BIT = 50;
  localparam int TX_SPEC_BIT = 51;
  localparam int TX_REPLAY_BIT = 52;
  localparam int TX_TAG_LSB = 53;
  localparam int TX_TTW_LSB = 65;

  // control flit header
  localparam int FLIT_TYPE_LSB = 60;
  localparam int FLIT_DEST_LSB = 52;
  localparam int FLIT_SRC_LSB = 44;

  localparam logic [3:0] FLIT_RESERVE = 4'h1;
  localparam logic [3:0] FLIT_CONFIG = 4'h2;
  localparam logic [3:0] FLIT_GRANT = 4'h8;
  localparam logic [3:0] FLIT_ACK = 4'h9;
  localparam logic [3:0] FLIT_NACK = 4'hA;

  // reserve and grant payload
  localparam int FLIT_CLASS_LSB = 42;
  localparam int FLIT_COUNT_LSB = 30;
  localparam int FLIT_CHUNK_LSB = 28;
  localparam int GRANT_CHUNK_LSB = 40;
  localparam int GRANT_SEQ_LSB = 32;
  localparam int GRANT_WAIT_LSB = 0;

  // config payload
  localparam int CONFIG_ADDR_LSB = 32;
  localparam int CONFIG_DATA_LSB = 0;

  localparam logic [3:0] REG_NMIN = 4'd0;
  localparam logic [3:0] REG_NMAX = 4'd1;
  localparam logic [3:0] REG_TTW = 4'd2;
  localparam logic [3:0] REG_PACKET_TIME = 4'd3;
  localparam logic [3:0] REG_NODE_ID = 4'd4;
  localparam logic [3:0] REG_CLASS_POLICY = 4'd5;
  localparam logic [3:0] REG_SPEC_ENABLE = 4'd6;

  localparam logic [11:0] RESET_NMIN = 12'd4;
  localparam logic [6:0] RESET_NMAX = 7'd16;
  localparam logic [10:0] RESET_TTW = 11'd1024;
  localparam logic [11:0] RESET_PACKET_TIME = 12'h4D0;
  localparam logic [7:0] RESET_NODE_ID = 8'd0;
  localparam logic [3:0] RESET_CLASS_POLICY = 4'd0;
  localparam logic RESET_SPEC_ENABLE = 1'b1;

endpackage
