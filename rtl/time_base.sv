module time_base (
  input  logic        clk,
  input  logic        reset_n,
  output logic [31:0] now
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      now <= '0;
    end else begin
      now <= now + 32'd1;
    end
  end

endmodule
