class tb_message;

  int number;
  int position;
  int handle;
  int destination;
  int traffic_class;
  int size;
  int accepted;
  int treatment;
  int delivered;
  int prompt_limit;

  function new(int number, int position, bit [63:0] descriptor, int accepted);
    this.number = number;
    this.position = position;
    destination = int'(descriptor[DESC_DEST_LSB +: 8]);
    traffic_class = int'(descriptor[DESC_CLASS_LSB +: 2]);
    size = int'(descriptor[DESC_SIZE_LSB +: SIZE_W]) + 1;
    handle = int'(descriptor[DESC_HANDLE_LSB +: DESC_HANDLE_W]);
    this.accepted = accepted;
    treatment = -1;
    delivered = 0;
    prompt_limit = 0;
  endfunction

  function string describe();
    return $sformatf("message %05h (destination %0d, sequence %0d, class %0d, %0d packets)", handle, destination,
                     position % 256, traffic_class, size);
  endfunction

endclass
