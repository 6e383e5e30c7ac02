class tb_request;

  int source;
  int traffic_class;
  int count;
  int chunk_number;
  int accepted;
  bit buffer_empty;

endclass
