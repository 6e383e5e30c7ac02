kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 3.5
fakeregfile_128x64 = 3.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["ctl_in_*", "ctl_out_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["desc_*", "tx_*", "core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["rx_in_*", "rx_out_*", "rx_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.575]
output_ns = [0.0, 0.575]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
optional = true

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_desc_rate_pct"
min = 100.0

[[goal]]
figure = "bench_ctl_rate_pct"
min = 100.0

[[goal]]
figure = "bench_tx_rate_pct"
min = 100.0

[[goal]]
figure = "macro_area_um2"
min = 5056.0
max = 5056.3

# outline frozen with the RTL: 270.00 x 136.08 um die, 2:1 core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 36742.0
