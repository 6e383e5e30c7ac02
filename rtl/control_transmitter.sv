module control_transmitter
  import karaj_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  logic [7:0]  node_id,

  // grants, channel 1
  input  logic        grant_valid,
  input  logic [7:0]  grant_node,
  input  logic [1:0]  grant_class,
  input  logic [1:0]  grant_chunk,
  input  logic [7:0]  grant_sequence,
  input  logic [31:0] grant_wait,
  output logic        grant_take,

  // reservations, channel 0
  input  logic        reserve_valid,
  output logic        reserve_ready,
  input  logic [7:0]  reserve_node,
  input  logic [1:0]  reserve_class,
  input  logic [11:0] reserve_count,
  input  logic [1:0]  reserve_chunk,

  // control link out
  output logic        ctl_out_valid,
  output logic [63:0] ctl_out_flit,
  input  logic [1:0]  ctl_out_credit
);

  logic [1:0] credit_in;
  logic [3:0] credit_zero;
  logic [3:0] credit_one;
  logic send_reserve;
  logic [63:0] grant_flit;
  logic [63:0] reserve_flit;

  // port register
  always_ff @(posedge clk) begin
    credit_in <= ctl_out_credit;
  end

  // channel 1 first
  assign grant_take = grant_valid && credit_one != 4'd0;
  assign reserve_ready = credit_zero != 4'd0 && !grant_take;
  assign send_reserve = reserve_valid && reserve_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_zero <= '0;
      credit_one <= '0;
    end else begin
      credit_zero <= credit_zero + 4'(credit_in[0]) - 4'(send_reserve);
      credit_one <= credit_one + 4'(credit_in[1]) - 4'(grant_take);
    end
  end

  // flits
  always_comb begin
    grant_flit = '0;
    grant_flit[FLIT_TYPE_LSB +: 4] = FLIT_GRANT;
    grant_flit[FLIT_DEST_LSB +: 8] = grant_node;
    grant_flit[FLIT_SRC_LSB +: 8] = node_id;
    grant_flit[FLIT_CLASS_LSB +: 2] = grant_class;
    grant_flit[GRANT_CHUNK_LSB +: 2] = grant_chunk;
    grant_flit[GRANT_SEQ_LSB +: 8] = grant_sequence;
    grant_flit[GRANT_WAIT_LSB +: WAIT_W] = grant_wait;
  end

  always_comb begin
    reserve_flit = '0;
    reserve_flit[FLIT_TYPE_LSB +: 4] = FLIT_RESERVE;
    reserve_flit[FLIT_DEST_LSB +: 8] = reserve_node;
    reserve_flit[FLIT_SRC_LSB +: 8] = node_id;
    reserve_flit[FLIT_CLASS_LSB +: 2] = reserve_class;
    reserve_flit[FLIT_COUNT_LSB +: SIZE_W] = reserve_count;
    reserve_flit[FLIT_CHUNK_LSB +: 2] = reserve_chunk;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_out_valid <= 1'b0;
    end else begin
      ctl_out_valid <= grant_take || send_reserve;
    end
    if (grant_take) begin
      ctl_out_flit <= grant_flit;
    end else if (send_reserve) begin
      ctl_out_flit <= reserve_flit;
    end
  end

endmodule
