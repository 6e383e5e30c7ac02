module grant_issuer
  import karaj_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [11:0] packet_time,
  output logic        init_done,

  // reservation from the channel 0 buffer
  input  logic        request_valid,
  input  logic [7:0]  request_source,
  input  logic [1:0]  request_class,
  input  logic [11:0] request_count,
  input  logic [1:0]  request_chunk,
  output logic        request_take,

  // grants waiting for a channel 1 credit
  output logic        grant_valid,
  output logic [7:0]  grant_node,
  output logic [1:0]  grant_class,
  output logic [1:0]  grant_chunk,
  output logic [7:0]  grant_sequence,
  output logic [31:0] grant_wait,
  input  logic        grant_take
);

  localparam int LEAD_W = 36;
  localparam int ENTRY_W = 52;

  // granted time less one cycle, in sixteenths: at least -16 and below 2^24
  localparam int ADDEND_W = 26;
  localparam int PRODUCT_W = 18;

  logic [PRODUCT_W-1:0] take_low;
  logic [PRODUCT_W-1:0] take_high;

  logic first_valid;
  logic [7:0] first_source;
  logic [1:0] first_class;
  logic [1:0] first_chunk;
  logic [PRODUCT_W-1:0] first_low;
  logic [PRODUCT_W-1:0] first_high;
  logic [11:0] first_time;
  logic signed [ADDEND_W-1:0] first_addend;
  logic first_forward;
  logic sequence_read;

  logic second_valid;
  logic [7:0] second_source;
  logic [1:0] second_class;
  logic [1:0] second_chunk;
  logic signed [ADDEND_W-1:0] second_addend;
  logic second_forward;

  logic [3:0][LEAD_W-1:0] lead;
  logic [LEAD_W-1:0] lead_granted;
  logic [LEAD_W+1:0] lead_sum;
  logic [LEAD_W-1:0] lead_granted_next;
  logic [31:0] wait_cycles;

  logic [63:0] sequence_read_data;
  logic [63:0] sequence_word;
  logic [63:0] sequence_word_next;
  logic [63:0] sequence_written;
  logic [7:0] sequence_value;
  logic sequence_write;
  logic [6:0] sequence_write_address;
  logic [63:0] sequence_write_data;
  logic sweeping;
  logic [6:0] sweep_word;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic [3:0][ENTRY_W-1:0] queue_entry;
  logic [ENTRY_W-1:0] head_entry;

  // room for every grant in flight and the one taken now
  assign request_take = request_valid && !sweeping && queue_count + 3'(first_valid) + 3'(second_valid) < 3'd4;

  // count times packet time in two halves, taken with the reservation
  assign take_low = PRODUCT_W'(request_count[5:0]) * PRODUCT_W'(packet_time);
  assign take_high = PRODUCT_W'(request_count[11:6]) * PRODUCT_W'(packet_time);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= request_take;
    end
    first_source <= request_source;
    first_class <= request_class;
    first_chunk <= request_chunk;
    first_low <= take_low;
    first_high <= take_high;
    first_time <= packet_time;
  end

  // first stage, granted time less one cycle
  // taking the 16 off here leaves one add in the lead loop
  assign first_addend = ADDEND_W'(first_low) + ADDEND_W'({first_high, 6'd0}) + ADDEND_W'(first_time) - ADDEND_W'(16);

  // sequence word read, or forwarded when the second stage writes that word now
  assign first_forward = second_valid && second_source[7:1] == first_source[7:1];
  assign sequence_read = first_valid && !first_forward;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
    second_source <= first_source;
    second_class <= first_class;
    second_chunk <= first_chunk;
    second_addend <= first_addend;
    second_forward <= first_forward;
  end

  // second stage, wait from the lead and lead update
  assign lead_granted = lead[second_class];
  assign wait_cycles = &lead_granted[LEAD_W-1:4] ? '1 : lead_granted[LEAD_W-1:4] + 32'(|lead_granted[3:0]);

  // a lead below 16 counts as 16, which leaves the product alone; the test runs beside the add
  // the sum of a lead of 16 or more and the addend is never negative
  assign lead_sum = {2'b00, lead_granted} + (LEAD_W+2)'(second_addend);

  always_comb begin
    if (lead_granted[LEAD_W-1:4] == '0) begin
      lead_granted_next = LEAD_W'(second_addend + ADDEND_W'(16));
    end else if (lead_sum[LEAD_W+1:LEAD_W] != 2'b00) begin
      lead_granted_next = '1;
    end else begin
      lead_granted_next = lead_sum[LEAD_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (second_valid && second_class == 2'(c)) begin
          lead[c] <= lead_granted_next;
        end else if (lead[c][LEAD_W-1:4] != '0) begin
          lead[c] <= lead[c] - LEAD_W'(16);
        end else begin
          lead[c] <= '0;
        end
      end
    end
  end

  // sequence state, two sources a word
  assign sequence_word = second_forward ? sequence_written : sequence_read_data;
  assign sequence_value = second_source[0] ? sequence_word[39:32] : sequence_word[7:0];

  always_comb begin
    sequence_word_next = sequence_word;
    if (second_source[0]) begin
      sequence_word_next[39:32] = sequence_value + 8'd1;
    end else begin
      sequence_word_next[7:0] = sequence_value + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      sequence_written <= sequence_word_next;
    end
  end

  always_comb begin
    if (sweeping) begin
      sequence_write = 1'b1;
      sequence_write_address = sweep_word;
      sequence_write_data = '0;
    end else begin
      sequence_write = second_valid;
      sequence_write_address = second_source[7:1];
      sequence_write_data = sequence_word_next;
    end
  end

  regfile_128x64 seq_bank (
    .clk           (clk),
    .read_enable   (sequence_read),
    .read_address  (first_source[7:1]),
    .read_data     (sequence_read_data),
    .write_enable  (sequence_write),
    .write_address (sequence_write_address),
    .write_data    (sequence_write_data),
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

  // grant queue
  for (genvar entry = 0; entry < 4; entry++) begin : queue
    logic entry_clk;
    logic entry_load;
    logic [ENTRY_W-1:0] fields;

    assign entry_load = second_valid && write_pointer == 2'(entry);

    clock_gate gate (
      .clk_in      (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= {second_source, second_class, second_chunk, sequence_value, wait_cycles};
    end

    assign queue_entry[entry] = fields;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(second_valid);
      read_pointer <= read_pointer + 2'(grant_take);
      queue_count <= queue_count + 3'(second_valid) - 3'(grant_take);
    end
  end

  assign head_entry = queue_entry[read_pointer];
  assign grant_valid = queue_count != 3'd0;
  assign grant_node = head_entry[51:44];
  assign grant_class = head_entry[43:42];
  assign grant_chunk = head_entry[41:40];
  assign grant_sequence = head_entry[39:32];
  assign grant_wait = head_entry[31:0];

endmodule
