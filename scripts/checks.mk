CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/netlist_sim.mk

# the layout under check: the placed design now, CHECKS_DEF=$(FINAL_DEF) for sign-off
CHECKS_DEF ?= $(PLACED_DEF)
CHECKS_CHAINS ?= $(PNR_RESULTS)/scan_chains.tsv
CHECKS_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
CHECKS_BUILD := $(BUILD)/checks
CHECKS_THREADS := 4
CHECKS_PYTHON := python3
CHECKS_LAYOUT_TOOL := openroad -no_splash -threads $(CHECKS_THREADS) -exit
CHECKS_YOSYS := yosys

# the flow names the buffers of its hold repair hold1, hold2 and so on
HOLD_BUFFER_NAMES := hold[0-9]*

CHECKS_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECKS_LEFS := $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PNR_LEFS)
CHECKS_CELL_LEFS := $(filter %_1x_220121a.lef,$(PNR_LEFS))
CHECKS_LIBERTY_DIR := $(CHECKS_PLATFORM)/lib/NLDM
CHECKS_LIBERTY := $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT RVT SLVT, \
  $(wildcard $(CHECKS_LIBERTY_DIR)/asap7sc7p5t_$(family)_$(flavor)_TT_nldm_*.lib*)))
CHECKS_MACRO_LIBERTY := $(CHECKS_LIBERTY_DIR)/fakeram_256x64.lib $(CHECKS_LIBERTY_DIR)/fakeregfile_128x64.lib
CHECKS_MACRO_MODELS := rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_128x64.v

.PHONY: own-checks own-checks-fail scan-sim xcheck xcheck-rtl shares ir-shift chains bumps clock-arrivals \
        scan-sim-fails scan-view-fails xcheck-fails shares-fails ir-shift-fails bumps-fails clock-arrivals-fails

own-checks: scan-sim xcheck shares ir-shift chains bumps

own-checks-fail: scan-sim-fails scan-view-fails xcheck-fails shares-fails ir-shift-fails bumps-fails clock-arrivals-fails pnr-check-fails

# the layout is read as it stands and never named as a prerequisite, so that a check never starts
# the flow. The netlist file is replaced only when its content changes.
CHECKS_LAYOUT = @test -s $(CHECKS_DEF) || { echo "FAIL $@: cannot run, no layout at $(CHECKS_DEF)"; exit 1; }

.PHONY: checks-force
checks-force:

# netlist and cell models
$(CHECKS_BUILD)/netlist.v: scripts/layout_netlist.tcl checks-force
	$(CHECKS_LAYOUT)
	@mkdir -p $(@D)
	CHECK_LEFS='$(CHECKS_LEFS)' CHECK_DEF=$(CHECKS_DEF) CHECK_NETLIST=$@.new \
	  $(CHECKS_LAYOUT_TOOL) scripts/layout_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CHECKS_BUILD)/cells.v: scripts/cell_models.py tb_scan/clock_gate_cell.v
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) scripts/cell_models.py --yosys $(CHECKS_YOSYS) --liberty $(CHECKS_LIBERTY) \
	  --clock-gate tb_scan/clock_gate_cell.v --out $@

CHECKS_SIM_FILES = $(CHECKS_BUILD)/netlist.v $(CHECKS_BUILD)/cells.v $(CHECKS_MACRO_MODELS)

# scan shift through every chain, then a random-fill window for shift power
CHECKS_SCAN = $(CHECKS_BUILD)/scan
CHECKS_PATTERN_CYCLES = $(shell awk -F'\t' 'NR > 1 && $$6 == "flop" { n[$$1]++ } END { m = 0; for (c in n) if (n[c] > m) m = n[c]; print m + 256 }' $(CHECKS_CHAINS))

$(CHECKS_SCAN)/shift.vcd: $(CHECKS_SCAN)/stream.txt ;

# four-state from unknown flops, so that every chain is seen to flush its power-up state
$(CHECKS_SCAN)/stream.txt: tb_scan/scan_shift_tb.sv $(CHECKS_SIM_FILES) $(CHECKS_CHAINS)
	@mkdir -p $(CHECKS_SCAN)
	rm -f $(CHECKS_SCAN)/stream.txt $(CHECKS_SCAN)/shift.vcd
	cd $(CHECKS_SCAN) && timeout 600 $(call XSIM_RUN,scan_shift_tb) $(addprefix $(CURDIR)/,tb_scan/scan_shift_tb.sv $(CHECKS_SIM_FILES)) \
	  +stream=stream.txt +activity=shift.vcd +pattern_cycles=$(CHECKS_PATTERN_CYCLES) > run.log 2>&1 \
	  || { tail -n 20 run.log; exit 1; }

scan-sim: $(CHECKS_SCAN)/stream.txt
	$(CHECKS_PYTHON) scripts/scan_shift_check.py --chains $(CHECKS_CHAINS) --stream $(CHECKS_SCAN)/stream.txt \
	  --activity $(CHECKS_SCAN)/shift.vcd

scan-sim-fails:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_PYTHON) scripts/scan_shift_check.py --chains tests/cases/scan_chains_bad.tsv \
	  --stream tests/cases/scan_stream_bad.txt > $(CHECKS_BUILD)/scan_bad.log 2>&1; \
	if grep -q "^FAIL scan_shift: chain 3: defined with 8 flops, shifts as 7" $(CHECKS_BUILD)/scan_bad.log \
	  && grep -q "^FAIL scan_shift: chain 9: defined with 14 flops, shifts as - (no match)" $(CHECKS_BUILD)/scan_bad.log \
	  && grep -q "^scan shift check: failed (14 of 16 chains)" $(CHECKS_BUILD)/scan_bad.log; then \
	  echo "the scan shift check rejects a chain that shifts one flop short and one that stays unknown, and passes the rest, as it must"; \
	else cat $(CHECKS_BUILD)/scan_bad.log; echo "the scan shift check passed a bad chain"; exit 1; fi

# the scan chain definition against the stitch table, on a view with two flops swapped
scan-view-fails:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_PYTHON) scripts/scan_view_check.py --view tests/cases/scan_view_swapped.txt \
	  --chains tests/cases/scan_view_stitch.tsv > $(CHECKS_BUILD)/scan_view_bad.log 2>&1; \
	if grep -q '^FAIL scan_view: chain 1: position 1 holds flop u_b.count\[2\]' $(CHECKS_BUILD)/scan_view_bad.log; then \
	  echo "the scan view check rejects a chain with two flops swapped, as it must"; \
	else cat $(CHECKS_BUILD)/scan_view_bad.log; echo "the scan view check passed a bad chain"; exit 1; fi

# four-state simulation after reset, with traffic that takes transmit decisions and sends control
# flits past the lifetime window: no control output unknown, and both counts above zero
CHECKS_XCHECK = $(CHECKS_BUILD)/xcheck
XCHECK_CYCLES := 6000
XCHECK_RUN = cd $(1) && timeout $(2) $(call XSIM_RUN,reset_x_tb) $(addprefix $(CURDIR)/,$(3)) $(4) > run.log 2>&1
XCHECK_RESULT = status=$$?; grep -E "^(XCHECK|FIGURE)" run.log; \
  [ $$status -eq 0 ] && grep -q "^XCHECK PASS" run.log || { tail -n 20 run.log; echo "four-state check: failed"; exit 1; }

xcheck: $(CHECKS_SIM_FILES)
	@mkdir -p $(CHECKS_XCHECK)
	$(call XCHECK_RUN,$(CHECKS_XCHECK),900,rtl/karaj_pkg.sv tb_xcheck/reset_x_tb.sv $(CHECKS_SIM_FILES),+cycles=$(XCHECK_CYCLES)); \
	  $(XCHECK_RESULT)

# the same bench on the RTL, where an if on an unknown takes its else branch, so only the netlist run
# shows every unknown. CI runs it, since it still shows a flop left unreset whose unknown reaches a
# control output, which the bench, starting every flop at zero, cannot show
xcheck-rtl: $(RTL) $(MACRO_MODELS) $(CHECKS_BUILD)/cells.v
	@mkdir -p $(CHECKS_XCHECK)-rtl
	$(call XCHECK_RUN,$(CHECKS_XCHECK)-rtl,300,$(RTL) $(MACRO_MODELS) tb_xcheck/reset_x_tb.sv $(CHECKS_BUILD)/cells.v,+cycles=$(XCHECK_CYCLES)); \
	  $(XCHECK_RESULT)

xcheck-fails: $(CHECKS_BUILD)/cells.v
	@mkdir -p $(CHECKS_XCHECK)-bad
	@$(call XCHECK_RUN,$(CHECKS_XCHECK)-bad,300,rtl/karaj_pkg.sv tb_xcheck/reset_x_tb.sv tests/cases/xcheck_bad_netlist.v $(CHECKS_BUILD)/cells.v,+cycles=200); \
	if grep -q "^XCHECK FAIL: a control output was unknown" run.log; then \
	  echo "the four-state check rejects a ready flop without reset, as it must"; \
	else tail -n 20 run.log; echo "the four-state check passed a bad netlist"; exit 1; fi
	@mkdir -p $(CHECKS_XCHECK)-idle
	@$(call XCHECK_RUN,$(CHECKS_XCHECK)-idle,300,rtl/karaj_pkg.sv tb_xcheck/reset_x_tb.sv tests/cases/xcheck_idle_netlist.v $(CHECKS_BUILD)/cells.v,+cycles=$(XCHECK_CYCLES)); \
	if [ $$? -ne 0 ] && grep -q "^XCHECK FAIL: no transmit decision was taken" run.log \
	  && grep -q "^XCHECK FAIL: no control flit was sent" run.log && ! grep -q "^XCHECK FAIL: a control output was unknown" run.log; then \
	  echo "the four-state check rejects an engine whose decisions and control flits are tied off, as it must"; \
	else tail -n 20 run.log; echo "the four-state check passed an engine that sends nothing"; exit 1; fi
	@mkdir -p $(CHECKS_XCHECK)-quiet
	@$(call XCHECK_RUN,$(CHECKS_XCHECK)-quiet,300,$(RTL) $(MACRO_MODELS) tb_xcheck/reset_x_tb.sv $(CHECKS_BUILD)/cells.v,+cycles=$(XCHECK_CYCLES) +traffic=0); \
	if [ $$? -ne 0 ] && grep -q "^XCHECK FAIL: no transmit decision was taken" run.log \
	  && grep -q "^XCHECK FAIL: no control flit was sent" run.log && ! grep -q "^XCHECK FAIL: a control output was unknown" run.log; then \
	  echo "the four-state check rejects a run of the RTL with no descriptors or flits offered, as it must"; \
	else tail -n 20 run.log; echo "the four-state check passed a run that exercised nothing"; exit 1; fi
	@mkdir -p $(CHECKS_XCHECK)-unreset
	@sed 's/^\( *\)entry_valid <= .0;$$/\1;/' rtl/descriptor_store.sv > $(CHECKS_XCHECK)-unreset/descriptor_store.sv; \
	if [ "$$(diff rtl/descriptor_store.sv $(CHECKS_XCHECK)-unreset/descriptor_store.sv | grep -c '^>')" -ne 1 ]; then \
	  echo "the four-state check cannot run its unreset case: rtl/descriptor_store.sv has not exactly one reset of entry_valid to remove"; exit 1; fi
	@$(call XCHECK_RUN,$(CHECKS_XCHECK)-unreset,300,$(filter-out rtl/descriptor_store.sv,$(RTL)) $(CHECKS_XCHECK)-unreset/descriptor_store.sv $(MACRO_MODELS) tb_xcheck/reset_x_tb.sv $(CHECKS_BUILD)/cells.v,+cycles=$(XCHECK_CYCLES)); \
	if [ $$? -ne 0 ] && grep -q "^XCHECK FAIL: a control output was unknown" run.log; then \
	  echo "the four-state check rejects the RTL with the descriptor store's entry flags left unreset, as it must"; \
	else tail -n 20 run.log; echo "the four-state check passed the RTL with the descriptor store's entry flags left unreset"; exit 1; fi

# SLVT share of cells and hold-buffer share of cell area
shares:
	$(CHECKS_LAYOUT)
	$(CHECKS_PYTHON) scripts/cell_shares.py --def $(CHECKS_DEF) $(addprefix --lef ,$(CHECKS_CELL_LEFS)) \
	  --hold-pattern '$(HOLD_BUFFER_NAMES)'

shares-fails:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_PYTHON) scripts/cell_shares.py --def tests/cases/shares_bad.def $(addprefix --lef ,$(CHECKS_CELL_LEFS)) \
	  --hold-pattern '$(HOLD_BUFFER_NAMES)' --pending /dev/null > $(CHECKS_BUILD)/shares_bad.log 2>&1; \
	if grep -q "^FAIL shares_slvt" $(CHECKS_BUILD)/shares_bad.log && grep -q "^FAIL shares_hold" $(CHECKS_BUILD)/shares_bad.log; then \
	  echo "the cell shares check rejects 33% SLVT and 20% hold buffers, as it must"; \
	else cat $(CHECKS_BUILD)/shares_bad.log; echo "the cell shares check passed a bad layout"; exit 1; fi

# static IR at 1.25 times the larger of functional and shift power
$(CHECKS_BUILD)/shift_power.log: $(CHECKS_SCAN)/shift.vcd $(CHECKS_BUILD)/netlist.v scripts/shift_power.tcl constraints/shift.sdc
	$(CHECKS_LAYOUT)
	CHECK_LEFS='$(CHECKS_LEFS)' CHECK_LIBS='$(CHECKS_LIBERTY) $(CHECKS_MACRO_LIBERTY)' CHECK_DEF=$(CHECKS_DEF) \
	  CHECK_SDC=constraints/shift.sdc CHECK_SCOPE=$(SCAN_SIM_SCOPE) CHECK_ACTIVITY=$(CHECKS_SCAN)/shift.vcd \
	  $(CHECKS_LAYOUT_TOOL) scripts/shift_power.tcl > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

ir-shift: $(CHECKS_BUILD)/shift_power.log
	$(CHECKS_PYTHON) scripts/ir_shift.py --shift-power-log $< --config $(SIGNOFF_CONFIG) \
	  --signoff-report $(CHECKS_SIGNOFF_REPORT)

ir-shift-fails:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_PYTHON) scripts/ir_shift.py --shift-power-log tests/cases/ir_shift_bad_power.log --config $(SIGNOFF_CONFIG) \
	  --signoff-report tests/cases/ir_shift_bad_report.json --pending /dev/null > $(CHECKS_BUILD)/ir_bad.log 2>&1; \
	if grep -q "^FAIL ir_shift: VDD drops" $(CHECKS_BUILD)/ir_bad.log; then \
	  echo "the IR check rejects shift power that takes VDD to 4.45% at 1.25 times, as it must"; \
	else cat $(CHECKS_BUILD)/ir_bad.log; echo "the IR check passed a bad workload"; exit 1; fi

# utilization, outline, chain lengths, domains and lockups, by the floorplan check
chains:
	$(CHECKS_LAYOUT)
	$(CHECKS_PYTHON) scripts/check_floorplan.py --def $(CHECKS_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	  --config flow/config.mk --floorplan $(PNR_FLOORPLAN_DIR)/floorplan.json

# the bump sources of the sign-off configuration are those the bump script finds on the layout's straps
bumps:
	$(CHECKS_LAYOUT)
	$(CHECKS_PYTHON) scripts/bump_points.py $(CHECKS_DEF) --check $(SIGNOFF_CONFIG)

bumps-fails:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_PYTHON) scripts/bump_points.py tests/cases/bumps_bad.def > $(CHECKS_BUILD)/bumps_bad.log 2>&1; \
	if grep -q "^bump_points: the VSS pad at (60.00, 18.04) covers no whole VSS M9 strap" $(CHECKS_BUILD)/bumps_bad.log; then \
	  echo "the bump script rejects a pad that covers no whole strap of its rail, as it must"; \
	else cat $(CHECKS_BUILD)/bumps_bad.log; echo "the bump script passed a bad grid"; exit 1; fi

# clock-pin slew and port registers' clock arrivals on the routed design with its parasitics, at the
# slow, typical and fast corners; stands in for sign-off's clocks check (README, Sign-off)
CHECKS_CLOCKS = $(CHECKS_BUILD)/clocks
CHECKS_CORNER_LIBERTY = $(subst _TT_,_$(1)_,$(CHECKS_LIBERTY)) $(CHECKS_MACRO_LIBERTY)

# Parasitics of each corner: sign-off's extraction once a sign-off run has written it, else the
# flow's own. CHECKS_SPEF names one file for every corner instead. Sign-off's files must be newer
# than the layout, so that a layout built after the last sign-off run is never judged on them.
CHECKS_SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(TOP)/parasitics
CHECKS_FLOW_SPEF ?= $(PNR_RESULTS)/6_final.spef
CHECKS_SPEF ?=
CHECKS_CORNER_SPEF = $(or $(CHECKS_SPEF),$(wildcard $(CHECKS_SIGNOFF_PARASITICS)/$(1).spef),$(CHECKS_FLOW_SPEF))

$(CHECKS_CLOCKS)/%.tsv: scripts/clock_arrivals.tcl constraints/func.sdc checks-force
	$(CHECKS_LAYOUT)
	@test -s $(call CHECKS_CORNER_SPEF,$*) || { echo "FAIL clock-arrivals: cannot run, no parasitics at $(call CHECKS_CORNER_SPEF,$*)"; exit 1; }
	@if [ -z "$(CHECKS_SPEF)" ] && [ "$(call CHECKS_CORNER_SPEF,$*)" != "$(CHECKS_FLOW_SPEF)" ] \
	  && [ ! $(call CHECKS_CORNER_SPEF,$*) -nt $(CHECKS_DEF) ]; then \
	  echo "FAIL clock-arrivals: sign-off's parasitics $(call CHECKS_CORNER_SPEF,$*) are older than the layout $(CHECKS_DEF)"; exit 1; fi
	@echo "clock-arrivals $*: $(CHECKS_DEF) with parasitics $(call CHECKS_CORNER_SPEF,$*)"
	@mkdir -p $(@D)
	CHECK_LEFS='$(CHECKS_LEFS)' CHECK_LIBS='$(call CHECKS_CORNER_LIBERTY,$*)' CHECK_DEF=$(CHECKS_DEF) \
	  CHECK_SPEF=$(call CHECKS_CORNER_SPEF,$*) CHECK_SDC=constraints/func.sdc CHECK_CORNER=$* CHECK_OUT=$@.new \
	  openroad -no_splash -threads 1 -exit scripts/clock_arrivals.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }
	mv $@.new $@

clock-arrivals: $(CHECKS_CLOCKS)/SS.tsv $(CHECKS_CLOCKS)/TT.tsv $(CHECKS_CLOCKS)/FF.tsv
	$(CHECKS_PYTHON) scripts/clock_arrivals.py $^

clock-arrivals-fails:
	@mkdir -p $(CHECKS_BUILD)
	@$(CHECKS_PYTHON) scripts/clock_arrivals.py tests/cases/clock_arrivals_bad.tsv > $(CHECKS_BUILD)/clocks_bad.log 2>&1; \
	if grep -q "^FAIL clock_arrivals: TT core_clk: port register port_in/CLK arrives" $(CHECKS_BUILD)/clocks_bad.log \
	  && grep -q "^FAIL clock_arrivals: TT core_clk: slew 75.0 ps" $(CHECKS_BUILD)/clocks_bad.log; then \
	  echo "the clock arrivals check rejects a port register 69 ps off the mean and a 75 ps clock slew, as it must"; \
	else cat $(CHECKS_BUILD)/clocks_bad.log; echo "the clock arrivals check passed a bad tree"; exit 1; fi
	@mkdir -p $(CHECKS_BUILD)/clocks_stale/parasitics
	@echo stale > $(CHECKS_BUILD)/clocks_stale/parasitics/TT.spef
	@touch -d '2000-01-01' $(CHECKS_BUILD)/clocks_stale/parasitics/TT.spef
	@echo layout > $(CHECKS_BUILD)/clocks_stale/layout.def
	@$(MAKE) --no-print-directory $(CHECKS_BUILD)/clocks_stale/clocks/TT.tsv CHECKS_BUILD=$(CHECKS_BUILD)/clocks_stale \
	  CHECKS_DEF=$(CHECKS_BUILD)/clocks_stale/layout.def CHECKS_SIGNOFF_PARASITICS=$(CHECKS_BUILD)/clocks_stale/parasitics \
	  > $(CHECKS_BUILD)/clocks_stale.log 2>&1; \
	if grep -q "^FAIL clock-arrivals: sign-off's parasitics .* are older than the layout" $(CHECKS_BUILD)/clocks_stale.log; then \
	  echo "the clock arrivals check refuses sign-off's parasitics of an older layout, as it must"; \
	else cat $(CHECKS_BUILD)/clocks_stale.log; echo "the clock arrivals check read parasitics older than the layout"; exit 1; fi

