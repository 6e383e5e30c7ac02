module karaj_cce (
  input         core_clk,
  input         core_rst_n,
  input         ctl_in_valid,
  input  [63:0] ctl_in_flit,
  output [1:0]  ctl_in_credit,
  output        ctl_out_valid,
  output [63:0] ctl_out_flit,
  input  [1:0]  ctl_out_credit,
  input         desc_valid,
  output        desc_ready,
  input  [63:0] desc_data,
  output        tx_valid,
  input         tx_ready,
  output [75:0] tx_data,
  input         rx_clk,
  input         rx_rst_n,
  input  [511:0] rx_in_data,
  input  [63:0] rx_in_sideband,
  output [511:0] rx_out_data,
  output [63:0] rx_out_sideband,
  input         scan_clk0,
  input         scan_clk1,
  input         scan_clk2,
  input         scan_clk3,
  input         scan_en,
  input         test_mode,
  input  [15:0] scan_in,
  output [15:0] scan_out
);

  wire ready_n;

  // the engine comes out of reset and takes descriptors, but its decision and control flit outputs are tied off
  SDFHx1_ASAP7_75t_R ready_flop (.CLK(core_clk), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(ready_n));

  assign desc_ready = ~ready_n;
  assign ctl_in_credit = 2'b00;
  assign ctl_out_valid = 1'b0;
  assign ctl_out_flit = 64'd0;
  assign tx_valid = 1'b0;
  assign tx_data = 76'd0;
  assign rx_out_data = rx_in_data;
  assign rx_out_sideband = rx_in_sideband;
  assign scan_out = {15'd0, ready_n};

endmodule
