# hand-off views, written from the final routed database
VIEWS_DIR ?= $(PNR_ROOT)/build/views
VIEWS_SOURCE ?= $(PNR_RESULTS)
VIEWS_ODB = $(abspath $(VIEWS_SOURCE)/6_final.odb)
VIEWS_GDS = $(abspath $(VIEWS_SOURCE)/6_final.gds)

VIEWS_CORNERS = slow fast
VIEWS_MODES = func shift capture

# the kit has one set of extraction rules, so both corners take it
VIEWS_RC_RULES_slow = $(PNR_PLATFORM)/rcx_patterns.rules
VIEWS_RC_RULES_fast = $(PNR_PLATFORM)/rcx_patterns.rules

VIEWS_REMOVE_CELLS = TAPCELL* FILLER* DECAP*

# The timing views take the functional mode without its input driver, which belongs to the top
# and must not enter the model's arcs.
VIEWS_TIMING_SDC_SOURCE = $(PNR_ROOT)/constraints/func.sdc
VIEWS_TIMING_SDC = $(PNR_WORK)/views/func.sdc

VIEWS_SPEFS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/karaj_cce_%.spef)
VIEWS_LIBS = $(VIEWS_CORNERS:%=$(VIEWS_DIR)/karaj_cce_%.lib)
VIEWS_SDCS = $(VIEWS_MODES:%=$(VIEWS_DIR)/karaj_cce_%.sdc)
VIEWS_SCAN = $(VIEWS_DIR)/karaj_cce_scan.txt
VIEWS = $(VIEWS_DIR)/karaj_cce.gds $(VIEWS_DIR)/karaj_cce.v $(VIEWS_DIR)/karaj_cce.lef $(VIEWS_SPEFS) $(VIEWS_LIBS) $(VIEWS_SDCS) \
  $(VIEWS_SCAN)

# the chain table that scan stitching wrote beside the database
VIEWS_CHAINS = $(abspath $(VIEWS_SOURCE)/scan_chains.tsv)

# one router session in the flow's settings; $(1) is the script, $(2) the log
views_run = $(PNR_ORFS) run RUN_SCRIPT=$(PNR_FLOW_DIR)/views_$(1).tcl RUN_LOG_NAME_STEM=views_$(2) > /dev/null \
  || { tail -n 20 $(PNR_LOGS)/views_$(2).log; exit 1; }

.PHONY: views

views: $(VIEWS)

$(PNR_RESULTS)/6_final.odb: $(PNR_STAMPS)/final.done ;

# GDS
$(PNR_STAMPS)/views_gds.sig: $(VIEWS_GDS) pnr-force
	$(call pnr_signature,$(VIEWS_GDS))

$(VIEWS_DIR)/karaj_cce.gds: $(PNR_STAMPS)/views_gds.sig
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

# netlist
$(PNR_STAMPS)/views_netlist.sig: $(VIEWS_ODB) pnr-force
	$(call pnr_signature,$(VIEWS_ODB) $(PNR_FLOW_DIR)/views_netlist.tcl)

$(VIEWS_DIR)/karaj_cce.v: $(PNR_STAMPS)/views_netlist.sig
	@mkdir -p $(@D)
	export VIEWS_ODB=$(VIEWS_ODB) VIEWS_REMOVE_CELLS='$(VIEWS_REMOVE_CELLS)' VIEWS_OUT=$(abspath $@); \
	$(call views_run,netlist,netlist)

# abstract
$(PNR_STAMPS)/views_lef.sig: $(VIEWS_ODB) pnr-force
	$(call pnr_signature,$(VIEWS_ODB) $(PNR_FLOW_DIR)/views_lef.tcl)

$(VIEWS_DIR)/karaj_cce.lef: $(PNR_STAMPS)/views_lef.sig
	@mkdir -p $(@D)
	export VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(abspath $@); $(call views_run,lef,lef)

# parasitics, one extraction a corner
$(VIEWS_CORNERS:%=$(PNR_STAMPS)/views_spef_%.sig): $(PNR_STAMPS)/views_spef_%.sig: $(VIEWS_ODB) pnr-force
	$(call pnr_signature,$(VIEWS_ODB) $(PNR_FLOW_DIR)/views_spef.tcl $(VIEWS_RC_RULES_$*))

$(VIEWS_SPEFS): $(VIEWS_DIR)/karaj_cce_%.spef: $(PNR_STAMPS)/views_spef_%.sig
	@mkdir -p $(@D)
	export VIEWS_ODB=$(VIEWS_ODB) VIEWS_RC_RULES=$(VIEWS_RC_RULES_$*) VIEWS_OUT=$(abspath $@); \
	$(call views_run,spef,spef_$*)

# timing views, one session a corner, on that corner's parasitics
$(PNR_STAMPS)/views_timing_sdc.sig: $(VIEWS_TIMING_SDC_SOURCE) pnr-force
	$(call pnr_signature,$(VIEWS_TIMING_SDC_SOURCE))

$(VIEWS_TIMING_SDC): $(PNR_STAMPS)/views_timing_sdc.sig
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $(VIEWS_TIMING_SDC_SOURCE) > $@
	@if grep -q '^[^#]*set_driving_cell' $@; then echo "$@ still sets a driving cell"; exit 1; fi

$(VIEWS_CORNERS:%=$(PNR_STAMPS)/views_lib_%.sig): $(PNR_STAMPS)/views_lib_%.sig: $(VIEWS_DIR)/karaj_cce_%.spef $(VIEWS_TIMING_SDC) pnr-force
	$(call pnr_signature,$(VIEWS_ODB) $(VIEWS_DIR)/karaj_cce_$*.spef $(VIEWS_TIMING_SDC) \
	  $(PNR_FLOW_DIR)/views_liberty.tcl $(PNR_COMMON_INPUTS))

$(VIEWS_LIBS): $(VIEWS_DIR)/karaj_cce_%.lib: $(PNR_STAMPS)/views_lib_%.sig
	@mkdir -p $(@D)
	export VIEWS_CORNER=$* VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(abspath $(VIEWS_DIR)/karaj_cce_$*.spef) \
	  VIEWS_SDC=$(VIEWS_TIMING_SDC) VIEWS_OUT=$(abspath $@); \
	$(call views_run,liberty,liberty_$*)

# constraints by mode, as committed
$(VIEWS_MODES:%=$(PNR_STAMPS)/views_sdc_%.sig): $(PNR_STAMPS)/views_sdc_%.sig: $(PNR_ROOT)/constraints/%.sdc pnr-force
	$(call pnr_signature,$<)

$(VIEWS_SDCS): $(VIEWS_DIR)/karaj_cce_%.sdc: $(PNR_STAMPS)/views_sdc_%.sig
	@mkdir -p $(@D)
	cp $(PNR_ROOT)/constraints/$*.sdc $@

# scan chain definition, traced through the final database and held to the stitch table, so that
# a chain reordered or broken after stitching stops the hand-off
$(PNR_STAMPS)/views_scan.sig: $(VIEWS_ODB) pnr-force
	$(call pnr_signature,$(VIEWS_ODB) $(VIEWS_CHAINS) $(PNR_FLOW_DIR)/views_scan.tcl $(PNR_ROOT)/scripts/scan_view_check.py)

$(VIEWS_SCAN): $(PNR_STAMPS)/views_scan.sig
	@mkdir -p $(@D)
	export VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(abspath $@).new; $(call views_run,scan,scan)
	python3 $(PNR_ROOT)/scripts/scan_view_check.py --view $@.new --chains $(VIEWS_CHAINS)
	mv $@.new $@

# Each view read once by the tool that takes it up: abstract and netlist by the router, Liberty,
# SPEF and SDC in timing sessions on the netlist, GDS by the layout viewer. A read fails on an
# error or on any warning in its log.
VIEWS_READ_WORK = $(PNR_WORK)/views/read
VIEWS_READ_LOG = $(PNR_LOGS)/views_read_$(1).log
VIEWS_READ_TARGETS = views-read-layout $(VIEWS_CORNERS:%=views-read-liberty-%) $(VIEWS_CORNERS:%=views-read-spef-%) \
  $(VIEWS_MODES:%=views-read-sdc-%) views-read-gds

# the kit's views of the macros are empty
VIEWS_GDS_EMPTY = fakeram_256x64 fakeregfile_128x64

VIEWS_READ_FAULTS = '^\[(WARNING|ERROR)|^(Warning|Error)'
views_read_clean = @if grep -E $(VIEWS_READ_FAULTS) $(call VIEWS_READ_LOG,$(1)); then \
  echo "FAIL views-read: $(1) warns or fails, see $(call VIEWS_READ_LOG,$(1))"; exit 1; fi; \
  grep -h 'FLW-09' $(call VIEWS_READ_LOG,$(1))

.PHONY: views-read views-read-fails $(VIEWS_READ_TARGETS)

views-read: $(VIEWS_READ_TARGETS)
	@echo "views-read: $(words $(VIEWS_READ_TARGETS)) reads passed"

views-read-layout: $(VIEWS_DIR)/karaj_cce.lef $(VIEWS_DIR)/karaj_cce.v $(VIEWS_SCAN)
	export VIEWS_LEF=$(abspath $(VIEWS_DIR)/karaj_cce.lef) VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/karaj_cce.v) \
	  VIEWS_SCAN=$(abspath $(VIEWS_SCAN)); $(call views_run,read_layout,read_layout)
	$(call views_read_clean,layout)

$(VIEWS_CORNERS:%=views-read-liberty-%): views-read-liberty-%: $(VIEWS_DIR)/karaj_cce_%.lib $(VIEWS_DIR)/karaj_cce.lef \
  $(VIEWS_DIR)/karaj_cce_func.sdc
	@mkdir -p $(VIEWS_READ_WORK)
	export VIEWS_CORNER=$* VIEWS_LIB=$(abspath $(VIEWS_DIR)/karaj_cce_$*.lib) VIEWS_LEF=$(abspath $(VIEWS_DIR)/karaj_cce.lef) \
	  VIEWS_SDC=$(abspath $(VIEWS_DIR)/karaj_cce_func.sdc) VIEWS_WORK=$(VIEWS_READ_WORK); \
	$(call views_run,read_liberty,read_liberty_$*)
	$(call views_read_clean,liberty_$*)

$(VIEWS_CORNERS:%=views-read-spef-%): views-read-spef-%: $(VIEWS_DIR)/karaj_cce_%.spef $(VIEWS_DIR)/karaj_cce.v
	export VIEWS_CORNER=$* VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/karaj_cce.v) VIEWS_SPEF=$(abspath $(VIEWS_DIR)/karaj_cce_$*.spef); \
	$(call views_run,read_timing,read_spef_$*)
	$(call views_read_clean,spef_$*)

# constraints at the slow corner, where the mean clock arrival of the port budgets is measured
$(VIEWS_MODES:%=views-read-sdc-%): views-read-sdc-%: $(VIEWS_DIR)/karaj_cce_%.sdc $(VIEWS_DIR)/karaj_cce.v
	export VIEWS_CORNER=slow VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/karaj_cce.v) VIEWS_SDC=$(abspath $(VIEWS_DIR)/karaj_cce_$*.sdc); \
	$(call views_run,read_timing,read_sdc_$*)
	$(call views_read_clean,sdc_$*)

views-read-gds: $(VIEWS_DIR)/karaj_cce.gds $(VIEWS_DIR)/karaj_cce.lef
	@mkdir -p $(PNR_LOGS)
	klayout -b -rd gds=$(abspath $(VIEWS_DIR)/karaj_cce.gds) -rd lef=$(abspath $(VIEWS_DIR)/karaj_cce.lef) \
	  -rd empty_allowed='$(VIEWS_GDS_EMPTY)' -r $(PNR_FLOW_DIR)/views_read_gds.py > $(call VIEWS_READ_LOG,gds) 2>&1 \
	  || { tail -n 20 $(call VIEWS_READ_LOG,gds); exit 1; }
	@cat $(call VIEWS_READ_LOG,gds)

# the constraints read must fail on a port that matches nothing
views-read-fails: $(VIEWS_DIR)/karaj_cce.v
	@export VIEWS_CORNER=slow VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/karaj_cce.v) VIEWS_SDC=$(PNR_ROOT)/tests/cases/views_read_bad.sdc; \
	$(call views_run,read_timing,read_sdc_bad)
	@if grep -E $(VIEWS_READ_FAULTS) $(call VIEWS_READ_LOG,sdc_bad) | grep -q "port 'ctl_in_flit\[64\]' not found"; then \
	  echo "the constraints read rejects a port that matches nothing, as it must"; \
	else echo "the constraints read passed a port that matches nothing"; exit 1; fi
