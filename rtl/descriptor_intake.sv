module descriptor_intake
  import karaj_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // descriptor port
  input  logic        desc_valid,
  input  logic [41:0] desc_data,
  output logic        desc_ready,

  // initialisation
  input  logic        engine_ready,
  output logic        init_done,

  // slot allocation and pending write room
  input  logic        alloc_valid,
  input  logic [9:0]  alloc_slot,
  output logic        alloc_take,
  input  logic [10:0] free_slots,
  input  logic        intake_room,

  // descriptor write
  output logic        enqueue_valid,
  output logic [9:0]  enqueue_slot,
  output logic [63:0] enqueue_word,

  // arrival event
  output logic        arrival_valid,
  output logic [7:0]  arrival_destination,
  output logic [1:0]  arrival_class,
  output logic [9:0]  arrival_slot,
  input  logic        arrival_room
);

  localparam int DATA_W = DESC_HANDLE_LSB + DESC_HANDLE_W;

  // slots kept back so that the descriptors admitted but not yet linked always find one; the
  // count is the registered one, which may still lose the slot taken in this cycle
  localparam logic [10:0] SLOT_HEADROOM = 11'd9;

  // tail bank word: per destination a tail slot and a message sequence, the odd destination at bit 32
  localparam int SEQUENCE_LSB = 10;
  localparam int HALF_LSB = 32;

  logic port_valid;
  logic [DATA_W-1:0] port_data;
  logic ready_last;
  logic taken;

  localparam int SKID_DEPTH = 2;
  localparam int SKID_W = 2;
  logic [SKID_W-1:0] skid_count;
  logic [SKID_W-1:0] skid_count_next;
  logic [SKID_DEPTH-1:0][DATA_W-1:0] skid_data;

  logic first_valid;
  logic [DATA_W-1:0] first_data;
  logic [7:0] first_destination;
  logic first_forward;
  logic first_advance;
  logic tail_read;

  logic second_valid;
  logic [7:0] second_destination;
  logic [1:0] second_class;
  logic [SIZE_W-1:0] second_size;
  logic [DESC_HANDLE_W-1:0] second_handle;
  logic second_forward;
  logic second_held;
  logic second_commit;
  logic second_free;
  logic [63:0] tail_read_data;
  logic [35:0] tail_word;
  logic [35:0] tail_word_next;
  logic [35:0] tail_saved;
  logic [17:0] tail_entry;
  logic [9:0] tail_slot;
  logic [SEQUENCE_W-1:0] tail_sequence;

  logic tail_write;
  logic [6:0] tail_write_address;
  logic [35:0] tail_write_fields;
  logic [63:0] tail_write_data;
  logic sweeping;
  logic [6:0] sweep_word;

  // port register
  always_ff @(posedge clk) begin
    port_valid <= desc_valid;
    port_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= desc_ready;
    end
  end

  assign taken = port_valid && ready_last;

  // first stage, tail read
  // the oldest descriptor of the skid and the port register reads its tail word, but when the
  // second stage writes that word in this cycle, the read is suppressed and the write forwarded
  assign first_valid = skid_count != '0 || taken;
  assign first_data = skid_count != '0 ? skid_data[0] : port_data;
  assign first_destination = first_data[DESC_DEST_LSB +: 8];
  assign first_forward = second_valid && second_destination[7:1] == first_destination[7:1];
  assign tail_read = first_valid && !first_forward;
  assign first_advance = first_valid && second_free;

  // skid for descriptors that arrive while the pipeline is stalled, oldest in entry 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
    if (first_advance && skid_count != '0) begin
      for (int i = 0; i < SKID_DEPTH - 1; i++) begin
        skid_data[i] <= skid_data[i + 1];
      end
      skid_data[skid_count - SKID_W'(1)] <= port_data;
    end else if (!first_advance && skid_count != SKID_W'(SKID_DEPTH)) begin
      skid_data[skid_count] <= port_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else if (second_free) begin
      second_valid <= first_valid;
    end
    if (second_free) begin
      second_destination <= first_destination;
      second_class <= first_data[DESC_CLASS_LSB +: 2];
      second_size <= first_data[DESC_SIZE_LSB +: SIZE_W];
      second_handle <= first_data[DESC_HANDLE_LSB +: DESC_HANDLE_W];
      second_forward <= first_forward;
    end
  end

  // second stage, old tail out and new dummy in
  // it stalls while the pending writes, the slot prefetch or the dispatch side have no room; the
  // saved word is then the word it read, else the word the previous descriptor wrote
  assign tail_word = (second_held || second_forward) ? tail_saved
                   : {tail_read_data[HALF_LSB +: 18], tail_read_data[17:0]};
  assign tail_entry = second_destination[0] ? tail_word[35:18] : tail_word[17:0];
  assign tail_slot = tail_entry[9:0];
  assign tail_sequence = tail_entry[SEQUENCE_LSB +: SEQUENCE_W];
  assign second_commit = second_valid && alloc_valid && intake_room && arrival_room;
  assign second_free = !second_valid || second_commit;

  always_comb begin
    tail_word_next = tail_word;
    if (second_destination[0]) begin
      tail_word_next[35:18] = {tail_sequence + 8'd1, alloc_slot};
    end else begin
      tail_word_next[17:0] = {tail_sequence + 8'd1, alloc_slot};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_held <= 1'b0;
    end else begin
      second_held <= second_valid && !second_commit;
    end
    tail_saved <= second_commit ? tail_word_next : tail_word;
  end

  assign alloc_take = second_commit;
  assign enqueue_valid = second_commit;
  assign enqueue_slot = tail_slot;
  assign enqueue_word = {tail_sequence, second_handle, 12'd0, second_size, second_class, alloc_slot};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= second_commit;
    end
    arrival_destination <= second_destination;
    arrival_class <= second_class;
    arrival_slot <= tail_slot;
  end

  // tail bank, swept after reset so that destination d starts at slot {d[1:0], 2'b00, d[7:2]}
  // with message sequence 0
  always_comb begin
    if (sweeping) begin
      tail_write = 1'b1;
      tail_write_address = sweep_word;
      tail_write_fields = {8'd0, sweep_word[0], 1'b1, 2'b00, sweep_word[6:1], 8'd0, sweep_word[0], 1'b0, 2'b00, sweep_word[6:1]};
    end else begin
      tail_write = second_commit;
      tail_write_address = second_destination[7:1];
      tail_write_fields = tail_word_next;
    end
    tail_write_data = '0;
    tail_write_data[17:0] = tail_write_fields[17:0];
    tail_write_data[HALF_LSB +: 18] = tail_write_fields[35:18];
  end

  regfile_128x64 tail_bank (
    .clk           (clk),
    .read_enable   (tail_read),
    .read_address  (first_destination[7:1]),
    .read_data     (tail_read_data),
    .write_enable  (tail_write),
    .write_address (tail_write_address),
    .write_data    (tail_write_data),
    .write_mask    ('1)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping <= 1'b1;
      sweep_word <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_word <= sweep_word + 7'd1;
      if (sweep_word == 7'd127) begin
        sweeping <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // ready with one transfer of headroom
  // should the pipeline stall, the skid must hold the descriptor that may transfer now and the next one
  assign skid_count_next = skid_count + SKID_W'(taken) - SKID_W'(first_advance);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= engine_ready && skid_count_next + SKID_W'(desc_ready) <= SKID_W'(SKID_DEPTH - 1) && free_slots >= SLOT_HEADROOM;
    end
  end

endmodule
