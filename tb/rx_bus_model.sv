module rx_bus_model
  import karaj_cce_tb_pkg::*;
(
  input  logic         rx_clk,
  input  int           core_cycle,
  input  bit           trace,
  input  bit [63:0]    seed,
  input  int           pulse_request,
  input  int           pulse_length,
  output logic         rx_rst_n,
  output logic [511:0] rx_in_data,
  output logic [63:0]  rx_in_sideband,
  input  logic [511:0] rx_out_data,
  input  logic [63:0]  rx_out_sideband,
  output bit           failed,
  output int           checked,
  output int           resets
);

  localparam int POWER_UP_EDGES = 6;

  tb_random random;
  int edge_number;
  int reset_left;
  int pulse_seen;
  bit previous_low;
  bit [575:0] sent[3];
  bit low[5];

  initial begin
    random = new(seed ^ 64'h5a5a_0f0f_3c3c_a5a5);
    edge_number = 0;
    reset_left = POWER_UP_EDGES;
    pulse_seen = 0;
    previous_low = 0;
    failed = 0;
    checked = 0;
    resets = 0;
    for (int index = 0; index < 3; index++)
      sent[index] = 0;
    for (int index = 0; index < 5; index++)
      low[index] = 0;
    rx_rst_n = 0;
    rx_in_data = 0;
    rx_in_sideband = 0;
  end

  // drive the coming edge and check what the previous edges produced
  always @(negedge rx_clk) begin
    bit [575:0] word;
    bit [575:0] expected;
    bit reset_now;
    edge_number++;

    // reset pin
    if (pulse_request != pulse_seen) begin
      pulse_seen = pulse_request;
      reset_left = pulse_length;
    end
    reset_now = reset_left > 0;
    if (reset_left > 0)
      reset_left--;
    if (reset_now && !previous_low) begin
      resets++;
      if (trace)
        $display("TRACE %0d RESET rx", core_cycle + 1);
    end
    previous_low = reset_now;
    rx_rst_n = !reset_now;

    // data, new in every cycle
    for (int word_index = 0; word_index < 9; word_index++)
      word[word_index * 64 +: 64] = random.next();
    rx_in_data = word[511:0];
    rx_in_sideband = word[575:512];

    // history
    sent[2] = sent[1];
    sent[1] = sent[0];
    sent[0] = word;
    for (int index = 4; index > 0; index--)
      low[index] = low[index - 1];
    low[0] = reset_now;

    // the stages load zeros two edges after a reset edge, else the bus shows its input two edges late
    if (edge_number > POWER_UP_EDGES + 4) begin
      expected = (low[3] || low[4]) ? 576'b0 : sent[2];
      checked++;
      if ({rx_out_sideband, rx_out_data} !== expected && !failed) begin
        failed = 1;
        $display("BENCH FAIL cycle %0d: pass-through output at rx edge %0d is %0h, expected %0h", core_cycle + 1,
                 edge_number, {rx_out_sideband, rx_out_data}, expected);
        $error("karaj_cce_tb: pass-through output mismatch");
      end
    end
  end

endmodule
