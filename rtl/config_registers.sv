module config_registers
  import karaj_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // write from a configure flit
  input  logic        write_valid,
  input  logic [3:0]  write_address,
  input  logic [11:0] write_value,

  output logic [11:0] nmin,
  output logic [6:0]  nmax,
  output logic [TTW_W-1:0] ttw,
  output logic [11:0] packet_time,
  output logic [7:0]  node_id,
  output logic [3:0]  class_policy,
  output logic        spec_enable
);

  logic gated_clk;

  clock_gate gate (
    .clk_in      (clk),
    .enable      (write_valid || !reset_n),
    .test_enable (scan_en),
    .clk_out     (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      nmin <= RESET_NMIN;
      nmax <= RESET_NMAX;
      ttw <= RESET_TTW;
      packet_time <= RESET_PACKET_TIME;
      node_id <= RESET_NODE_ID;
      class_policy <= RESET_CLASS_POLICY;
      spec_enable <= RESET_SPEC_ENABLE;
    end else if (write_valid) begin
      case (write_address)
        REG_NMIN: nmin <= write_value[11:0];
        REG_NMAX: nmax <= write_value[6:0];
        REG_TTW: ttw <= write_value[TTW_W-1:0];
        REG_PACKET_TIME: packet_time <= write_value[11:0];
        REG_NODE_ID: node_id <= write_value[7:0];
        REG_CLASS_POLICY: class_policy <= write_value[3:0];
        REG_SPEC_ENABLE: spec_enable <= write_value[0];
        default: ;
      endcase
    end
  end

endmodule
