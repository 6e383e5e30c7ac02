`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real RX_PERIOD = 1.28;
  localparam int RESET_CYCLES = 16;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic ctl_in_valid = 1'b0;
  logic [63:0] ctl_in_flit = '0;
  logic [1:0] ctl_out_credit = '0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic tx_ready = 1'b0;
  wire [1:0] ctl_in_credit;
  wire ctl_out_valid;
  wire desc_ready;
  wire tx_valid;

  karaj_cce dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ctl_in_valid    (ctl_in_valid),
    .ctl_in_flit     (ctl_in_flit),
    .ctl_in_credit   (ctl_in_credit),
    .ctl_out_valid   (ctl_out_valid),
    .ctl_out_flit    (),
    .ctl_out_credit  (ctl_out_credit),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .tx_data         (),
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_in_data      ('0),
    .rx_in_sideband  ('0),
    .rx_out_data     (),
    .rx_out_sideband (),
    .scan_clk0       (1'b0),
    .scan_clk1       (1'b0),
    .scan_clk2       (1'b0),
    .scan_clk3       (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;

  int cycles;
  int unknown;
  int seed;
  int descriptors;
  int decisions;

  // control outputs, read just before each core edge
  task automatic check_outputs(input int cycle);
    if ($isunknown({ctl_in_credit, ctl_out_valid, desc_ready, tx_valid})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("XCHECK unknown at core cycle %0d after reset: ctl_in_credit %b ctl_out_valid %b desc_ready %b tx_valid %b",
                 cycle, ctl_in_credit, ctl_out_valid, desc_ready, tx_valid);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 3000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // both resets together, long enough for the reset pipelines
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;

    // idle through initialisation, then descriptors, output credits and a ready transmit port
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(CORE_PERIOD - 0.25);
      check_outputs(cycle);
      if (desc_valid && desc_ready === 1'b1) descriptors++;
      if (tx_valid === 1'b1 && tx_ready) decisions++;
      @(posedge core_clk);
      #0.05;
      if (cycle >= cycles / 2) begin
        desc_valid = ($urandom_range(3) != 0);
        desc_data = {$urandom(), $urandom()};
        tx_ready = ($urandom_range(3) != 0);
        ctl_out_credit = 2'($urandom_range(3));
      end
    end

    $display("FIGURE xcheck_unknown_cycles %0d", unknown);
    $display("FIGURE xcheck_descriptors %0d", descriptors);
    $display("FIGURE xcheck_decisions %0d", decisions);
    if (unknown != 0) begin
      $display("XCHECK FAIL: a control output was unknown in %0d of %0d cycles after reset", unknown, cycles);
    end else begin
      $display("XCHECK PASS: control outputs known in all %0d cycles after reset", cycles);
    end
    $finish;
  end

endmodule
