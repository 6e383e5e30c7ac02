module karaj_cce
  import karaj_pkg::*;
#(
  parameter int WINDOW_DEPTH = 16
) (
  // core clock and reset
  input  logic                core_clk,
  input  logic                core_rst_n,

  // control link in
  input  logic                ctl_in_valid,
  input  logic [63:0]         ctl_in_flit,
  output logic [1:0]          ctl_in_credit,

  // control link out
  output logic                ctl_out_valid,
  output logic [63:0]         ctl_out_flit,
  input  logic [1:0]          ctl_out_credit,

  // descriptors
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,

  // transmit decisions
  output logic                tx_valid,
  input  logic                tx_ready,
  output logic [TX_W-1:0]     tx_data,

  // pass-through bus
  input  logic                rx_clk,
  input  logic                rx_rst_n,
  input  logic [511:0]        rx_in_data,
  input  logic [63:0]         rx_in_sideband,
  output logic [511:0]        rx_out_data,
  output logic [63:0]         rx_out_sideband,

  // test
  input  logic                scan_clk0,
  input  logic                scan_clk1,
  input  logic                scan_clk2,
  input  logic                scan_clk3,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

endmodule
