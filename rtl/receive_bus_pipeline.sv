module receive_bus_pipeline (
  input  logic         clk,
  input  logic         rx_rst_n,
  input  logic [511:0] rx_in_data,
  input  logic [63:0]  rx_in_sideband,
  output logic [511:0] rx_out_data,
  output logic [63:0]  rx_out_sideband
);

  localparam int SLICES = 8;
  localparam int SLICE_W = 72;

  logic [SLICES-1:0] reset_n;
  logic [575:0] bus_in;
  logic [575:0] bus_out;

  // rx reset register and one copy a slice
  reset_pipeline #(
    .STAGES (2),
    .COPIES (SLICES)
  ) reset_stages (
    .clk         (clk),
    .reset_in_n  (rx_rst_n),
    .reset_out_n (reset_n)
  );

  assign bus_in = {rx_in_sideband, rx_in_data};

  // two stages, cleared while the reset is held
  for (genvar slice = 0; slice < SLICES; slice++) begin : stages
    logic [SLICE_W-1:0] stage_one;
    logic [SLICE_W-1:0] stage_two;

    always_ff @(posedge clk) begin
      if (!reset_n[slice]) begin
        stage_one <= '0;
        stage_two <= '0;
      end else begin
        stage_one <= bus_in[slice*SLICE_W +: SLICE_W];
        stage_two <= stage_one;
      end
    end

    assign bus_out[slice*SLICE_W +: SLICE_W] = stage_two;
  end

  assign rx_out_data = bus_out[511:0];
  assign rx_out_sideband = bus_out[575:512];

endmodule
