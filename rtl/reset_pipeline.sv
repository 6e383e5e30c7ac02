module reset_pipeline #(
  parameter int STAGES = 2,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [COPIES-1:0] reset_out_n
);

  // the first stage is the port register, the last has one copy a load group
  logic [STAGES-2:0] chain_n;

  always_ff @(posedge clk) begin
    chain_n[0] <= reset_in_n;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      chain_n[stage] <= chain_n[stage - 1];
    end
    reset_out_n <= {COPIES{chain_n[STAGES-2]}};
  end

endmodule
