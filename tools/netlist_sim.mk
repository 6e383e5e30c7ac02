# simulators of the project's own checks on the layout's netlist

# scan shift: two-state, cells from Liberty, tracing the top level for shift power.
# the C++ is built without optimization, which halves the build and costs about 20 s of run time.
SCAN_SIM := verilator
SCAN_SIM_VERSION = $(shell $(SCAN_SIM) --version)
SCAN_SIM_BUILD = $(SCAN_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CHECKS_THREADS) \
  --trace --trace-depth 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module $(1) -Mdir $(2)
SCAN_SIM_RUN = $(2)/V$(1) +verilator+rand+reset+2
SCAN_SIM_SCOPE := scan_shift_tb/dut

# four-state simulation after reset, from unknown flops and memories
XSIM := poppy
XSIM_VERSION = $(shell $(XSIM) --version)
XSIM_RUN = $(XSIM) sim --top $(1) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS)
