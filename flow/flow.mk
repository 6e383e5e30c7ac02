PNR_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PNR_ROOT := $(abspath $(PNR_FLOW_DIR)/..)

# the router and its own settings
PNR_TOOLS_MK ?= $(PNR_ROOT)/tools/layout.mk
-include $(PNR_TOOLS_MK)

PNR_ROUTER = $(or $(OPENROAD_EXE),openroad)

# inputs
PNR_NETLIST ?= $(PNR_ROOT)/build/syn/karaj_cce.v
PNR_LAYOUT_SDC ?= $(PNR_ROOT)/constraints/flow.sdc
PNR_LIMITS ?= $(PNR_ROOT)/signoff/karaj_cce.toml

# work folders
PNR_WORK ?= $(PNR_ROOT)/build/pnr
PNR_VARIANT ?= base
PNR_FLOORPLAN_DIR = $(PNR_WORK)/floorplan/$(PNR_VARIANT)
PNR_STAMPS = $(PNR_WORK)/stamps/$(PNR_VARIANT)
PNR_RESULTS = $(PNR_WORK)/results/asap7/karaj_cce/$(PNR_VARIANT)
PNR_LOGS = $(PNR_WORK)/logs/asap7/karaj_cce/$(PNR_VARIANT)
PNR_REPORTS = $(PNR_WORK)/reports/asap7/karaj_cce/$(PNR_VARIANT)

# eight threads, so that runs repeat
PNR_THREADS = 8

# DFFHQx4 has no scan twin. The platform resets this list, so it goes on the command line.
# The platform's bar on fractional sizes is spelled out by family so that OAI22xp33 and OAI22xp5,
# which synthesis uses for the selects at flop outputs, stay open to the repair.
PNR_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* H*xp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* N*xp*_ASAP7* \
  X*xp*_ASAP7* O2A1O1Ixp*_ASAP7* OAI21*xp*_ASAP7* OAI22?xp*_ASAP7* OAI3*xp*_ASAP7* \
  SDF* ICG* DFFHQx4* DFFLQx4*

export PNR_NETLIST PNR_LAYOUT_SDC PNR_FLOW_DIR PNR_FLOORPLAN_DIR

# The flow's steps are goals that follow one another only by their order on the command line, so
# the flow runs one at a time even under make -j.
PNR_ORFS = cd $(PNR_WORK) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_FLOW_DIR)/config.mk WORK_HOME=$(PNR_WORK) FLOW_VARIANT=$(PNR_VARIANT) \
  NUM_CORES=$(PNR_THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)'

PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_LEFS = $(PNR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PNR_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PNR_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PNR_PLATFORM)/lef/fakeram_256x64.lef $(PNR_PLATFORM)/lef/fakeregfile_128x64.lef

# a stage reruns when the content of its inputs, the settings or the router's version change,
# never on dates alone.
define pnr_signature
	@mkdir -p $(PNR_STAMPS)
	@{ sha1sum $(1); echo '$(PNR_ORFS) $(PNR_ROUTER)'; $(PNR_ROUTER) -version; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

PNR_COMMON_INPUTS = $(PNR_FLOW_DIR)/config.mk $(wildcard $(PNR_TOOLS_MK))

PNR_FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_LAYOUT_SDC) $(PNR_COMMON_INPUTS) \
  $(PNR_FLOW_DIR)/floorplan.py $(PNR_FLOW_DIR)/post_floorplan.tcl $(PNR_FLOW_DIR)/scan_swap.tcl \
  $(PNR_FLOW_DIR)/post_macro_place.tcl $(PNR_FLOW_DIR)/check_macros.tcl $(PNR_FLOW_DIR)/macro_pin_room.tcl \
  $(PNR_FLOW_DIR)/pdn.tcl $(PNR_FLOW_DIR)/check_supply.tcl

PNR_PLACE_INPUTS = $(PNR_RESULTS)/2_floorplan.odb $(PNR_COMMON_INPUTS) \
  $(PNR_FLOW_DIR)/scan_stitch.tcl $(PNR_FLOW_DIR)/post_detail_place.tcl $(PNR_FLOW_DIR)/check_supply.tcl \
  $(PNR_FLOW_DIR)/write_def.tcl

.PHONY: pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-eco pnr-final pnr-gds pnr-timing pnr-picture pnr-check \
  pnr-check-fails pnr-early pnr-ci pnr-clean pnr-force floorplan-picture

pnr-floorplan: $(PNR_STAMPS)/floorplan.done
pnr-place: $(PNR_STAMPS)/place.done

$(PNR_STAMPS)/floorplan.sig: pnr-force
	$(call pnr_signature,$(PNR_FLOORPLAN_INPUTS))

$(PNR_STAMPS)/floorplan.done: $(PNR_STAMPS)/floorplan.sig
	mkdir -p $(PNR_RESULTS) $(PNR_LOGS)
	python3 $(PNR_FLOW_DIR)/floorplan.py --netlist $(PNR_NETLIST) $(addprefix --lef ,$(PNR_LEFS)) \
	  --out $(PNR_FLOORPLAN_DIR) > $(PNR_LOGS)/floorplan_py.log 2>&1 || { cat $(PNR_LOGS)/floorplan_py.log; exit 1; }
	cat $(PNR_LOGS)/floorplan_py.log
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_LAYOUT_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_ORFS) do-1_synth do-floorplan
	touch $@

$(PNR_STAMPS)/place.sig: $(PNR_STAMPS)/floorplan.done pnr-force
	$(call pnr_signature,$(PNR_PLACE_INPUTS))

$(PNR_STAMPS)/place.done: $(PNR_STAMPS)/place.sig
	$(PNR_ORFS) do-place
	cd $(PNR_WORK) && PNR_ODB=$(PNR_RESULTS)/3_place.odb PNR_DEF=$(PNR_RESULTS)/3_place.def \
	  $(PNR_ROUTER) -no_splash -exit $(PNR_FLOW_DIR)/write_def.tcl > $(PNR_LOGS)/3_place_def.log 2>&1
	touch $@

# clock tree, with timing repair against the built tree
PNR_CTS_INPUTS = $(PNR_RESULTS)/3_place.odb $(PNR_RESULTS)/3_place.sdc $(PNR_COMMON_INPUTS) $(PNR_LAYOUT_SDC) \
  $(PNR_FLOW_DIR)/pre_cts.tcl $(PNR_FLOW_DIR)/post_cts.tcl $(PNR_TOOL_CTS_TCL)

pnr-cts: $(PNR_STAMPS)/cts.done

$(PNR_STAMPS)/cts.sig: $(PNR_STAMPS)/place.done pnr-force
	$(call pnr_signature,$(PNR_CTS_INPUTS))

$(PNR_STAMPS)/cts.done: $(PNR_STAMPS)/cts.sig
	$(PNR_ORFS) do-cts
	touch $@

# global route with timing repair and antenna repair. The router writes the report of its last
# incremental route only where overflow is left, and that stops the flow here.
PNR_GRT_INPUTS = $(PNR_RESULTS)/4_cts.odb $(PNR_RESULTS)/4_cts.sdc $(PNR_COMMON_INPUTS) \
  $(PNR_FLOW_DIR)/pre_global_route.tcl $(PNR_TOOL_ROUTE_TCL)

pnr-grt: $(PNR_STAMPS)/grt.done

$(PNR_STAMPS)/grt.sig: $(PNR_STAMPS)/cts.done pnr-force
	$(call pnr_signature,$(PNR_GRT_INPUTS))

$(PNR_STAMPS)/grt.done: $(PNR_STAMPS)/grt.sig
	rm -f $(PNR_REPORTS)/congestion*.rpt
	$(PNR_ORFS) do-5_1_grt
	$(PNR_TOOL_GRT_CHECK) $(PNR_REPORTS)/congestion_post_recover_power.rpt $(PNR_LOGS)/5_1_grt.log
	touch $@

# detailed route and filler cells
PNR_ROUTE_INPUTS = $(PNR_RESULTS)/5_1_grt.odb $(PNR_RESULTS)/5_1_grt.sdc $(PNR_COMMON_INPUTS)

pnr-route: $(PNR_STAMPS)/route.done

$(PNR_STAMPS)/route.sig: $(PNR_STAMPS)/grt.done pnr-force
	$(call pnr_signature,$(PNR_ROUTE_INPUTS))

$(PNR_STAMPS)/route.done: $(PNR_STAMPS)/route.sig
	$(PNR_ORFS) do-5_2_route do-5_3_fillcell
	touch $@

# post-route repair on the routed parasitics, then a buffer at the pin of any clock port that drives
# no buffer (flow/port_buffers.tcl); its database is the 5_route that the final stage reads. A repair
# works on the parasitics of the wires before it, so while ends stay under the margins a further
# round starts, in a process of its own, from the database that the round before wrote and routed,
# up to PNR_ECO_ROUNDS rounds; the report holds every round.
PNR_ECO_INPUTS = $(PNR_RESULTS)/5_3_fillcell.odb $(PNR_RESULTS)/5_1_grt.sdc $(PNR_COMMON_INPUTS) \
  $(PNR_FLOW_DIR)/eco.tcl $(PNR_FLOW_DIR)/port_buffers.tcl
PNR_ECO_REPORT = $(PNR_REPORTS)/5_4_eco.rpt
PNR_ECO_ROUNDS = 4

pnr-eco: $(PNR_STAMPS)/eco.done

$(PNR_STAMPS)/eco.sig: $(PNR_STAMPS)/route.done pnr-force
	$(call pnr_signature,$(PNR_ECO_INPUTS) $(PNR_FLOW_DIR)/flow.mk)

$(PNR_STAMPS)/eco.done: $(PNR_STAMPS)/eco.sig
	@mkdir -p $(PNR_REPORTS)
	rm -f $(PNR_ECO_REPORT) $(PNR_RESULTS)/5_4_eco_*.odb
	input=5_3_fillcell.odb; \
	for round in $$(seq 1 $(PNR_ECO_ROUNDS)); do \
	  export ECO_INPUT=$$input ECO_SDC=5_1_grt.sdc ECO_OUTPUT=$(PNR_RESULTS)/5_4_eco_$$round.odb \
	    ECO_REPORT=$(PNR_REPORTS)/5_4_eco_$$round.rpt ECO_DRC_REPORT=$(PNR_REPORTS)/5_4_eco_$${round}_drc.rpt; \
	  $(PNR_ORFS) run RUN_SCRIPT=$(PNR_FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$round > /dev/null \
	    || { tail -n 20 $(PNR_LOGS)/5_4_eco_$$round.log; exit 1; }; \
	  { echo "round $$round"; cat $(PNR_REPORTS)/5_4_eco_$$round.rpt; } >> $(PNR_ECO_REPORT); \
	  input=5_4_eco_$$round.odb; \
	  grep -q "^nothing to fix" $(PNR_REPORTS)/5_4_eco_$$round.rpt && break; \
	  tail -n 4 $(PNR_REPORTS)/5_4_eco_$$round.rpt | grep -q "^endpoints under the margin, both corners counted: setup 0, hold 0$$" && break; \
	done; \
	export PORTS_INPUT=$$input PORTS_SDC=5_1_grt.sdc PORTS_OUTPUT=$(PNR_RESULTS)/5_4_eco.odb \
	  PORTS_REPORT=$(PNR_REPORTS)/5_4_ports.rpt PORTS_DRC_REPORT=$(PNR_REPORTS)/5_4_ports_drc.rpt; \
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_FLOW_DIR)/port_buffers.tcl RUN_LOG_NAME_STEM=5_4_ports > /dev/null \
	  || { tail -n 20 $(PNR_LOGS)/5_4_ports.log; exit 1; }
	cat $(PNR_ECO_REPORT) $(PNR_REPORTS)/5_4_ports.rpt
	cp $(PNR_RESULTS)/5_4_eco.odb $(PNR_RESULTS)/5_route.odb
	cp $(PNR_RESULTS)/5_1_grt.sdc $(PNR_RESULTS)/5_route.sdc
	touch $@

# final database from the repaired one, then its DEF and netlist from the router's own read_db
# and write_def, and the GDS merged with the cells' layouts
PNR_FINAL_INPUTS = $(PNR_RESULTS)/5_route.odb $(PNR_RESULTS)/5_route.sdc $(PNR_COMMON_INPUTS) \
  $(PNR_FLOW_DIR)/final_report_rc.tcl

pnr-final: $(PNR_STAMPS)/final.done
pnr-gds: $(PNR_STAMPS)/final.done

$(PNR_STAMPS)/final.sig: $(PNR_STAMPS)/eco.done pnr-force
	$(call pnr_signature,$(PNR_FINAL_INPUTS))

$(PNR_STAMPS)/final.done: $(PNR_STAMPS)/final.sig
	$(PNR_ORFS) do-finish
	$(PNR_ORFS) do-gds
	touch $@

$(PNR_RESULTS)/6_final.def $(PNR_RESULTS)/6_final.gds: $(PNR_STAMPS)/final.done ;

# worst paths at placement, with their units and logic depth
pnr-timing: $(PNR_STAMPS)/place.done
	export PNR_STAGE=3_place; $(PNR_ORFS) run RUN_SCRIPT=$(PNR_FLOW_DIR)/report_paths.tcl RUN_LOG_NAME_STEM=3_place_paths

# the placed design and the flow's settings against the floorplan and scan targets
PNR_CHECK = python3 $(PNR_ROOT)/scripts/check_floorplan.py
pnr-check: $(PNR_STAMPS)/place.done
	$(PNR_CHECK) --def $(PNR_RESULTS)/3_place.def $(addprefix --lef ,$(PNR_LEFS)) \
	  --config $(PNR_FLOW_DIR)/config.mk --floorplan $(PNR_FLOORPLAN_DIR)/floorplan.json \
	  --write-summary $(PNR_REPORTS)/3_place_floorplan.json

# the check must fail on a chain that steps between groups 0 and 3
pnr-check-fails:
	@mkdir -p $(PNR_WORK)
	@$(PNR_CHECK) --summary $(PNR_ROOT)/tests/cases/floorplan_bad.json --pending /dev/null > $(PNR_WORK)/floorplan_bad.log 2>&1; \
	if grep -q "^FAIL floorplan_chains: chain scan_in\[0\]: step between groups 0 and 3" $(PNR_WORK)/floorplan_bad.log; then \
	  echo "the floorplan check rejects the bad case, as it must"; \
	else \
	  cat $(PNR_WORK)/floorplan_bad.log; echo "the floorplan check did not reject the bad case"; exit 1; \
	fi

# constraints and taps on the placed design
pnr-early: $(PNR_STAMPS)/place.done
	signoff run $(PNR_LIMITS) --early $(PNR_RESULTS)/3_place.def -j $(PNR_THREADS) --out $(PNR_WORK)/signoff-early

pnr-ci: pnr-check pnr-check-fails pnr-early

# picture of the routed design, drawn by OpenROAD from the final DEF
pnr-picture: $(PNR_STAMPS)/final.done
	cd $(PNR_WORK) && PNR_DEF=$(PNR_RESULTS)/6_final.def PNR_PNG=$(PNR_REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(PNR_FLOW_DIR)/picture.tcl > $(PNR_LOGS)/6_final_picture.log 2>&1
	klayout -b -rd source=$(PNR_REPORTS)/6_final.png -rd target=$(PNR_REPORTS)/karaj_cce.png -r $(PNR_FLOW_DIR)/picture_palette.py

# floorplan picture of the routed design: cells coloured by unit, the named macros, the bus bands
# and a legend. The final DEF is read as it stands and never named as a prerequisite, so that the
# picture never starts the flow.
PNR_PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)
floorplan-picture:
	@test -s $(FINAL_DEF) || { echo "FAIL $@: cannot run, no layout at $(FINAL_DEF)"; exit 1; }
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	$(PNR_PICTURE_PYTHON) $(PNR_ROOT)/scripts/floorplan_picture.py --def $(FINAL_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  --out $(PNR_REPORTS)/karaj_cce_floorplan.png > $(PNR_LOGS)/6_final_floorplan_picture.log 2>&1 \
	  || { tail -n 20 $(PNR_LOGS)/6_final_floorplan_picture.log; exit 1; }
	@tail -n 1 $(PNR_LOGS)/6_final_floorplan_picture.log

pnr-clean:
	rm -rf $(PNR_WORK)/results $(PNR_WORK)/logs $(PNR_WORK)/reports $(PNR_WORK)/objects $(PNR_WORK)/stamps $(PNR_FLOORPLAN_DIR)

pnr-force:

include $(PNR_FLOW_DIR)/views.mk
