// bound into the descriptor store for stand-alone bench runs only: the bench itself never reads
// inside the engine, so that it runs on netlists as well
module park_probe
  import karaj_cce_tb_pkg::*;
(
  input logic                    clk,
  input logic                    reset_n,
  input logic                    park_staged,
  input logic [PARK_ENTRIES-1:0] entries
);

  int needed;

  initial
    park_peak = 0;

  always @(posedge clk) begin
    if (reset_n === 1'b1) begin
      needed = $countones(entries) + int'(park_staged);
      if (needed > park_peak)
        park_peak = needed;
      if (park_staged && &entries)
        park_lost++;
    end
  end

endmodule

bind descriptor_store park_probe probe (
  .clk         (clk),
  .reset_n     (reset_n),
  .park_staged (park_staged),
  .entries     (entry_valid[PARK_ENTRIES-1:0])
);
