# simulators of the project's own checks on the layout's netlist

# four-state, from unknown flops and memories, with cells from Liberty: the scan shift check, whose
# bench dumps the top level for shift power, and the reset check, which also runs on the RTL
XSIM := poppy
XSIM_VERSION = $(shell $(XSIM) --version)
XSIM_RUN = $(XSIM) sim --top $(1) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
SCAN_SIM_SCOPE := scan_shift_tb/dut
