module reservation_unit
  import karaj_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,

  // configuration
  input  logic [11:0]   nmin,
  input  logic [6:0]    nmax,
  input  logic          spec_enable,
  input  logic          quiet,

  // chunk start from the insert stage, which has priority
  input  logic          insert_valid,
  input  logic [7:0]    insert_destination,
  input  logic [1:0]    insert_class,
  input  logic [11:0]   insert_index,
  input  logic [11:0]   insert_size,
  input  logic [1:0]    insert_chunk,

  // chunk start for a resident entry
  input  logic          service_valid,
  input  logic [7:0]    service_destination,
  input  logic [1:0]    service_class,
  input  logic [11:0]   service_index,
  input  logic [11:0]   service_size,
  input  logic [1:0]    service_chunk,
  output logic          service_accept,

  // decision for whichever request was served
  output logic [1:0]    result,
  output logic [6:0]    result_left,
  output logic          result_has_slot,
  output logic [4:0]    result_spec_slot,

  // decisions not yet transferred
  input  logic [2:0]      held_valid,
  input  logic [2:0][7:0] held_destination,

  // speculation slot
  input  logic          free_valid,
  input  logic [4:0]    free_slot,
  output logic          alloc_valid,
  output logic [7:0]    alloc_destination,

  // reserve flit sent again, when nothing else is decided in the cycle
  input  logic          resend_valid,
  input  logic [7:0]    resend_node,
  input  logic [1:0]    resend_class,
  input  logic [11:0]   resend_count,
  input  logic [1:0]    resend_chunk,
  output logic          resend_accept,

  // reservation flit
  output logic          reserve_valid,
  input  logic          reserve_ready,
  output logic [7:0]    reserve_node,
  output logic [1:0]    reserve_class,
  output logic [11:0]   reserve_count,
  output logic [1:0]    reserve_chunk
);

  localparam logic [1:0] R_PLAIN = 2'd0;
  localparam logic [1:0] R_SPEC = 2'd1;
  localparam logic [1:0] R_WAIT = 2'd2;
  localparam logic [1:0] R_HOLD = 2'd3;

  logic        request_valid;
  logic [7:0]  request_destination;
  logic [1:0]  request_class;
  logic [11:0] request_index;
  logic [11:0] request_size;
  logic [1:0]  request_chunk;

  assign request_valid = insert_valid || service_valid;
  assign request_destination = insert_valid ? insert_destination : service_destination;
  assign request_class = insert_valid ? insert_class : service_class;
  assign request_index = insert_valid ? insert_index : service_index;
  assign request_size = insert_valid ? insert_size : service_size;
  assign request_chunk = insert_valid ? insert_chunk : service_chunk;
  assign service_accept = service_valid && !insert_valid;

  // chunk length
  logic [12:0] remaining;
  logic [6:0]  chunk_limit;
  logic [6:0]  chunk_length;
  logic        plain;

  assign remaining = {1'b0, request_size} - {1'b0, request_index} + 13'd1;
  assign chunk_limit = (nmax == 7'd0 || nmax > 7'd64) ? 7'd64 : nmax;
  assign chunk_length = (remaining < {6'd0, chunk_limit}) ? remaining[6:0] : chunk_limit;
  // a message below nmin stays plain when it is evicted and taken again part sent
  assign plain = {1'b0, request_size} + 13'd1 < {1'b0, nmin};

  // the previous chunk of the destination is done only when its last decision has left
  logic held;
  always_comb begin
    held = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (held_valid[k] && held_destination[k] == request_destination)
        held = 1'b1;
    end
  end

  // reservation queue, two deep
  logic        queue_valid [2];
  logic [23:0] queue_flit [2];
  logic        queue_room;
  logic        push;
  logic        pop;

  assign queue_room = !queue_valid[1];

  always_comb begin
    result = R_HOLD;
    result_left = chunk_length;
    result_has_slot = 1'b0;
    result_spec_slot = free_slot;
    push = 1'b0;
    alloc_valid = 1'b0;
    if (request_valid) begin
      if (plain) begin
        result = R_PLAIN;
      end else if (!quiet && queue_room && !held) begin
        push = 1'b1;
        if (spec_enable && free_valid) begin
          result = R_SPEC;
          result_has_slot = 1'b1;
          alloc_valid = 1'b1;
        end else begin
          result = R_WAIT;
        end
      end
    end
  end

  assign alloc_destination = request_destination;

  assign pop = reserve_valid && reserve_ready;
  assign resend_accept = resend_valid && !push && queue_room;

  logic [23:0] new_flit;
  logic        push_any;
  always_comb begin
    if (push)
      new_flit = {request_destination, request_class, 5'd0, chunk_length - 7'd1, request_chunk + 2'd1};
    else
      new_flit = {resend_node, resend_class, resend_count, resend_chunk};
  end
  assign push_any = push || resend_accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid[0] <= 1'b0;
      queue_valid[1] <= 1'b0;
    end else begin
      if (pop) begin
        queue_valid[0] <= queue_valid[1] || push_any;
        queue_valid[1] <= queue_valid[1] && push_any;
      end else if (queue_valid[0]) begin
        queue_valid[1] <= queue_valid[1] || push_any;
      end else begin
        queue_valid[0] <= push_any;
      end
    end
    if (pop) begin
      if (queue_valid[1]) begin
        queue_flit[0] <= queue_flit[1];
        queue_flit[1] <= new_flit;
      end else begin
        queue_flit[0] <= new_flit;
      end
    end else if (queue_valid[0]) begin
      if (!queue_valid[1])
        queue_flit[1] <= new_flit;
    end else begin
      queue_flit[0] <= new_flit;
    end
  end

  assign reserve_valid = queue_valid[0];
  assign reserve_node = queue_flit[0][23:16];
  assign reserve_class = queue_flit[0][15:14];
  assign reserve_count = queue_flit[0][13:2];
  assign reserve_chunk = queue_flit[0][1:0];

endmodule
