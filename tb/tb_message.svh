class tb_message;

  int number;
  int handle;
  int destination;
  int traffic_class;
  int size;
  int accepted;
  int treatment;
  int fresh;
  int delivered;
  int first_presented;
  int prompt_limit;

  function new(int number, bit [63:0] descriptor, int accepted);
    this.number = number;
    destination = int'(descriptor[DESC_DEST_LSB +: 8]);
    traffic_class = int'(descriptor[DESC_CLASS_LSB +: 2]);
    size = int'(descriptor[DESC_SIZE_LSB +: SIZE_W]) + 1;
    handle = int'(descriptor[DESC_HANDLE_LSB +: HANDLE_W]);
    this.accepted = accepted;
    treatment = -1;
    fresh = 0;
    delivered = 0;
    first_presented = -1;
    prompt_limit = 0;
  endfunction

  function string describe();
    return $sformatf("message %07h (destination %0d, class %0d, %0d packets)", handle, destination,
                     traffic_class, size);
  endfunction

endclass
