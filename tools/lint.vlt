`verilator_config

// the kit's cell models are read for their ports only
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// the interface leaves these inputs unread: scan_in until scan insertion, and the reserved descriptor bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/karaj_cce.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/karaj_cce.sv" -match "*'desc_data'[63:42]*"

// tail bank bits that no destination record uses are written as zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/descriptor_intake.sv" -match "*'tail_read_data'*"
