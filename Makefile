include tools/tools.mk

TOP := karaj_cce
BUILD := build
PYTHON := python3

# threads
# CI runs the bench part beside the layout part, and their pins add up to the machine's 15 cores:
# 6 for the bench, coverage and mutants, and 9 for the layout part. There synthesis (8) runs beside
# the short checks (1), placement takes 8, the proof 8 beside the floorplan check, and the early run
# nine timing sessions, one a mode and corner.
BENCH_THREADS := 6
SYNTH_THREADS := 8
EQUIV_THREADS := 8
EARLY_THREADS := 9
# each sign-off timing session of a mode and corner peaked at 6.1 GB and the command itself at 12 GB (route_8).
# The timing audits of the three modes are taken up by the jobs in the order func, shift, capture, three jobs
# a mode: at 6 jobs route_8 ran func's and shift's side by side and capture's only after func's had ended. At 7
# jobs the three audits would run together, but so do seven of the nine timing sessions: a whole run at 3b63450
# left 0.5 GB of memory free and the kernel killed the sign-off command 24 minutes in. 6 jobs peaked at 39 GB
# up to route_15; route_16's timing sessions take 10 to 13 GB each, and at 6 jobs the kernel killed the command,
# so a whole run takes 4 (signoff_16: 3 h 12 min with 32 GB of swap on the machine).
SIGNOFF_JOBS := 4
SIGNOFF_ARGS :=

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_FILES := $(SIGNOFF_CONFIG) signoff/$(TOP).limits.toml $(wildcard signoff/pending) design.json
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc

# sources, as design.json lists them
design = $(shell $(PYTHON) -c 'import json; value = json.load(open("design.json"))$(1); print(" ".join(value))')
RTL := $(call design,["files"])
BENCH := $(call design,["bench"]["files"])
MACROS := fakeram_256x64 fakeregfile_128x64
MACRO_MODELS := $(addprefix rtl/macros/,$(addsuffix .v,$(MACROS)))

# synthesis results, which the layout flow reads
SYNTH_NETLIST := $(abspath $(BUILD))/syn/$(TOP).v
SYNTH_NETLIST_SDC := $(abspath $(BUILD))/syn/$(TOP).sdc
PNR_NETLIST := $(SYNTH_NETLIST)

# content stamps
# A stamp is rewritten only when the hashes of its inputs, or the words in STAMP_WORDS (settings
# and tool versions), change. A stage that depends on its stamp therefore reruns on new content
# and never on file dates alone.
STAMP = @mkdir -p $(@D); { sha256sum $(filter-out FORCE,$^); echo '$(STAMP_WORDS)'; } > $@.new; \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

-include flow/flow.mk
include scripts/checks.mk
OWN_CHECKS := own-checks clock-arrivals

# layout results, which the layout flow writes. The final DEF and GDS are made from the database
# of the post-route repair.
PLACED_ODB ?= $(PNR_RESULTS)/3_place.odb
PLACED_DEF ?= $(PNR_RESULTS)/3_place.def
PLACED_NETLIST ?= $(BUILD)/equiv/placed.v
FINAL_DEF ?= $(PNR_RESULTS)/6_final.def
FINAL_GDS ?= $(PNR_RESULTS)/6_final.gds
CHECK_ARGS ?= --def $(PLACED_DEF) $(addprefix --lef ,$(PNR_LEFS)) --config flow/config.mk \
              --floorplan $(PNR_FLOORPLAN_DIR)/floorplan.json --write-summary $(BUILD)/check/summary.json

# the layout starts from the synthesized netlist
ifneq ($(PNR_STAMPS),)
$(PNR_STAMPS)/floorplan.sig: $(SYNTH_NETLIST) $(SYNTH_NETLIST_SDC)
$(PNR_FLOORPLAN_DIR)/floorplan.json: $(PNR_STAMPS)/floorplan.done ;
endif

.DELETE_ON_ERROR:
.PHONY: all ci lint model-test bench synth unit-cells model equiv early check check-fails signoff clean FORCE

all: lint model-test bench synth $(FINAL_GDS) equiv early check views views-read

# CI
# Three parts run side by side, each with its own log in build/ci: the bench part, the layout part
# and the short checks, one at a time. In the layout part the early run waits for the proof, so
# that their threads do not add up. Every part runs to its end, and a failed one fails CI.
CI_LOGS := $(BUILD)/ci
CI_PARTS := bench layout checks
CI_GOALS_bench := bench
CI_GOALS_layout := equiv early check
CI_GOALS_checks := lint model-test xcheck-rtl check-fails scan-sim-fails scan-view-fails shares-fails ir-shift-fails xcheck-fails bumps-fails clock-arrivals-fails
CI_FLAGS_layout := --output-sync=target EARLY_AFTER=$(BUILD)/equiv/exit
CI_FLAGS_checks := -j1 CHECKS_THREADS=1
# job slots, not threads: three parts, and the floorplan check beside the proof
CI_JOBS := 4

.PHONY: $(addprefix ci-,$(CI_PARTS))

ci:
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(CI_PARTS)); status=$$?; \
	echo "ci: $$(ls $(CI_LOGS)/*.passed 2>/dev/null | wc -l) of $(words $(CI_PARTS)) parts passed"; \
	exit $$status

$(addprefix ci-,$(CI_PARTS)): ci-%:
	@mkdir -p $(CI_LOGS); start=$$(date +%s); echo "start $*: $(CI_GOALS_$*)"; \
	if $(MAKE) --no-print-directory -k $(CI_FLAGS_$*) $(CI_GOALS_$*) > $(CI_LOGS)/$*.log 2>&1; then \
	  touch $(CI_LOGS)/$*.passed; echo "PASS $* ($$(($$(date +%s) - start)) s)"; \
	else \
	  grep -E '^(FAIL|PENDING|make.*\*\*\*)' $(CI_LOGS)/$*.log | head -n 20; tail -n 20 $(CI_LOGS)/$*.log; \
	  echo "FAIL $* ($$(($$(date +%s) - start)) s), log in $(CI_LOGS)/$*.log"; exit 1; \
	fi

# reference model and trace checker
model-test:
	$(PYTHON) -m pytest -q model/tests

# the floorplan check must reject its bad case
check-fails: pnr-check-fails

# lint
lint: $(BUILD)/lint/passed

$(BUILD)/stamps/lint: $(RTL) $(MACRO_MODELS) tools/lint.vlt FORCE
	$(STAMP)
$(BUILD)/stamps/lint: STAMP_WORDS = $(LINT_VERSION) $(LINT_FLAGS)

$(BUILD)/lint/passed: $(BUILD)/stamps/lint
	@mkdir -p $(@D)
	$(LINT) $(LINT_FLAGS) --top-module $(TOP) $(RTL) $(MACRO_MODELS) $(LINT_LIBRARY) > $(@D)/lint.log 2>&1 || { cat $(@D)/lint.log; exit 1; }
	touch $@

# testbench on the RTL
bench: $(BUILD)/signoff-bench/passed

$(BUILD)/stamps/bench: $(RTL) $(MACRO_MODELS) $(BENCH) $(SIGNOFF_FILES) FORCE
	$(STAMP)
$(BUILD)/stamps/bench: STAMP_WORDS = $(SIGNOFF_VERSION)

$(BUILD)/signoff-bench/passed: $(BUILD)/stamps/bench
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_THREADS) --out $(@D)
	touch $@

# synthesis
SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_FILES='$(RTL)' SYNTH_CONSTRAINTS=constraints/func.sdc SYNTH_MACROS='$(MACROS)' SYNTH_THREADS=$(SYNTH_THREADS)

synth: $(SYNTH_NETLIST) $(BUILD)/syn/cells_by_unit.txt

$(BUILD)/stamps/synth: $(RTL) constraints/func.sdc $(SYNTH_SCRIPT) FORCE
	$(STAMP)
$(BUILD)/stamps/synth: STAMP_WORDS = $(SYNTH_VERSION) $(MACROS) $(SYNTH_THREADS)

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_OUT=$(@D) $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	cp constraints/func.sdc $(SYNTH_NETLIST_SDC)

$(SYNTH_NETLIST_SDC): $(SYNTH_NETLIST) ;

$(BUILD)/syn/cells_by_unit.txt: $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH_ENV) SYNTH_UNITS=1 SYNTH_OUT=$(@D) $(SYNTH) $(SYNTH_SCRIPT) > $(@D)/units.log 2>&1 || { tail -n 20 $(@D)/units.log; exit 1; }

# cells by unit and by origin, as the specification's section Size gives them
UNIT_CELLS_RUN ?= this build
UNIT_CELLS_OUT ?= $(BUILD)/doc/unit_cells.rst

unit-cells:
	@test -s $(SYNTH_NETLIST) -a -s $(FINAL_DEF) || { echo "FAIL unit-cells: cannot run, no netlist at $(SYNTH_NETLIST) or no DEF at $(FINAL_DEF)"; exit 1; }
	@mkdir -p $(dir $(UNIT_CELLS_OUT))
	$(PYTHON) scripts/unit_cells.py --netlist $(SYNTH_NETLIST) --liberty $(CHECKS_LIBERTY) $(CHECKS_MACRO_LIBERTY) \
	  --lef $(PNR_LEFS) --def $(FINAL_DEF) --name "the synthesized netlist of $(UNIT_CELLS_RUN)" \
	  --def-name "$(UNIT_CELLS_RUN) as routed" > $(UNIT_CELLS_OUT)

# protocol models, outside CI
model: $(BUILD)/model/passed

$(BUILD)/stamps/model: $(wildcard murphi/Makefile murphi/*.m) FORCE
	$(STAMP)

$(BUILD)/model/passed: $(BUILD)/stamps/model
	@mkdir -p $(@D)
	$(MAKE) -C murphi
	touch $@

# equivalence of the placed netlist with the RTL
equiv: $(BUILD)/equiv/passed

$(PLACED_ODB) $(PLACED_DEF): $(PNR_STAMPS)/place.done ;

$(PLACED_NETLIST): $(PLACED_ODB) $(PLACED_NETLIST_SCRIPT)
	@mkdir -p $(@D)
	PLACED_ODB=$(PLACED_ODB) PLACED_NETLIST=$@ $(PNR_ROUTER) -no_splash -exit $(PLACED_NETLIST_SCRIPT) > $(@D)/placed_netlist.log 2>&1 \
	    || { tail -n 20 $(@D)/placed_netlist.log; exit 1; }

$(BUILD)/stamps/equiv: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(RTL) $(EQUIV_SCRIPT) $(EQUIV_JOB) $(EQUIV_PORT_SCRIPT) FORCE
	$(STAMP)
$(BUILD)/stamps/equiv: STAMP_WORDS = $(EQUIV_VERSION) $(MACROS) $(EQUIV_THREADS)

# The proof's exit code is kept in a file, so that a step ordered after the proof starts however
# it ends. A failed proof's file is removed, so that the next run proves again.
$(BUILD)/equiv/exit: $(BUILD)/stamps/equiv
	EQUIV_MACROS='$(MACROS)' EQUIV_THREADS=$(EQUIV_THREADS) \
	$(EQUIV_SCRIPT) $(TOP) $(PLACED_NETLIST) $(BUILD)/syn/stages $(@D)/run $(RTL) && status=0 || status=$$?; \
	echo $$status > $@

# a proof that does not end in equivalence fails, unless signoff/pending lists it as equiv_placed
$(BUILD)/equiv/passed: $(BUILD)/equiv/exit
	status=$$(cat $<); \
	listed=$$(grep -c '^equiv_placed ' signoff/pending || true); \
	if [ $$status -eq 0 ] && [ $$listed -ne 0 ]; then echo "FAIL equiv_placed: the proof passes, remove the pending row"; exit 1; fi; \
	if [ $$status -ne 0 ] && [ $$listed -eq 0 ]; then rm $<; echo "FAIL equiv_placed: exit $$status, no proof of equivalence"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "PENDING equiv_placed: exit $$status, no proof of equivalence; listed in signoff/pending"; fi
	touch $@

# constraints and taps on the placed design
early: $(BUILD)/signoff-early/passed

$(BUILD)/stamps/early: $(PLACED_DEF) $(CONSTRAINTS) $(SIGNOFF_FILES) FORCE
	$(STAMP)
$(BUILD)/stamps/early: STAMP_WORDS = $(SIGNOFF_VERSION)

# CI names the proof's exit file here, to start the early run after the proof
EARLY_AFTER :=

$(BUILD)/signoff-early/passed: $(BUILD)/stamps/early | $(EARLY_AFTER)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(EARLY_THREADS) --out $(@D)
	touch $@

# floorplan and scan targets on the placed design
check: $(BUILD)/check/passed

$(BUILD)/stamps/check: $(PLACED_DEF) scripts/check_floorplan.py flow/config.mk $(PNR_FLOORPLAN_DIR)/floorplan.json FORCE
	$(STAMP)
$(BUILD)/stamps/check: STAMP_WORDS = $(CHECK_ARGS)

$(BUILD)/check/passed: $(BUILD)/stamps/check
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py $(CHECK_ARGS)
	touch $@

# full sign-off, outside CI
signoff: $(BUILD)/signoff/$(TOP)/passed

$(BUILD)/stamps/signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) $(RTL) $(MACRO_MODELS) $(BENCH) $(CONSTRAINTS) $(SIGNOFF_FILES) FORCE
	$(STAMP)
$(BUILD)/stamps/signoff: STAMP_WORDS = $(SIGNOFF_VERSION)

signoff: CHECKS_DEF := $(FINAL_DEF)

# the own checks run even where sign-off fails, so that one run reports every miss
$(BUILD)/signoff/$(TOP)/passed: $(BUILD)/stamps/signoff
	status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(@D) || status=$$?; \
	$(MAKE) -k $(OWN_CHECKS) CHECKS_DEF=$(FINAL_DEF) || status=1; \
	exit $$status
	touch $@

clean:
	rm -rf $(BUILD)/*
