// bound into the queue state for stand-alone bench runs only, beside the store probe
module victim_probe
  import karaj_cce_tb_pkg::*;
(
  input logic clk,
  input logic reset_n,
  input logic waiting_victim
);

  always @(posedge clk) begin
    if (reset_n === 1'b1 && waiting_victim)
      replay_victims++;
  end

endmodule

bind queue_state victim_probe victims (
  .clk            (clk),
  .reset_n        (reset_n),
  .waiting_victim (victim_valid && victim_phase == P_GRANT && window_started[s4_window])
);
