`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam real PERIOD = 10.0;
  localparam real STAGGER = 2.0;

  logic [GROUPS-1:0] scan_clk;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  karaj_cce dut (
    .core_clk        (1'b0),
    .core_rst_n      (1'b1),
    .ctl_in_valid    (1'b0),
    .ctl_in_flit     ('0),
    .ctl_in_credit   (),
    .ctl_out_valid   (),
    .ctl_out_flit    (),
    .ctl_out_credit  ('0),
    .desc_valid      (1'b0),
    .desc_ready      (),
    .desc_data       ('0),
    .tx_valid        (),
    .tx_ready        (1'b0),
    .tx_data         (),
    .rx_clk          (1'b0),
    .rx_rst_n        (1'b1),
    .rx_in_data      ('0),
    .rx_in_sideband  ('0),
    .rx_out_data     (),
    .rx_out_sideband (),
    .scan_clk0       (scan_clk[0]),
    .scan_clk1       (scan_clk[1]),
    .scan_clk2       (scan_clk[2]),
    .scan_clk3       (scan_clk[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // shift clocks as the shift constraints define them
  for (genvar group = 0; group < GROUPS; group++) begin : clocks
    initial begin
      scan_clk[group] = 1'b0;
      #(group * STAGGER);
      forever begin
        scan_clk[group] = 1'b1;
        #(PERIOD / 2);
        scan_clk[group] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  int pattern_cycles;
  int fill_cycles;
  int power_cycles;
  int seed;
  string stream_name;
  string activity_name;
  int stream;

  // one tester cycle. scan_in changes 1 ns after the last group's edge, inside the shift
  // constraints' input budget, and scan_out is read 1 ns before the first group's next edge.
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    #(3 * STAGGER + 1.0);
    scan_in = bits;
    #(PERIOD - 3 * STAGGER - 2.0);
    seen = scan_out;
    #1.0;
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] seen;

    if (!$value$plusargs("pattern_cycles=%d", pattern_cycles)) pattern_cycles = 1400;
    if (!$value$plusargs("fill_cycles=%d", fill_cycles)) fill_cycles = 1400;
    if (!$value$plusargs("power_cycles=%d", power_cycles)) power_cycles = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("stream=%s", stream_name)) stream_name = "scan_stream.txt";
    if (!$value$plusargs("activity=%s", activity_name)) activity_name = "";
    void'($urandom(seed));

    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    stream = $fopen(stream_name, "w");
    if (stream == 0) $fatal(1, "cannot write %s", stream_name);

    // known pattern through every chain
    // The bits are written one character a chain, because a hexadecimal digit would mark a short
    // chain unknown while a longer chain beside it still shifts out its power-up state.
    $fdisplay(stream, "pattern %0d", pattern_cycles);
    for (int cycle = 0; cycle < pattern_cycles; cycle++) begin
      bits = CHAINS'($urandom());
      shift(bits, seen);
      $fdisplay(stream, "%b %b", bits, seen);
    end

    // random fill, then the window whose activity gives shift power
    for (int cycle = 0; cycle < fill_cycles; cycle++) begin
      shift(CHAINS'($urandom()), seen);
    end
    if (activity_name != "") begin
      $dumpfile(activity_name);
      $dumpvars(0, dut);
    end
    $fdisplay(stream, "window %0t %0d", $realtime, power_cycles);
    for (int cycle = 0; cycle < power_cycles; cycle++) begin
      shift(CHAINS'($urandom()), seen);
    end
    $fdisplay(stream, "end %0t", $realtime);
    $fclose(stream);
    $finish;
  end

endmodule
