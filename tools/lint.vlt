`verilator_config

// the kit's cell models are read for their ports only
lint_off -file "*/platforms/asap7/verilog/stdcell/*"

// the interface leaves these inputs unread: scan_in until scan insertion, and the reserved descriptor bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/karaj_cce.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/karaj_cce.sv" -match "*'desc_data'[63:42]*"

// tail bank bits that no destination record uses are written as zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/descriptor_intake.sv" -match "*'tail_read_data'*"

// the package's sizes and field positions also serve the bench and the reference model
lint_off -rule UNUSEDPARAM -file "*rtl/karaj_pkg.sv"

// grants take their class from the queue's own record, so the response class is not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/dispatch_core.sv" -match "*'response_class'*"

// start-time arithmetic reads slices of the time base and of its own sums
lint_off -rule UNUSEDSIGNAL -file "*rtl/queue_state.sv" -match "*'difference'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/queue_state.sv" -match "*'sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/queue_state.sv" -match "*'ticks'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/queue_state.sv" -match "*'time_now'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/queue_state.sv" -match "*'code_ticks'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/queue_state.sv" -match "*'leave_start'*"

// the window's victim and insert target are vectors whose bits do not form a loop
lint_off -rule UNOPTFLAT -file "*rtl/class_window.sv"
