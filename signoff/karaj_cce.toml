include = "signoff/karaj_cce.limits.toml"
name = "karaj_cce"
design = "design.json"

# the shift clocks rise 2 ns apart from one another, every period
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/syn/karaj_cce.v"
def = "build/pnr/results/asap7/karaj_cce/base/6_final.def"
gds = "build/pnr/results/asap7/karaj_cce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow adds the scan flops, chains and lockup latches, and the RTL leaves scan_in unread and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain steps from one shift group into another"

[[allow]]
what = "unread_input"
names = ["desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]",
         "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]",
         "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "descriptor bits 63 to 42 are reserved and ignored, as the interface specifies"

[power]
workload = "test=workload"
# Bumps stand on a 50 um pitch for each rail, VDD and VSS half a pitch apart both ways, where the
# power grid script centres them for the die of 280.80 by 141.48 um. Each is fed at five points on
# the M9 strap under its 16 um pad. The points move with the outline.
sources.VDD = [
    ["M9", 27.90, 2.24], ["M9", 27.90, 5.24], ["M9", 27.90, 8.24], ["M9", 27.90, 11.24], ["M9", 27.90, 14.24],
    ["M9", 77.90, 2.24], ["M9", 77.90, 5.24], ["M9", 77.90, 8.24], ["M9", 77.90, 11.24], ["M9", 77.90, 14.24],
    ["M9", 127.90, 2.24], ["M9", 127.90, 5.24], ["M9", 127.90, 8.24], ["M9", 127.90, 11.24], ["M9", 127.90, 14.24],
    ["M9", 177.90, 2.24], ["M9", 177.90, 5.24], ["M9", 177.90, 8.24], ["M9", 177.90, 11.24], ["M9", 177.90, 14.24],
    ["M9", 227.90, 2.24], ["M9", 227.90, 5.24], ["M9", 227.90, 8.24], ["M9", 227.90, 11.24], ["M9", 227.90, 14.24],
    ["M9", 277.90, 2.24], ["M9", 277.90, 5.24], ["M9", 277.90, 8.24], ["M9", 277.90, 11.24], ["M9", 277.90, 14.24],
    ["M9", 27.90, 52.24], ["M9", 27.90, 55.24], ["M9", 27.90, 58.24], ["M9", 27.90, 61.24], ["M9", 27.90, 64.24],
    ["M9", 77.90, 52.24], ["M9", 77.90, 55.24], ["M9", 77.90, 58.24], ["M9", 77.90, 61.24], ["M9", 77.90, 64.24],
    ["M9", 127.90, 52.24], ["M9", 127.90, 55.24], ["M9", 127.90, 58.24], ["M9", 127.90, 61.24], ["M9", 127.90, 64.24],
    ["M9", 177.90, 52.24], ["M9", 177.90, 55.24], ["M9", 177.90, 58.24], ["M9", 177.90, 61.24], ["M9", 177.90, 64.24],
    ["M9", 227.90, 52.24], ["M9", 227.90, 55.24], ["M9", 227.90, 58.24], ["M9", 227.90, 61.24], ["M9", 227.90, 64.24],
    ["M9", 277.90, 52.24], ["M9", 277.90, 55.24], ["M9", 277.90, 58.24], ["M9", 277.90, 61.24], ["M9", 277.90, 64.24],
    ["M9", 27.90, 102.24], ["M9", 27.90, 105.24], ["M9", 27.90, 108.24], ["M9", 27.90, 111.24], ["M9", 27.90, 114.24],
    ["M9", 77.90, 102.24], ["M9", 77.90, 105.24], ["M9", 77.90, 108.24], ["M9", 77.90, 111.24], ["M9", 77.90, 114.24],
    ["M9", 127.90, 102.24], ["M9", 127.90, 105.24], ["M9", 127.90, 108.24], ["M9", 127.90, 111.24], ["M9", 127.90, 114.24],
    ["M9", 177.90, 102.24], ["M9", 177.90, 105.24], ["M9", 177.90, 108.24], ["M9", 177.90, 111.24], ["M9", 177.90, 114.24],
    ["M9", 227.90, 102.24], ["M9", 227.90, 105.24], ["M9", 227.90, 108.24], ["M9", 227.90, 111.24], ["M9", 227.90, 114.24],
    ["M9", 277.90, 102.24], ["M9", 277.90, 105.24], ["M9", 277.90, 108.24], ["M9", 277.90, 111.24], ["M9", 277.90, 114.24],
]
sources.VSS = [
    ["M9", 2.90, 27.24], ["M9", 2.90, 30.24], ["M9", 2.90, 33.24], ["M9", 2.90, 36.24], ["M9", 2.90, 39.24],
    ["M9", 52.90, 27.24], ["M9", 52.90, 30.24], ["M9", 52.90, 33.24], ["M9", 52.90, 36.24], ["M9", 52.90, 39.24],
    ["M9", 102.90, 27.24], ["M9", 102.90, 30.24], ["M9", 102.90, 33.24], ["M9", 102.90, 36.24], ["M9", 102.90, 39.24],
    ["M9", 152.90, 27.24], ["M9", 152.90, 30.24], ["M9", 152.90, 33.24], ["M9", 152.90, 36.24], ["M9", 152.90, 39.24],
    ["M9", 202.90, 27.24], ["M9", 202.90, 30.24], ["M9", 202.90, 33.24], ["M9", 202.90, 36.24], ["M9", 202.90, 39.24],
    ["M9", 252.90, 27.24], ["M9", 252.90, 30.24], ["M9", 252.90, 33.24], ["M9", 252.90, 36.24], ["M9", 252.90, 39.24],
    ["M9", 2.90, 77.24], ["M9", 2.90, 80.24], ["M9", 2.90, 83.24], ["M9", 2.90, 86.24], ["M9", 2.90, 89.24],
    ["M9", 52.90, 77.24], ["M9", 52.90, 80.24], ["M9", 52.90, 83.24], ["M9", 52.90, 86.24], ["M9", 52.90, 89.24],
    ["M9", 102.90, 77.24], ["M9", 102.90, 80.24], ["M9", 102.90, 83.24], ["M9", 102.90, 86.24], ["M9", 102.90, 89.24],
    ["M9", 152.90, 77.24], ["M9", 152.90, 80.24], ["M9", 152.90, 83.24], ["M9", 152.90, 86.24], ["M9", 152.90, 89.24],
    ["M9", 202.90, 77.24], ["M9", 202.90, 80.24], ["M9", 202.90, 83.24], ["M9", 202.90, 86.24], ["M9", 202.90, 89.24],
    ["M9", 252.90, 77.24], ["M9", 252.90, 80.24], ["M9", 252.90, 83.24], ["M9", 252.90, 86.24], ["M9", 252.90, 89.24],
    ["M9", 2.90, 127.24], ["M9", 2.90, 130.24], ["M9", 2.90, 133.24], ["M9", 2.90, 136.24], ["M9", 2.90, 139.24],
    ["M9", 52.90, 127.24], ["M9", 52.90, 130.24], ["M9", 52.90, 133.24], ["M9", 52.90, 136.24], ["M9", 52.90, 139.24],
    ["M9", 102.90, 127.24], ["M9", 102.90, 130.24], ["M9", 102.90, 133.24], ["M9", 102.90, 136.24], ["M9", 102.90, 139.24],
    ["M9", 152.90, 127.24], ["M9", 152.90, 130.24], ["M9", 152.90, 133.24], ["M9", 152.90, 136.24], ["M9", 152.90, 139.24],
    ["M9", 202.90, 127.24], ["M9", 202.90, 130.24], ["M9", 202.90, 133.24], ["M9", 202.90, 136.24], ["M9", 202.90, 139.24],
    ["M9", 252.90, 127.24], ["M9", 252.90, 130.24], ["M9", 252.90, 133.24], ["M9", 252.90, 136.24], ["M9", 252.90, 139.24],
]
