module control_receiver
  import karaj_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // control link in
  input  logic        ctl_in_valid,
  input  logic [63:0] ctl_in_flit,
  output logic [1:0]  ctl_in_credit,

  input  logic        engine_ready,
  input  logic [7:0]  node_id,
  output logic        quiet,

  // configure flits
  output logic        config_valid,
  output logic [3:0]  config_address,
  output logic [11:0] config_value,

  // reservations, taken from the head of the channel 0 buffer
  output logic        reservation_valid,
  output logic [7:0]  reservation_source,
  output logic [1:0]  reservation_class,
  output logic [11:0] reservation_count,
  output logic [1:0]  reservation_chunk,
  input  logic        reservation_take,

  // responses
  output logic        grant_valid,
  output logic        ack_valid,
  output logic        nack_valid,
  output logic [7:0]  response_node,
  output logic [1:0]  response_class,
  output logic [1:0]  response_chunk,
  output logic [31:0] response_wait,
  output logic [11:0] response_tag
);

  localparam int BUFFER_DEPTH = VC_DEPTH;
  localparam int ENTRY_W = 24;

  logic port_valid;
  logic [63:0] port_flit;

  logic running;
  logic [11:0] lifetime;

  logic [3:0] flit_type;
  logic for_us;
  logic accepted;
  logic is_reserve;
  logic is_config;
  logic is_grant;
  logic is_ack;
  logic is_nack;
  logic response;

  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] buffer_count;
  logic [BUFFER_DEPTH-1:0][ENTRY_W-1:0] buffer_entry;
  logic [ENTRY_W-1:0] head_entry;

  logic credit_drop_zero;
  logic credit_drop_one;
  logic [1:0] credit_emit;
  logic [3:0] pending_zero;
  logic [3:0] pending_one;

  // port register
  always_ff @(posedge clk) begin
    port_valid <= ctl_in_valid;
    port_flit <= ctl_in_flit;
  end

  // running after initialisation, then the lifetime window
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      quiet <= 1'b1;
      lifetime <= '0;
    end else begin
      if (engine_ready) begin
        running <= 1'b1;
      end
      if (running && quiet) begin
        lifetime <= lifetime + 12'd1;
        if (lifetime == 12'(LIFETIME_CYCLES - 1)) begin
          quiet <= 1'b0;
        end
      end
    end
  end

  // decode
  assign flit_type = port_flit[FLIT_TYPE_LSB +: 4];
  assign for_us = port_flit[FLIT_DEST_LSB +: 8] == node_id;
  assign accepted = port_valid && running;
  assign is_reserve = accepted && for_us && flit_type == FLIT_RESERVE;
  assign is_config = accepted && for_us && flit_type == FLIT_CONFIG;
  assign is_grant = accepted && for_us && flit_type == FLIT_GRANT && !quiet;
  assign is_ack = accepted && for_us && flit_type == FLIT_ACK && !quiet;
  assign is_nack = accepted && for_us && flit_type == FLIT_NACK && !quiet;
  assign response = is_grant || is_ack || is_nack;

  // configure flits
  // they bypass the channel 0 buffer, so a write never waits behind reservations, and no register
  // is wider than 12 bits
  assign config_valid = is_config;
  assign config_address = port_flit[CONFIG_ADDR_LSB +: 4];
  assign config_value = port_flit[CONFIG_DATA_LSB +: 12];

  // responses
  // channel 1 is handled one flit a cycle as it arrives, so it needs no buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      ack_valid <= 1'b0;
      nack_valid <= 1'b0;
    end else begin
      grant_valid <= is_grant;
      ack_valid <= is_ack;
      nack_valid <= is_nack;
    end
    if (response) begin
      response_node <= port_flit[FLIT_SRC_LSB +: 8];
      response_class <= port_flit[FLIT_CLASS_LSB +: 2];
      response_chunk <= port_flit[GRANT_CHUNK_LSB +: 2];
      response_wait <= port_flit[GRANT_WAIT_LSB +: WAIT_W];
      response_tag <= port_flit[TAG_W-1:0];
    end
  end

  // channel 0 buffer of reservations
  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : buffer
    logic entry_clk;
    logic entry_load;
    logic [ENTRY_W-1:0] fields;

    assign entry_load = is_reserve && write_pointer == 3'(entry);

    clock_gate gate (
      .clk_in      (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= {port_flit[FLIT_SRC_LSB +: 8], port_flit[FLIT_CLASS_LSB +: 2],
                 port_flit[FLIT_COUNT_LSB +: SIZE_W], port_flit[FLIT_CHUNK_LSB +: 2]};
    end

    assign buffer_entry[entry] = fields;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(is_reserve);
      read_pointer <= read_pointer + 3'(reservation_take);
      buffer_count <= buffer_count + 4'(is_reserve) - 4'(reservation_take);
    end
  end

  assign head_entry = buffer_entry[read_pointer];
  assign reservation_valid = buffer_count != 4'd0;
  assign reservation_source = head_entry[23:16];
  assign reservation_class = head_entry[15:14];
  assign reservation_count = head_entry[13:2];
  assign reservation_chunk = head_entry[1:0];

  // credit return, eight a channel when running starts, then one a freed entry
  assign credit_drop_zero = accepted && !flit_type[3] && !is_reserve;
  assign credit_drop_one = accepted && flit_type[3];
  assign credit_emit[0] = pending_zero != 4'd0;
  assign credit_emit[1] = pending_one != 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_zero <= '0;
      pending_one <= '0;
      ctl_in_credit <= '0;
    end else begin
      if (engine_ready && !running) begin
        pending_zero <= 4'(BUFFER_DEPTH);
        pending_one <= 4'(BUFFER_DEPTH);
      end else begin
        pending_zero <= pending_zero + 4'(credit_drop_zero) + 4'(reservation_take) - 4'(credit_emit[0]);
        pending_one <= pending_one + 4'(credit_drop_one) - 4'(credit_emit[1]);
      end
      ctl_in_credit <= credit_emit;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(is_reserve && buffer_count == 4'(BUFFER_DEPTH) && !reservation_take)) else $error("channel 0 buffer overflows");
      assert (!reservation_take || reservation_valid) else $error("reservation taken from an empty buffer");
    end
  end

endmodule
