# PROJECT CHECKS
# The project's own sign-off scripts, for what the sign-off command does not
# measure. They work on copies of the flow's databases in CHECKS_DIR, so that
# a flow run in progress is never read half written, and they build nothing
# of the flow themselves. The file also runs alone with make -f.
CHECKS_DIR ?= build/checks
CHECKS_FROM ?= $(or $(BUILD),build/cherkasy_reg)
CHECKS_THREADS ?= 4
PYTHON ?= python3
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The routed database where it exists, else the placed one. The clock checks
# need a tree, so they take the routed database or the one after the tree.
floor_stage := $(if $(wildcard $(CHECKS_FROM)/final.odb),final,place)
tree_stage := $(if $(wildcard $(CHECKS_FROM)/final.odb),final,cts)
floor_netlist := $(CHECKS_DIR)/$(if $(wildcard $(CHECKS_FROM)/final.odb),final.v,place_netlist.v)

.PHONY: checks grade_checks scan_check xprop_check xprop_netlist_check slack_floor_check leaf_check clock_check
.PHONY: scan_simulator_command xprop_simulator_command CHECKS_FORCE
.PRECIOUS: $(CHECKS_DIR)/%.odb $(CHECKS_DIR)/%.v $(CHECKS_DIR)/%.json $(CHECKS_DIR)/%.facts

checks: scan_check xprop_check $(if $(wildcard $(CHECKS_FROM)/final.v),xprop_netlist_check) \
  slack_floor_check leaf_check clock_check

# A speed grade has no ECO room, so its checks leave the slack floor out.
grade_checks: scan_check xprop_check $(if $(wildcard $(CHECKS_FROM)/final.v),xprop_netlist_check) \
  leaf_check clock_check

# TOOLS
# laypnr reads the databases and times them. --no-guess is left out, as its
# closing checks would judge a placed database on hold and pulse width.
checks_pnr = laypnr -threads $(CHECKS_THREADS) -no_splash -exit $(1)

# poppy simulates in four states from an unknown start. The kit's cell
# models take their data through the timing checks, which -nospecify turns
# into plain wires, and the SRAM model's FUNCTIONAL form has no timing.
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_MODELS := $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
  $(KIT_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
checks_sim = poppy sim --threads $(CHECKS_THREADS) -nospecify +define+FUNCTIONAL --top $(1) $(CHECKS_MODELS)

# The command lines alone, for the tests of the scripts.
scan_simulator_command:
	@echo '$(call checks_sim,scan_tb)'

xprop_simulator_command:
	@echo '$(call checks_sim,xprop_tb)'

# A check's lines go to CHECKS_DIR/NAME.txt. All but the passed items are
# shown, and the script's exit code is the rule's.
define report
@mkdir -p $(CHECKS_DIR)
@echo "check: $(1)"
@$(2) > $(CHECKS_DIR)/$(1).txt 2>&1; status=$$?; grep -v '^PASS' $(CHECKS_DIR)/$(1).txt; exit $$status
endef

# COPIES
# A copy is refreshed only when the flow's file differs from it.
define copy_from_flow
@test -f $(CHECKS_FROM)/$(notdir $@) || { echo "checks: $(CHECKS_FROM)/$(notdir $@) is missing"; exit 1; }
@mkdir -p $(CHECKS_DIR)
@cmp -s $(CHECKS_FROM)/$(notdir $@) $@ || cp $(CHECKS_FROM)/$(notdir $@) $@
endef

$(CHECKS_DIR)/%.odb: CHECKS_FORCE
	$(copy_from_flow)

$(CHECKS_DIR)/%.v: CHECKS_FORCE
	$(copy_from_flow)

$(CHECKS_DIR)/%.json: CHECKS_FORCE
	$(copy_from_flow)

# The placed netlist, written from the placed database. The routed netlist
# is the flow's own.
$(CHECKS_DIR)/place_netlist.v: $(CHECKS_DIR)/place.odb flow/checks_netlist.tcl
	env CHECKS_DB=$< CHECKS_NETLIST=$@ $(call checks_pnr,flow/checks_netlist.tcl) > $(CHECKS_DIR)/place_netlist.log 2>&1

# SCAN SHIFT
scan_check: $(floor_netlist) $(CHECKS_DIR)/scan_chains.json
	$(call report,scan_check,$(PYTHON) scripts/scan_shift.py --netlist $< --record $(CHECKS_DIR)/scan_chains.json \
	  --work $(CHECKS_DIR)/scan_$(floor_stage) -- $(call checks_sim,scan_tb))

# FOUR-STATE RESET
xprop_check:
	$(call report,xprop_check,$(PYTHON) scripts/xprop_check.py --name rtl --log $(CHECKS_DIR)/xprop_rtl.log \
	  -- $(call checks_sim,xprop_tb) $(RTL) tests/xprop/xprop_tb.sv)

xprop_netlist_check: $(CHECKS_DIR)/final.v
	$(call report,xprop_netlist_check,$(PYTHON) scripts/xprop_check.py --name netlist \
	  --log $(CHECKS_DIR)/xprop_netlist.log -- $(call checks_sim,xprop_tb) $< tests/xprop/xprop_tb.sv)

# TIMING FACTS
CHECKS_TIMING_INPUTS := flow/checks_timing.tcl flow/setup.tcl flow/libraries.tcl constraints/func.sdc constraints/ports.tcl

$(CHECKS_DIR)/timing_%.facts: $(CHECKS_DIR)/%.odb $(CHECKS_TIMING_INPUTS)
	@rm -f $@
	env BUILD_DIR=$(CHECKS_DIR) CHECKS_STAGE=$* CHECKS_DB=$< CHECKS_FACTS=$@ \
	  $(call checks_pnr,flow/checks_timing.tcl) > $(CHECKS_DIR)/timing_$*.log 2>&1

$(CHECKS_DIR)/leaves_%.facts: $(CHECKS_DIR)/%.odb flow/checks_leaves.tcl
	@rm -f $@
	env CHECKS_STAGE=$* CHECKS_DB=$< CHECKS_FACTS=$@ \
	  $(call checks_pnr,flow/checks_leaves.tcl) > $(CHECKS_DIR)/leaves_$*.log 2>&1

# SLACK FLOOR, CLOCK LEAVES AND CLOCK FIGURES
slack_floor_check: $(CHECKS_DIR)/timing_$(floor_stage).facts
	$(call report,slack_floor_check,$(PYTHON) scripts/check_slack_floor.py --facts $<)

leaf_check: $(CHECKS_DIR)/leaves_$(tree_stage).facts
	$(call report,leaf_check,$(PYTHON) scripts/check_clock_leaves.py --facts $<)

# A speed grade gives its own SRAM lead band and the 125 MHz part's facts.
CLOCK_CHECK_ARGS ?=
clock_check: $(CHECKS_DIR)/timing_$(tree_stage).facts
	$(call report,clock_check,$(PYTHON) scripts/clock_figures.py --facts $< $(CLOCK_CHECK_ARGS))

# CLOCK TABLES
# The registers' clock arrival and the margins of the crossings between clk
# and axi_clk, from the routed database and its hand-off views, as the chip
# reads them. laypnr loads one corner a session. Not part of checks.
.PHONY: clock_tables
.PRECIOUS: $(CHECKS_DIR)/handoff/% $(CHECKS_DIR)/clock_%.tables
clock_views := $(CHECKS_DIR)/handoff/cherkasy_reg

$(CHECKS_DIR)/handoff/%: CHECKS_FORCE
	@test -f $(CHECKS_FROM)/handoff/$* || { echo "checks: $(CHECKS_FROM)/handoff/$* is missing"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(CHECKS_FROM)/handoff/$* $@ || cp $(CHECKS_FROM)/handoff/$* $@

$(CHECKS_DIR)/clock_%.tables: $(CHECKS_DIR)/final.odb $(clock_views)_func.sdc $(clock_views).spef flow/clock_tables.tcl flow/libraries.tcl
	@rm -f $@
	env CORNER=$* CHECKS_DB=$< CHECKS_SDC=$(clock_views)_func.sdc CHECKS_SPEF=$(clock_views).spef CHECKS_TABLES=$@ \
	  $(call checks_pnr,flow/clock_tables.tcl) > $(CHECKS_DIR)/clock_$*.log 2>&1

clock_tables: $(CHECKS_DIR)/clock_slow.tables $(CHECKS_DIR)/clock_fast.tables \
  $(clock_views)_slow.lib $(clock_views)_fast.lib
	$(call report,clock_tables,$(PYTHON) scripts/clock_tables.py --slow $(CHECKS_DIR)/clock_slow.tables \
	  --fast $(CHECKS_DIR)/clock_fast.tables --slow-lib $(clock_views)_slow.lib --fast-lib $(clock_views)_fast.lib)
