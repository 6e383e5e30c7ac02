# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version)

# place and route; tools/layout.mk holds the layout flow's own settings
PNR := laypnr
PNR_VERSION = $(shell $(PNR) -version)
PLACED_NETLIST_SCRIPT := tools/placed_netlist.tcl

# simulation
SIM := poppy
SIM_VERSION = $(shell $(SIM) --version)

# equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_JOB := tools/equiv.yaml
EQUIV_PORT_SCRIPT := tools/drop_ports.py
EQUIV_VERSION = $(shell $(EQUIV) --version; $(SYNTH) --version)

# lint
LINT := verilator
LINT_FLAGS := --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps tools/lint.vlt
LINT_LIBRARY := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LINT_VERSION = $(shell $(LINT) --version)

# sign-off
SIGNOFF := signoff
SIGNOFF_VERSION = $(shell $(SIGNOFF) --version)
