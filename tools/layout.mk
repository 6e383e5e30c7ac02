# the stock flow runs on laypnr in place of OpenROAD
export OPENROAD_EXE ?= $(shell command -v laypnr)
PNR_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# laypnr's own commands, sourced by the flow's hooks
export PNR_TOOL_CTS_TCL := $(PNR_TOOLS_DIR)/layout_cts.tcl
export PNR_TOOL_ROUTE_TCL := $(PNR_TOOLS_DIR)/layout_route.tcl

# laypnr's tree builder spends skew on timing unless -max_skew bounds it (ps)
export CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 40
PNR_TOOL_GRT_CHECK = $(PNR_ROOT)/tools/grt_overflow.sh

# laypnr's repair also moves cells that it did not change, and pads hold beyond the margin, which
# the post-route repair must not do on a routed database
export PNR_TOOL_ECO_SETUP_ARGS := -skip_cell_moves
export PNR_TOOL_ECO_HOLD_ARGS := -skip_cell_moves -hold_missed_only
