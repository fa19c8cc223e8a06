DESIGN := cherkasy_reg
LEVEL := $(DESIGN)
BUILD := build/$(LEVEL)
THREADS := 8
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PYTHON := python3
PYTHON_EXE ?= python3
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x32_c2_bm_bist
comma := ,

export BUILD_DIR := $(BUILD)
export THREADS

# FLOW SETTINGS
# A speed grade passes its own values. The defaults give the 125 MHz part:
# an 8.0 ns core clock, and the SRAM clock pins 0.5 ns ahead of their flops
# on a branch of the registers' tree. With SRAM_TRUNK at 1 the SRAMs get a
# tree of their own, and the registers' mean arrival of clk at the slow
# corner is brought to CLK_INSERTION_NS on global routes. The tree settings
# count only from the tree on.
CLK_PERIOD_NS ?= 8.0
SRAM_LEAD_NS ?= 0.5
SRAM_TRUNK ?= 0
CLK_INSERTION_NS ?= none
export CLK_PERIOD_NS SRAM_LEAD_NS SRAM_TRUNK CLK_INSERTION_NS LEVEL
PERIOD_SETTING := CLK_PERIOD_NS=$(CLK_PERIOD_NS)
TREE_SETTINGS := SRAM_LEAD_NS=$(SRAM_LEAD_NS) SRAM_TRUNK=$(SRAM_TRUNK) CLK_INSERTION_NS=$(CLK_INSERTION_NS)

include tools/flow.mk

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all flow synth floorplan place cts route gds pictures check test handoff FORCE

all: flow

flow: place check cts route $(BUILD)/port_buffers_final.txt gds pictures equiv

# A stage runs again when the content of its inputs, its command or the
# clock period change. Each hash file is rewritten only then, so dates of a
# fresh checkout do not count.
define stamp
@mkdir -p $(BUILD)
@{ sha256sum $(1); echo '$(2)'; echo '$(PERIOD_SETTING)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# A stage's log and its wall time in seconds.
define run
@echo "$(1): $(2)"
@start=$$(date +%s); $(2) > $(BUILD)/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1).log; exit 1; }; \
  echo $$(( $$(date +%s) - start )) > $(BUILD)/$(1).seconds
endef

# The same in another folder.
define run_in
@echo "$(2): $(3)"
@start=$$(date +%s); $(3) > $(1)/$(2).log 2>&1 || { tail -n 30 $(1)/$(2).log; exit 1; }; \
  echo $$(( $$(date +%s) - start )) > $(1)/$(2).seconds
endef

FLOW_COMMON := flow/setup.tcl flow/libraries.tcl constraints/func.sdc constraints/shift.sdc constraints/ports.tcl $(PNR_SETUP)

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.hash: FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/func.sdc constraints/ports.tcl,$(synth_command) $(SYNTH_VERSION))

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(call run,synth,$(synth_command))

# FLOORPLAN, SCAN SWAP AND POWER GRID
floorplan: $(BUILD)/pdn.odb

# A speed grade places its pins as the base floorplan, PIN_REFERENCE, has them.
PIN_REFERENCE ?=
export PIN_REFERENCE

$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON) $(PIN_REFERENCE),$(call pnr_command,flow/floorplan.tcl) $(PNR_VERSION) $(PIN_REFERENCE))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(call run,floorplan,$(call pnr_command,flow/floorplan.tcl))

$(BUILD)/scan.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl $(FLOW_COMMON),$(call pnr_command,flow/scan_swap.tcl) $(PNR_VERSION))

$(BUILD)/scan.odb: $(BUILD)/scan.hash
	$(call run,scan,$(call pnr_command,flow/scan_swap.tcl))

$(BUILD)/pdn.hash: $(BUILD)/scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),$(call pnr_command,flow/pdn.tcl) $(PNR_VERSION))

$(BUILD)/pdn.odb: $(BUILD)/pdn.hash
	$(call run,pdn,$(call pnr_command,flow/pdn.tcl))

# PLACEMENT AND ITS TIMING
place: $(BUILD)/place.odb $(BUILD)/place_func.summary.txt $(BUILD)/place_shift.summary.txt

$(BUILD)/place.hash: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON),$(place_command) $(PNR_VERSION))

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(call run,place,$(place_command))

$(BUILD)/place_%.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$< flow/report.tcl $(FLOW_COMMON) $(PNR_SETUP),$(call pnr_report_command,flow/report.tcl) $(PNR_VERSION))

$(BUILD)/place_%.summary.txt: $(BUILD)/place_%.hash
	$(call run,place_$*_report,env STAGE=place MODE=$* $(call pnr_report_command,flow/report.tcl))

# CLOCK TREE AND ITS TIMING
cts: $(BUILD)/cts.odb $(BUILD)/cts_func.summary.txt $(BUILD)/cts_shift.summary.txt

$(BUILD)/cts.hash: $(BUILD)/place.odb $(BUILD)/port_buffers_place.txt FORCE
	$(call stamp,$< flow/cts.tcl $(FLOW_COMMON),$(cts_command) $(PNR_VERSION) $(TREE_SETTINGS))

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(call run,cts,$(cts_command))

$(BUILD)/cts_%.hash: $(BUILD)/cts.odb FORCE
	$(call stamp,$< flow/report.tcl $(FLOW_COMMON),$(tree_report_command) $(PNR_VERSION))

$(BUILD)/cts_%.summary.txt: $(BUILD)/cts_%.hash
	$(call run,cts_$*_report,env STAGE=cts MODE=$* $(tree_report_command))

# ROUTING, FILL AND THE FINAL DATABASE
# The final reports fail on a router violation or a negative slack that
# tb/pending does not list, and on an unrouted net.
route: $(BUILD)/final.odb $(BUILD)/final_func.summary.txt $(BUILD)/final_shift.summary.txt

$(BUILD)/route.hash: $(BUILD)/cts.odb $(BUILD)/port_buffers_cts.txt FORCE
	$(call stamp,$< flow/route.tcl $(FLOW_COMMON),$(route_command) $(PNR_VERSION))

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(call run,route,$(route_command))

$(BUILD)/final.hash: $(BUILD)/route.odb $(BUILD)/port_buffers_route.txt FORCE
	$(call stamp,$< flow/fill.tcl $(FLOW_COMMON),$(fill_command) $(PNR_VERSION))

$(BUILD)/final.odb: $(BUILD)/final.hash
	$(call run,fill,$(fill_command))

$(BUILD)/final_%.hash: $(BUILD)/final.odb FORCE
	$(call stamp,$< flow/report.tcl $(wildcard tb/pending) $(FLOW_COMMON),$(tree_report_command) $(PNR_VERSION))

$(BUILD)/final_%.summary.txt: $(BUILD)/final_%.hash
	$(call run,final_$*_report,env STAGE=final MODE=$* $(tree_report_command))

# PATH CLASSES
# make classes writes the worst setup path of each class of endpoints at
# each stage built so far, for the run records.
.PHONY: classes
classes: $(foreach stage,place cts final,$(if $(wildcard $(BUILD)/$(stage).odb),$(BUILD)/$(stage)_classes.txt))

$(BUILD)/final_classes.txt: $(BUILD)/final_func.summary.txt
$(BUILD)/%_classes.txt: $(BUILD)/%.odb flow/class_report.tcl
	$(call run,$*_classes,env STAGE=$* $(call pnr_stage_command,flow/class_report.tcl,clocked,STA-9764$(comma)DRT-9890))

# SLACK BY ENDPOINT
# make endpoints FROM=FOLDER ENDPOINTS='PIN ...' writes the setup and hold
# slack of each pin of a routed layout to FOLDER/endpoints.txt, for the run
# records of the revisions.
.PHONY: endpoints
endpoints:
	@test -n "$(FROM)" -a -n "$(ENDPOINTS)" || { echo "endpoints: FROM and ENDPOINTS name nothing"; exit 1; }
	$(call run_in,$(FROM),endpoints,env BUILD_DIR=$(FROM) ENDPOINTS='$(ENDPOINTS)' OUT=$(FROM)/endpoints.txt $(call pnr_stage_command,flow/endpoint_report.tcl,clocked,STA-9764))
	@cat $(FROM)/endpoints.txt

# GDS AND PICTURES
gds: $(BUILD)/final.gds

$(BUILD)/gds.hash: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/gds.py,$(gds_command) $(KLAYOUT_VERSION))

$(BUILD)/final.gds: $(BUILD)/gds.hash
	$(call run,gds,$(gds_command))

pictures: $(BUILD)/layout.png $(BUILD)/placement.png

$(BUILD)/layout.hash: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def flow/picture.tcl,$(call picture_command,$(BUILD)/final.def,$(BUILD)/layout.png) $(OPENROAD_VERSION))

$(BUILD)/layout.png: $(BUILD)/layout.hash
	$(call run,layout_picture,$(call picture_command,$(BUILD)/final.def,$@))

$(BUILD)/placement.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.def flow/picture.tcl,$(call picture_command,$(BUILD)/place.def,$(BUILD)/placement.png) $(OPENROAD_VERSION))

$(BUILD)/placement.png: $(BUILD)/placement.hash
	$(call run,placement_picture,$(call picture_command,$(BUILD)/place.def,$@))

# HAND-OFF VIEWS
# One session on the final database writes the netlists, the abstract, the
# parasitics and both modes' constraints into $(BUILD)/handoff. Each corner's
# Liberty view then comes from a session of its own with only that corner
# loaded. The GDS stays at $(BUILD)/final.gds.
HANDOFF := $(BUILD)/handoff/$(DESIGN)
handoff: $(BUILD)/final.gds $(HANDOFF)_slow.lib $(HANDOFF)_fast.lib

$(BUILD)/handoff.hash: $(BUILD)/final.odb FORCE
	$(call stamp,$< flow/handoff.tcl $(FLOW_COMMON),$(call handoff_command,layout) $(PNR_VERSION))

$(HANDOFF).spef: $(BUILD)/handoff.hash
	$(call run,handoff,$(call handoff_command,layout))

$(BUILD)/handoff_%.hash: $(HANDOFF).spef FORCE
	$(call stamp,$< $(BUILD)/final.odb $(BUILD)/timing_views.sdc flow/handoff.tcl flow/libraries.tcl $(PNR_SETUP),$(call handoff_command,timing,$*) $(PNR_VERSION))

$(HANDOFF)_%.lib: $(BUILD)/handoff_%.hash
	$(call run,handoff_$*,$(call handoff_command,timing,$*))

# The same views for an ECO revision, from its own folder $(BUILD)/NAME.
define revision_handoff
handoff_$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/handoff/$(DESIGN)_slow.lib $(BUILD)/$(1)/handoff/$(DESIGN)_fast.lib

$(BUILD)/$(1)/handoff.hash: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$$< flow/handoff.tcl $$(FLOW_COMMON),$(1) $$(call handoff_command,layout) $$(PNR_VERSION))

$(BUILD)/$(1)/handoff/$(DESIGN).spef: $(BUILD)/$(1)/handoff.hash
	$$(call run,$(1)/handoff,env BUILD_DIR=$(BUILD)/$(1) $$(call handoff_command,layout))

$(BUILD)/$(1)/handoff_%.hash: $(BUILD)/$(1)/handoff/$(DESIGN).spef FORCE
	$$(call stamp,$$< $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/timing_views.sdc flow/handoff.tcl flow/libraries.tcl $$(PNR_SETUP),$(1) $$(call handoff_command,timing,$$*) $$(PNR_VERSION))

$(BUILD)/$(1)/handoff/$(DESIGN)_%.lib: $(BUILD)/$(1)/handoff_%.hash
	$$(call run,$(1)/handoff_$$*,env BUILD_DIR=$(BUILD)/$(1) $$(call handoff_command,timing,$$*))
endef

# CHECKS
check: $(BUILD)/floorplan_check.txt

# A speed grade's macros are held to the base floorplan, FLOOR_REFERENCE.
FLOOR_REFERENCE ?=
floor_command = $(PYTHON) scripts/check_floorplan.py --build $(BUILD)$(if $(FLOOR_REFERENCE), --reference $(FLOOR_REFERENCE))

$(BUILD)/floorplan_check.hash: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/pdn.def $(BUILD)/place.def $(FLOOR_REFERENCE) scripts/check_floorplan.py flow/setup.tcl,$(floor_command))

$(BUILD)/floorplan_check.txt: $(BUILD)/floorplan_check.hash
	@echo "check: scripts/check_floorplan.py"
	@$(floor_command) > $@.new 2> $(BUILD)/floorplan_check.log || { grep -v '^PASS' $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

# Every switching port meets only its own buffer, after each stage that may
# change the netlist. The next stage waits for the check.
$(BUILD)/port_buffers_%.hash: $(BUILD)/%.odb FORCE
	$(call stamp,$(BUILD)/$*.def scripts/check_port_buffers.py,$(PYTHON) scripts/check_port_buffers.py)

$(BUILD)/port_buffers_%.txt: $(BUILD)/port_buffers_%.hash
	@echo "check: scripts/check_port_buffers.py on $*.def"
	@$(PYTHON) scripts/check_port_buffers.py --def $(BUILD)/$*.def > $@.new || { grep -v '^PASS' $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

test:
	$(PYTHON) -m pytest -q tests/floorplan

# EQUIVALENCE
include tools/equiv.mk

# CONGESTION TRIALS
include tools/trials.mk

# COLUMN STUDY
# make columns COLUMNS=N synthesizes the RTL and runs the bench's workload
# with MATCH_COLUMNS at N, into $(BUILD)/columnsN. The RTL keeps 17, and the
# override reaches the matching through a parameter of the synthesis and a
# defparam beside the bench. Every pass of the matching takes the block
# time again, so the bench's waits must be stretched by the number of passes.
# The bench stays as it is, and columns/limit_scale.patch adds the plusarg
# that stretches them to a copy in $(BUILD)/columnsN/src.
COLUMNS ?= 4
COLUMNS_DIR := $(BUILD)/columns$(COLUMNS)
COLUMNS_PASSES = $(shell expr \( 17 + $(COLUMNS) - 1 \) / $(COLUMNS))
COLUMNS_PATCHES := columns/limit_scale.patch
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_FILES := $(addprefix $(COLUMNS_DIR)/src/,$(BENCH_SOURCES))

.PHONY: columns

columns:
	@rm -rf $(COLUMNS_DIR)/src
	@mkdir -p $(COLUMNS_DIR)/src
	@cp -r tb $(COLUMNS_DIR)/src/
	@for patch in $(COLUMNS_PATCHES); do \
	  echo "patch: $$patch"; \
	  patch -s -p1 -N -d $(COLUMNS_DIR)/src < $$patch || exit 1; \
	done
	$(call run_in,$(COLUMNS_DIR),synth,$(call study_synth_command,$(COLUMNS_DIR),MATCH_COLUMNS=$(COLUMNS)))
	@printf 'module columns_override;\n  defparam $(BENCH_TOP).dut.MATCH_COLUMNS = $(COLUMNS);\nendmodule\n' \
	  > $(COLUMNS_DIR)/columns_override.sv
	@echo "workload: $(COLUMNS) columns, $(COLUMNS_PASSES) passes a block"
	@$(call study_bench_command,$(COLUMNS_DIR)/columns_override.sv,columns_override) \
	  +test=workload +limit_scale=$(COLUMNS_PASSES) > $(COLUMNS_DIR)/workload.log 2>&1; \
	  echo $$? > $(COLUMNS_DIR)/workload.exit
	@$(PYTHON) scripts/column_figures.py --columns $(COLUMNS) --bench $(COLUMNS_DIR)/workload.log \
	  --bench-exit $(COLUMNS_DIR)/workload.exit --synth $(COLUMNS_DIR)/synth_report.txt > $(COLUMNS_DIR)/figures.txt; \
	  status=$$?; cat $(COLUMNS_DIR)/figures.txt; exit $$status

# DROP ESTIMATE
# make ir_estimate IR_PITCH=P analyzes the grid of the routed layout with
# the supply fed only where the chip's TopMetal2 straps, P um apart, cross
# our TopMetal1 straps. Every instance draws its power from the last
# sign-off run, whose total is the power figure in runs/signoff.csv.
# IR_PITCH=pins feeds every TopMetal1 pin, as sign-off does.
IR_PITCH ?= 200
IR_DEF ?= $(BUILD)/final.def
IR_POWER ?= build/signoff/$(DESIGN)-base/power/instances.tsv
IR_POWER_MW = $(shell awk -F, '$$1 == "$(DESIGN)-base" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)
IR_DIR = $(BUILD)/ir_estimate/pitch$(IR_PITCH)

.PHONY: ir_estimate

ir_estimate:
	@for input in $(IR_DEF) $(IR_POWER); do test -f $$input || { echo "ir_estimate: $$input is missing"; exit 1; }; done
	@mkdir -p $(IR_DIR)
	$(call run_in,$(IR_DIR),VDD,$(call ir_estimate_command,$(IR_DEF),$(IR_POWER),VDD,$(IR_PITCH),$(IR_DIR)))
	$(call run_in,$(IR_DIR),VSS,$(call ir_estimate_command,$(IR_DEF),$(IR_POWER),VSS,$(IR_PITCH),$(IR_DIR)))
	@$(PYTHON) scripts/ir_estimate_figures.py --pitch $(IR_PITCH) --power-mw '$(IR_POWER_MW)' \
	  $(IR_DIR)/VDD.log $(IR_DIR)/VSS.log > $(IR_DIR)/figures.txt; \
	  status=$$?; cat $(IR_DIR)/figures.txt; exit $$status

# ECO SOURCES
# Each revision builds from a copy of the base sources with its patches
# applied in order, eco2's on top of eco1's. The copy's own generators then
# write its bench vectors again, so the expected pixels and flags follow the
# revision's model. The bench finds them through +vectors.
# eco3 and eco4 make the next stepping on top of eco2. eco3 adds a source
# file, so these two copy the design file too and take their source list
# from their own copy. The released revisions keep the base's list.
ECO_REVISIONS := eco1 eco2
STEPPING_REVISIONS := eco3 eco4
REVISIONS := $(ECO_REVISIONS) $(STEPPING_REVISIONS)
ECO_TREES := rtl tb model tests/cases tests/unit
ECO_FILES := $(shell find $(ECO_TREES) -type f ! -path '*/__pycache__/*' | sort)
eco1_PATCHES := eco/eco1/rtl.patch eco/eco1/bench.patch
eco2_PATCHES := $(eco1_PATCHES) eco/eco2/rtl.patch eco/eco2/bench.patch
eco3_PATCHES := $(eco2_PATCHES) eco/eco3/rtl.patch eco/eco3/bench.patch
eco4_PATCHES := $(eco3_PATCHES) eco/eco4/rtl.patch eco/eco4/bench.patch
eco1_RUNS :=
eco2_RUNS := +test=low_weight
eco3_RUNS := $(eco2_RUNS)
eco4_RUNS := $(eco2_RUNS)
eco1_TREES := $(ECO_TREES)
eco2_TREES := $(ECO_TREES)
eco3_TREES := $(ECO_TREES) design.json
eco4_TREES := $(ECO_TREES) design.json

# A revision's RTL, from its own design file where it has one. That file
# is read only when a recipe runs, after it has been written.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
revision_rtl = $(if $(filter design.json,$($(1)_TREES)),$$(call design_files,$(BUILD)/$(1)/design.json),$(addprefix $(BUILD)/$(1)/src/,$(RTL)))

.PHONY: eco_sources $(REVISIONS:%=%_tests)

eco_sources: $(REVISIONS:%=$(BUILD)/%/design.json)

$(REVISIONS:%=$(BUILD)/%/sources.hash): $(BUILD)/%/sources.hash: FORCE
	@mkdir -p $(@D)
	$(call stamp,$(ECO_FILES) $($*_PATCHES) design.json scripts/eco_design.py,$($*_TREES) $($*_PATCHES) $($*_RUNS))

$(REVISIONS:%=$(BUILD)/%/design.json): $(BUILD)/%/design.json: $(BUILD)/%/sources.hash
	@echo "sources: $* from $($*_PATCHES)"
	@rm -rf $(BUILD)/$*/src
	@mkdir -p $(BUILD)/$*/src
	@tar -c --exclude=__pycache__ $($*_TREES) | tar -x -C $(BUILD)/$*/src
	@for patch in $($*_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(BUILD)/$*/src < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@cd $(BUILD)/$*/src && { $(PYTHON) -m model.cases && $(PYTHON) tests/unit/warp/make_vectors.py; } \
	  > ../vectors.log 2>&1 || { cat ../vectors.log; exit 1; }
	@$(PYTHON) scripts/eco_design.py$(if $(filter design.json,$($*_TREES)), --design $(BUILD)/$*/src/design.json) --source $(BUILD)/$*/src --output $@ \
	  --plusarg +vectors=$(BUILD)/$*/src/tests/cases/bench $(addprefix --run ,$($*_RUNS))

# The revision's model tests and warp unit bench, inside its copy, and in
# the stepping the bench of record and drop events at the register file.
$(REVISIONS:%=%_tests): %_tests: $(BUILD)/%/design.json
	cd $(BUILD)/$*/src && $(PYTHON) -m pytest -q -p no:cacheprovider model
	$(MAKE) -C $(BUILD)/$*/src -I $(CURDIR) -f tests/unit/warp/Makefile
	$(if $(filter $(STEPPING_REVISIONS),$*),$(MAKE) -C $(BUILD)/$*/src -I $(CURDIR) -f tests/unit/core/Makefile run-record_events_tb)

# ECO REVISIONS
# eco1 starts from the base's routed database and eco2 from eco1's. The
# netlist patch takes the start's netlist and the revision's synthesis, and
# flow/eco.tcl applies it to the start's database. eco1's new flops and the
# logic that they drive go into the ECO room.
.PHONY: $(REVISIONS) $(addsuffix _equiv,$(REVISIONS))
eco_start_eco1 := $(BUILD)
eco_start_eco2 := $(BUILD)/eco1
eco_start_eco3 := $(BUILD)/eco2
eco_start_eco4 := $(BUILD)/eco3
eco_room_eco1 := density_eco
eco_room_eco2 :=
eco_room_eco3 :=
eco_room_eco4 :=

# eco3's new loads on the warp's parameter flops and its capture logic are
# repaired to eco2's worst setup slack on the flow's extraction (1.03 ns),
# so that no path of the change ends below eco2's worst path.
ECO3_SETUP_MARGIN_NS := 1.0

# eco3's patch applies to eco2's layout with the spares in it, and eco4's
# patch is first mapped onto eco3's spares and then applied in metal alone.
# Both keep the revision code's tie cells as cells of their own, and take
# further vectors where a change shows only on rare cycles.
eco_layout = $(if $(filter eco3,$(1)),$(BUILD)/eco3/spares,$(eco_start_$(1))/final)
eco_patch_file = $(if $(filter eco4,$(1)),$(BUILD)/eco4/metal_patch.txt,$(BUILD)/$(1)/patch.txt)
REVISION_CELLS := 'u_register_file.u_revision_code.*'
ECO_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
eco_patch_command = $(PYTHON) scripts/eco_patch.py --layout $(call eco_layout,$(1)).v --synthesis $(BUILD)/$(1)/synth.v \
  $(addprefix --lib ,$(ECO_LIBS)) --prefix $(1) --inserted 'scan_lockup_*' --inserted 'scan_out*' \
  --words 1024$(if $(filter $(STEPPING_REVISIONS),$(1)), --source-cells $(REVISION_CELLS) --rare-words 256) --out $(BUILD)/$(1)/patch.txt
eco_environment = env BUILD_DIR=$(BUILD)/$(1) ECO_NAME=$(1) ECO_START=$(call eco_layout,$(1)).odb \
  ECO_PATCH=$(call eco_patch_file,$(1)) ECO_CHAINS=$(eco_start_$(1))/scan_chains.json \
  ECO_LEAVES=$(eco_start_$(1))/eco_leaves.txt ECO_ROOM=$(eco_room_$(1)) ECO_OUT=$(BUILD)/$(1)$(if $(filter eco3,$(1)), ECO_REPAIR_MARGIN_NS=$(ECO3_SETUP_MARGIN_NS))$(if $(filter eco4,$(1)), ECO_METAL_ONLY=1)

define eco_revision
$(1): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final_func.summary.txt $(BUILD)/$(1)/final_shift.summary.txt \
  $(BUILD)/$(1)/port_buffers.txt $(1)_equiv

$(BUILD)/$(1)/synth.hash: $(BUILD)/$(1)/design.json FORCE
	$$(call stamp,$(BUILD)/$(1)/sources.hash tools/synth.tcl constraints/func.sdc constraints/ports.tcl,$$(call eco_synth_command,$(BUILD)/$(1),$(call revision_rtl,$(1))) $$(SYNTH_VERSION))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$$(call run,$(1)/synth,$$(call eco_synth_command,$(BUILD)/$(1),$(call revision_rtl,$(1))))

$(BUILD)/$(1)/patch.hash: $(BUILD)/$(1)/synth.v $(call eco_layout,$(1)).odb FORCE
	$$(call stamp,$(BUILD)/$(1)/synth.v $(call eco_layout,$(1)).v scripts/eco_patch.py,$$(call eco_patch_command,$(1)))

$(BUILD)/$(1)/patch.txt: $(BUILD)/$(1)/patch.hash
	$$(call run,$(1)/patch,$$(call eco_patch_command,$(1)))

$(BUILD)/$(1)/final.hash: $(call eco_patch_file,$(1)) FORCE
	$$(call stamp,$$< $(call eco_layout,$(1)).odb $(eco_start_$(1))/scan_chains.json $(eco_start_$(1))/eco_leaves.txt \
	  flow/eco.tcl $(FLOW_COMMON),$$(call eco_environment,$(1)) $$(eco_command) $$(PNR_VERSION))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash
	$$(call run,$(1)/eco,$$(call eco_environment,$(1)) $$(eco_command))

$(BUILD)/$(1)/final_%.hash: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$$< flow/report.tcl $(wildcard tb/pending) $(FLOW_COMMON),$(1) $$(tree_report_command) $$(PNR_VERSION))

$(BUILD)/$(1)/final_%.summary.txt: $(BUILD)/$(1)/final_%.hash
	$$(call run,$(1)/final_$$*_report,env BUILD_DIR=$(BUILD)/$(1) STAGE=final MODE=$$* $$(tree_report_command))

$(BUILD)/$(1)/port_buffers.hash: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/final.def scripts/check_port_buffers.py,$(PYTHON) scripts/check_port_buffers.py)

$(BUILD)/$(1)/port_buffers.txt: $(BUILD)/$(1)/port_buffers.hash
	@echo "check: scripts/check_port_buffers.py on $(1)/final.def"
	@$(PYTHON) scripts/check_port_buffers.py --def $(BUILD)/$(1)/final.def > $$@.new || { grep -v '^PASS' $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -n 1 $$@

$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$(BUILD)/$(1)/final.def flow/gds.py,$$(call gds_for,$(BUILD)/$(1)) $$(KLAYOUT_VERSION))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash
	$$(call run,$(1)/gds,$$(call gds_for,$(BUILD)/$(1)))

# Equivalence of the revision's routed netlist to its patched RTL, in a
# make of its own so that the base's equivalence variables stay as they are.
$(1)_equiv: $(BUILD)/$(1)/final.odb
	@$$(MAKE) --no-print-directory $(BUILD)/$(1)_equiv.txt EQUIV_DIR=$(BUILD)/$(1)_equiv EQUIV_NETLIST=$(BUILD)/$(1)/final.v \
	  EQUIV_SYNTH=$(BUILD)/$(1)/synth.v EQUIV_STAGES=$(BUILD)/$(1)/synth_stages \
	  EQUIV_RTL="$(call revision_rtl,$(1))" EQUIV_DB=$(BUILD)/$(1)/final.odb
endef
$(foreach revision,$(REVISIONS),$(eval $(call eco_revision,$(revision))))

# SPARE CELLS
# eco3's spares and revision code tie cells go into eco2's routed database
# before the netlist patch, which then finds the tie cells by their names.
spares_environment = env BUILD_DIR=$(BUILD)/eco3 SPARES_START=$(BUILD)/eco2/final.odb \
  SPARES_SYNTH=$(BUILD)/eco3/synth.v SPARES_OUT=$(BUILD)/eco3

$(BUILD)/eco3/spares.hash: $(BUILD)/eco2/final.odb $(BUILD)/eco3/synth.v FORCE
	$(call stamp,$(BUILD)/eco2/final.odb $(BUILD)/eco3/synth.v flow/spares.tcl $(FLOW_COMMON),$(spares_environment) $(spares_command) $(PNR_VERSION))

$(BUILD)/eco3/spares.odb: $(BUILD)/eco3/spares.hash
	$(call run,eco3/spares,$(spares_environment) $(spares_command))

$(BUILD)/eco3/spares.v: $(BUILD)/eco3/spares.odb

# eco4's patch takes free spares of eco3, and the ECO stage then applies it
# in metal alone. The mapping fails where a cell needs a master that no
# free spare within 300 um holds.
map_command = $(PYTHON) scripts/eco_map_spares.py --patch $(BUILD)/eco4/patch.txt --spares $(BUILD)/eco3/spares.txt \
  --def $(BUILD)/eco3/final.def $(addprefix --lib ,$(ECO_LIBS)) --max-distance-um 300 \
  --out $(BUILD)/eco4/metal_patch.txt --report $(BUILD)/eco4/mapping.txt --spares-out $(BUILD)/eco4/spares.txt

$(BUILD)/eco4/metal_patch.hash: $(BUILD)/eco4/patch.txt $(BUILD)/eco3/final.odb FORCE
	$(call stamp,$(BUILD)/eco4/patch.txt $(BUILD)/eco3/spares.txt $(BUILD)/eco3/final.def scripts/eco_map_spares.py scripts/eco_patch.py,$(map_command))

$(BUILD)/eco4/metal_patch.txt: $(BUILD)/eco4/metal_patch.hash
	$(call run,eco4/map,$(map_command))

# The spare modules, their ties and the revision code's pairs on each
# stepping's layout. eco4's list marks the spares that its change took.
revision_eco3 := 0x02
revision_eco4 := 0x03
spares_check_command = $(PYTHON) scripts/check_spares.py --def $(BUILD)/$(1)/final.def \
  --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef --spares $(BUILD)/$(1)/spares.txt \
  --revision $(revision_$(1)) --grid-um 200 --max-tie-fanout 8 --reach-um 300 --min-modules 98 --keepout-um 7.56 \
  --revision-box-um 150

$(STEPPING_REVISIONS): %: $(BUILD)/%/spares_check.txt

# eco4's layers against eco3's: every cell instance but the vias is the
# same in both, and the shapes that differ give the masks of the change.
layers_command = $(PYTHON_EXE) scripts/compare_layers.py --before $(BUILD)/eco3/final.gds --after $(BUILD)/eco4/final.gds \
  --tech $(PLATFORM)/sg13g2.lyt

eco4: $(BUILD)/eco4/layers.txt

$(BUILD)/eco4/layers.hash: $(BUILD)/eco4/final.gds FORCE
	$(call stamp,$(BUILD)/eco3/final.gds $(BUILD)/eco4/final.gds scripts/compare_layers.py,$(layers_command))

$(BUILD)/eco4/layers.txt: $(BUILD)/eco4/layers.hash
	@echo "check: scripts/compare_layers.py on eco3/final.gds and eco4/final.gds"
	@$(layers_command) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

$(STEPPING_REVISIONS:%=$(BUILD)/%/spares_check.hash): $(BUILD)/%/spares_check.hash: $(BUILD)/%/final.odb FORCE
	$(call stamp,$(BUILD)/$*/final.def $(BUILD)/$*/spares.txt scripts/check_spares.py,$(call spares_check_command,$*))

$(STEPPING_REVISIONS:%=$(BUILD)/%/spares_check.txt): $(BUILD)/%/spares_check.txt: $(BUILD)/%/spares_check.hash
	@echo "check: scripts/check_spares.py on $*/final.def"
	@$(call spares_check_command,$*) > $@.new || { grep -v '^PASS' $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

# BAD PATCHES
# flow/eco.tcl must stop on a patch that it cannot apply. Each case in
# tests/eco/bad_patches is a patch (NAME.patch) on eco1's start database and
# the message that the stage must stop with (NAME.expect). A case fails if
# the stage passes or stops with another message. Cases named metal_* run
# in the metal-only mode.
ECO_BAD_CASES := $(sort $(basename $(notdir $(wildcard tests/eco/bad_patches/*.patch))))
.PHONY: eco_bad_patches
eco_bad_patches: $(BUILD)/final.odb
	@test -n "$(ECO_BAD_CASES)" || { echo "eco_bad_patches: no case in tests/eco/bad_patches"; exit 1; }
	@status=0; for case in $(ECO_BAD_CASES); do \
	  out=$(BUILD)/eco_bad/$$case; rm -rf $$out; mkdir -p $$out; \
	  expect="$$(cat tests/eco/bad_patches/$$case.expect)"; \
	  if [ -z "$$expect" ]; then echo "FAIL $$case: no expected message in $$case.expect"; status=1; continue; fi; \
	  if env BUILD_DIR=$$out ECO_NAME=bad ECO_START=$(BUILD)/final.odb ECO_PATCH=tests/eco/bad_patches/$$case.patch \
	    ECO_CHAINS=$(BUILD)/scan_chains.json ECO_LEAVES=$(BUILD)/eco_leaves.txt ECO_ROOM= ECO_OUT=$$out \
	    ECO_METAL_ONLY=$$(case $$case in metal_*) echo 1;; esac) \
	    $(eco_command) > $$out/eco.log 2>&1; then echo "FAIL $$case: the stage passed"; status=1; \
	  elif grep -qF -- "$$expect" $$out/eco.log; then echo "PASS $$case: $$expect"; \
	  else echo "FAIL $$case: the stage stopped without '$$expect' (see $$out/eco.log)"; status=1; fi; \
	done; exit $$status


# SPEED GRADE
# cherkasy_reg_143 is the function of eco2 with a 7.0 ns core clock, a new
# implementation from synthesis in a folder of its own. The rules above run
# there again with eco2's sources and the grade's flow settings. The macros
# are held to the base floorplan, and the bench runs at the grade's period.
GRADE := cherkasy_reg_143
GRADE_BUILD := build/$(GRADE)
GRADE_SOURCES := $(BUILD)/eco2/src
# Global routes read the register tree about 0.05 ns later than extraction
# does (r26), so 1.65 ns there gives the 125 MHz part's 1.61 ns.
GRADE_SETTINGS := CLK_PERIOD_NS=7.0 SRAM_LEAD_NS=0.9 SRAM_TRUNK=1 CLK_INSERTION_NS=1.65
grade_make = $(MAKE) --no-print-directory LEVEL=$(GRADE) BUILD=$(GRADE_BUILD) RTL="$(addprefix $(GRADE_SOURCES)/,$(RTL))" \
  FLOOR_REFERENCE=$(BUILD)/pdn.def PIN_REFERENCE=$(BUILD)/pdn.def $(GRADE_SETTINGS)

.PHONY: $(GRADE) $(GRADE)_place $(GRADE)_handoff

$(GRADE_BUILD)/design.hash: $(BUILD)/eco2/design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $< scripts/eco_design.py; echo '$(GRADE_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GRADE_BUILD)/design.json: $(GRADE_BUILD)/design.hash
	@$(PYTHON) scripts/eco_design.py --design $(BUILD)/eco2/design.json --output $@ \
	  --clock-period clk=7.0 --clock-period axi_clk=14.0 --plusarg +period_ns=7.0

$(GRADE)_place: $(GRADE_BUILD)/design.json $(BUILD)/pdn.odb
	@$(grade_make) place check

$(GRADE): $(GRADE_BUILD)/design.json $(BUILD)/pdn.odb
	@$(grade_make) flow

$(GRADE)_handoff: $(GRADE)
	@$(grade_make) handoff

# RELEASE COMPARISON
# make compare_release RELEASE_BUILD=FOLDER compares the netlists, the final
# DEF and the GDS of the base and both ECO revisions with those that a
# checkout of an earlier release built into FOLDER (its build/cherkasy_reg).
.PHONY: compare_release
compare_release:
	@test -n "$(RELEASE_BUILD)" || { echo "compare_release: RELEASE_BUILD names no folder"; exit 1; }
	$(PYTHON) scripts/compare_builds.py --built $(BUILD) --reference $(RELEASE_BUILD) --revision . --revision eco1 --revision eco2

# LANDING CHECKS AND SIGN-OFF
# ci is the project's test command. Each step runs even after another fails,
# and the run ends with a count of passed and failed steps. The bench and
# frozen checks of the four revisions and the grade go side by side in one
# step on 3 cores each, each in its own log
# (CI_DIR/logs/bench_and_frozen_NAME.log), so that CI runs in under an hour.
SIGNOFF_CONFIG := signoff/cherkasy_reg.toml
CI_DIR := build/ci
CI_BENCHES := eco1 eco2 eco3 eco4 $(GRADE)

.PHONY: ci signoff unit ci_benches $(CI_BENCHES:%=ci_bench_%)

ci_benches: $(CI_BENCHES:%=ci_bench_%)

$(CI_BENCHES:%=ci_bench_%): ci_bench_%:
	@mkdir -p $(CI_DIR)/logs
	@$(call signoff_target,$*) --only lock,design,bench,frozen -j 3 --out $(CI_DIR)/$* \
	  > $(CI_DIR)/logs/bench_and_frozen_$*.log 2>&1 || { tail -n 25 $(CI_DIR)/logs/bench_and_frozen_$*.log; exit 1; }
	@tail -n 1 $(CI_DIR)/logs/bench_and_frozen_$*.log

unit:
	$(MAKE) -f tests/unit/match/Makefile
	$(MAKE) -f tests/unit/fit/Makefile
	$(MAKE) -f tests/unit/warp/Makefile
	$(MAKE) -f tests/unit/core/Makefile

ci:
	scripts/run_steps.sh $(CI_DIR)/logs \
	  'model_and_script_tests|$(PYTHON) -m pytest -q model tests/floorplan tests/checks tests/eco' \
	  'unit_benches|$(MAKE) unit' \
	  'function_signoff|signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 12 --out $(CI_DIR)/function' \
	  'flow_to_gds_and_equivalence|$(MAKE) flow' \
	  'equivalence_fault_test|$(PYTHON) -m pytest -q tests/equiv' \
	  'early_signoff|signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j 6 --out $(CI_DIR)/early' \
	  'eco_model_and_unit_tests|$(MAKE) eco1_tests eco2_tests eco3_tests eco4_tests' \
	  'eco_revisions_and_equivalence|$(MAKE) eco1 eco2' \
	  'stepping_revisions_equivalence_and_spare_checks|$(MAKE) eco3 eco4' \
	  'eco_bad_patches|$(MAKE) eco_bad_patches' \
	  'speed_grade_flow_to_gds_and_equivalence|$(MAKE) $(GRADE)' \
	  'speed_grade_early_signoff|signoff run signoff/$(GRADE).toml --early $(GRADE_BUILD)/place.def -j 6 --out $(CI_DIR)/$(GRADE)_early' \
	  'revisions_and_speed_grade_signoff_bench_and_frozen|$(MAKE) -k -j 5 --no-print-directory ci_benches'

# SIGN-OFF
# Every revision of the 125 MHz part and the speed grade is built to GDS and
# its hand-off views, and then judged, each run in its own log with its wall
# time and peak memory beside it (build/signoff/NAME.memory), followed by the
# project's own checks on its layout. Any failure fails the target once every
# run has ended. The release bars leave the kit's extra DRC rules out, and
# each run then peaks at 20 to 25 GB of resident memory summed over its
# processes, shared pages counted in each (r30), so two go side by side and
# nothing else: the six levels go in three pairs. The extra rules have
# targets of their own (below), since they add about 3.5 hours a run. With
# --record the runs go one after the other, since each writes
# runs/signoff.csv.
SIGNOFF_ARGS ?= --release
SIGNOFF_RUNS := base $(REVISIONS) $(GRADE)
SIGNOFF_GROUPS := "base eco1" "eco2 $(GRADE)" "eco3 eco4"
SIGNOFF_CORES := 4
signoff_folder = $(if $(filter base,$(1)),$(BUILD),$(if $(filter $(GRADE),$(1)),$(GRADE_BUILD),$(BUILD)/$(1)))
signoff_rtl = $(if $(filter base,$(1)),$(RTL),$(if $(filter $(GRADE),$(1)),$(addprefix $(GRADE_SOURCES)/,$(RTL)),$(if $(filter $(STEPPING_REVISIONS),$(1)),$(call design_files,$(BUILD)/$(1)/design.json),$(addprefix $(BUILD)/$(1)/src/,$(RTL)))))
signoff_target = signoff run $(if $(filter $(GRADE),$(1)),signoff/$(GRADE).toml -D build=$(GRADE_BUILD) -D release_build=$(BUILD),$(SIGNOFF_CONFIG) -D build=$(BUILD) -D variant=$(1))
signoff_wait = $(if $(findstring --record,$(SIGNOFF_ARGS)),wait $$!;)
peak_memory = $(PYTHON) scripts/peak_memory.py --out $(1) --

# The project's own checks, and the clock tables of the integration notes.
# The speed grade has no ECO room to check, holds its SRAM lead to 0.7 to
# 1.0 ns and its clock insertion to eco2's.
GRADE_CLOCK_CHECK := --sram-lead 0.7 --sram-lead-max 1.0 --reference build/checks/eco2/timing_final.facts
own_checks = $(if $(filter $(GRADE),$(1)),env CLK_PERIOD_NS=7.0 )$(MAKE) -k -f tools/checks.mk \
  $(if $(filter $(GRADE),$(1)),grade_checks CLOCK_CHECK_ARGS="$(GRADE_CLOCK_CHECK)",checks) clock_tables \
  CHECKS_FROM=$(call signoff_folder,$(1)) CHECKS_DIR=build/checks/$(1) RTL="$(call signoff_rtl,$(1))"

$(foreach revision,$(REVISIONS),$(eval $(call revision_handoff,$(revision))))

# A stepping hands off its list of spare cells too.
$(STEPPING_REVISIONS:%=handoff_%): handoff_%: $(BUILD)/%/handoff/spares.txt

$(STEPPING_REVISIONS:%=$(BUILD)/%/handoff/spares.txt): $(BUILD)/%/handoff/spares.txt: $(BUILD)/%/spares_check.txt
	@mkdir -p $(@D)
	@cp $(BUILD)/$*/spares.txt $@

signoff: flow handoff $(REVISIONS) $(addprefix handoff_,$(REVISIONS)) $(GRADE)_handoff
	@mkdir -p build/signoff
	@for group in $(SIGNOFF_GROUPS); do \
	  for run in $$group; do \
	    echo "signoff: $$run, log build/signoff/$$run.log"; \
	    case $$run in \
	      $(GRADE)) command="$(call signoff_target,$(GRADE))";; \
	      *) command="signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -D variant=$$run";; \
	    esac; \
	    { $(call peak_memory,build/signoff/$$run.memory) $$command -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); \
	      echo $$? > build/signoff/$$run.exit; } > build/signoff/$$run.log 2>&1 & $(signoff_wait) \
	  done; wait; \
	done
	@status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  tail -n 1 build/signoff/$$run.log; cat build/signoff/$$run.memory; \
	  test "$$(cat build/signoff/$$run.exit)" = 0 || status=1; \
	done; \
	$(foreach run,$(SIGNOFF_RUNS),echo "checks: $(run)"; $(call own_checks,$(run)) || status=1;) \
	exit $$status

# The stepping alone, eco3 and eco4 side by side, with their own checks.
.PHONY: signoff_steppings
signoff_steppings:
	@$(MAKE) --no-print-directory signoff SIGNOFF_RUNS="$(STEPPING_REVISIONS)" SIGNOFF_GROUPS='"$(STEPPING_REVISIONS)"'

# The kit's extra DRC rules, which the release bars leave out, on one level
# (signoff_extra_rules_NAME), on eco3 and eco4 (signoff_extra_rules_steppings)
# or on all six (signoff_extra_rules), each target building what it judges
# first. A run takes about 3.5 hours, set by one single-core job of the
# extra rules, and peaks at 16.3 GB on 3 cores (r31). Its other jobs fit
# beside that one on 3 cores, so more cores only add memory. Two runs fit
# side by side and three do not (r31), so the levels go in pairs, about 3.5
# hours for the steppings and 10.5 hours for all six.
EXTRA_RULES := $(addprefix signoff_extra_rules_,$(SIGNOFF_RUNS))
EXTRA_RULES_CORES := 3
.PHONY: signoff_extra_rules signoff_extra_rules_steppings $(EXTRA_RULES) $(addprefix extra_rules_run_,$(SIGNOFF_RUNS))
extra_rules_needs = $(if $(filter base,$(1)),gds,$(if $(filter $(GRADE),$(1)),$(GRADE),$(1)))

$(EXTRA_RULES): signoff_extra_rules_%:
	@$(MAKE) --no-print-directory $(call extra_rules_needs,$*)
	@$(MAKE) --no-print-directory extra_rules_run_$*

# The run alone, on what is built.
$(addprefix extra_rules_run_,$(SIGNOFF_RUNS)): extra_rules_run_%:
	@mkdir -p build/extra_rules
	@echo "signoff: the extra DRC rules on $*, log build/extra_rules/$*.log"
	@$(call peak_memory,build/extra_rules/$*.memory) $(call signoff_target,$*) --only drc -j $(EXTRA_RULES_CORES) \
	  --out build/extra_rules/$* > build/extra_rules/$*.log 2>&1; status=$$?; \
	  tail -n 1 build/extra_rules/$*.log; cat build/extra_rules/$*.memory; exit $$status

# Everything is built in one make first, so that the runs side by side never
# update the same stage.
signoff_extra_rules:
	@$(MAKE) --no-print-directory $(foreach run,$(SIGNOFF_RUNS),$(call extra_rules_needs,$(run)))
	@status=0; for group in $(SIGNOFF_GROUPS); do \
	  $(MAKE) --no-print-directory -k -j 2 $$(for run in $$group; do echo extra_rules_run_$$run; done) || status=1; \
	done; exit $$status

signoff_extra_rules_steppings:
	@$(MAKE) --no-print-directory $(STEPPING_REVISIONS)
	@$(MAKE) --no-print-directory -k -j 2 $(addprefix extra_rules_run_,$(STEPPING_REVISIONS))
