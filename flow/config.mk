export DESIGN_NAME = karaj_cce
export DESIGN_NICKNAME = karaj_cce
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PNR_NETLIST)
export SDC_FILE = $(PNR_LAYOUT_SDC)

# flavours, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# macros, typical-only views at both corners
export MACRO_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB_FILES)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB_FILES)

# floorplan, from flow/floorplan.py
include $(PNR_FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(PNR_FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PNR_FLOORPLAN_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(PNR_FLOW_DIR)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PNR_FLOW_DIR)/post_macro_place.tcl
export SKIP_REPAIR_TIE_FANOUT = 0

# power grid
export PDN_TCL = $(PNR_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(PNR_FLOW_DIR)/check_supply.tcl

# placement
# At 0.62 the placer packed the descriptor store against the channel under desc0, where global
# routing overflowed once hold repair had added its buffers. At 0.58 the restructured netlist left
# three edges over the adjusted capacity in the middle of the core, and at 0.56 one.
export PLACE_DENSITY = 0.56
export POST_GLOBAL_PLACE_TCL = $(PNR_FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PNR_FLOW_DIR)/post_detail_place.tcl
export TNS_END_PERCENT = 100

# clock tree, then timing repaired against it
export PRE_CTS_TCL = $(PNR_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(PNR_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# 10 ps of hold in hand for what sign-off's extraction and a top level add (ps, as the SDC)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing layers: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# global and detailed route
export PRE_GLOBAL_ROUTE_TCL = $(PNR_FLOW_DIR)/pre_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# the clock muxes select on an input, so the stock metrics' report_checks -from does not end
export SKIP_REPORT_METRICS = 1

# final report: resistance for M8 and M9, which carry the mesh
export PRE_FINAL_REPORT_TCL = $(PNR_FLOW_DIR)/final_report_rc.tcl

# post-route repair on the routed parasitics; flow/eco.tcl derives the margins (setup and hold in
# ps, as the SDC; slew and capacitance in percent of each limit)
export ECO_SETUP_MARGIN = 2
export ECO_HOLD_MARGIN = 11
export ECO_SLEW_MARGIN = 0
export ECO_CAP_MARGIN = 0
