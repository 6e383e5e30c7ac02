class tb_config;

  int nmin;
  int nmax;
  int ttw;
  int packet_time;
  int node_id;
  int class_policy;
  int spec_enable;

  function new();
    nmin = int'(RESET_NMIN);
    nmax = int'(RESET_NMAX);
    ttw = int'(RESET_TTW);
    packet_time = int'(RESET_PACKET_TIME);
    node_id = int'(RESET_NODE_ID);
    class_policy = int'(RESET_CLASS_POLICY);
    spec_enable = int'(RESET_SPEC_ENABLE);
  endfunction

  function tb_config copy();
    tb_config other = new();
    other.nmin = nmin;
    other.nmax = nmax;
    other.ttw = ttw;
    other.packet_time = packet_time;
    other.node_id = node_id;
    other.class_policy = class_policy;
    other.spec_enable = spec_enable;
    return other;
  endfunction

  // nmax of 0 or above 64 reads as 64
  function int chunk_limit();
    return nmax == 0 || nmax > 64 ? 64 : nmax;
  endfunction

  function bit same(tb_config other);
    return nmin == other.nmin && nmax == other.nmax && ttw == other.ttw &&
           packet_time == other.packet_time && node_id == other.node_id &&
           class_policy == other.class_policy && spec_enable == other.spec_enable;
  endfunction

  function void write(int address, bit [31:0] value);
    case (address)
      int'(REG_NMIN): nmin = int'(value[11:0]);
      int'(REG_NMAX): nmax = int'(value[6:0]);
      int'(REG_TTW): ttw = int'(value[TTW_W-1:0]);
      int'(REG_PACKET_TIME): packet_time = int'(value[11:0]);
      int'(REG_NODE_ID): node_id = int'(value[7:0]);
      int'(REG_CLASS_POLICY): class_policy = int'(value[3:0]);
      int'(REG_SPEC_ENABLE): spec_enable = int'(value[0]);
      default: ;
    endcase
  endfunction

endclass
