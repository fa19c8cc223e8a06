# SYNTHESIS
# One script runs the whole synthesis. The netlist is the same at any thread
# count, so THREADS only sets its speed.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
synth_command = gatesyn tools/synth.tcl $(BUILD) $(DESIGN) constraints/func.sdc $(RTL)
# An ECO revision's synthesis: its folder and its patched sources.
eco_synth_command = gatesyn tools/synth.tcl $(1) $(DESIGN) constraints/func.sdc $(2)

# PLACE AND ROUTE
# --no-guess ends a run with a nonzero code where a command drops, defaults or
# guesses something, such as an SDC name that matches nothing (STA-0366).
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
export PNR_SETUP := tools/pnr_setup.tcl
pnr_command = laypnr -threads $(THREADS) -no_splash --no-guess -exit $(1)
pnr_report_command = env PNR_CHECKS='clocked timed' $(call pnr_command,$(1))
# Placement times both modes in one session. Switching between them draws
# STA-1556 (commands that name no scene take the mode's first), which the
# stages behind it allow through PNR_CHECKS.
place_command = laypnr -threads $(THREADS) -no_splash --no-guess --allow STA-1556 -exit flow/place.tcl

# The stages behind placement. PNR_CHECKS names the checks that end each run;
# setup and hold are left to flow/report.tcl, which reads tb/pending.
# --allow names the messages that are expected there:
# - CTS-9354: the ECO leaves and the axi_clk delay cells are under dont_touch
#   and get no tree of their own.
# - CTS-9357: the latency set on the SRAM clock pins is built and removed.
# - STA-3451: the tree is built under func alone, and the constraints that
#   built it are dropped when timing repair reads both modes.
# - DRT-9890: no step holds the LEF's density, current density and preferred
#   enclosure rules; fill, sign-off's decks and its drop analysis cover them.
# - STA-9764: input ports that drive nothing are listed as unconstrained
#   endpoints once the clocks are propagated; flow/report.tcl sets them apart
#   and fails on any other.
# CTS_ARGS: -latency_as_skew builds the latency set on a clock pin as skew.
pnr_stage_command = env PNR_CHECKS='$(2)' laypnr -threads $(THREADS) -no_splash --no-guess --allow $(3) -exit $(1)
cts_command = env CTS_ARGS=-latency_as_skew $(call pnr_stage_command,flow/cts.tcl,placement clocked limits,CTS-9354$(comma)CTS-9357$(comma)STA-3451)
route_command = $(call pnr_stage_command,flow/route.tcl,placement clocked routed antennas limits,DRT-9890)
fill_command = $(call pnr_stage_command,flow/fill.tcl,placement clocked routed antennas limits,DRT-9890)
tree_report_command = $(call pnr_stage_command,flow/report.tcl,clocked,STA-9764$(comma)DRT-9890)
# An ECO on the routed database ends on the same checks as fill.
eco_command = $(call pnr_stage_command,flow/eco.tcl,placement clocked routed antennas limits,DRT-9890)
# Spare insertion on a routed database ends on the same checks.
spares_command = $(call pnr_stage_command,flow/spares.tcl,placement clocked routed antennas limits,DRT-9890)

# HAND-OFF VIEWS
# VIEWS=layout writes the netlists, the abstract, the SPEF and the SDC files,
# and VIEWS=timing CORNER=NAME one corner's Liberty view. Neither judges
# timing, so the run ends only on the clocked check.
handoff_command = env VIEWS=$(1) $(if $(2),CORNER=$(2) )PNR_CHECKS=clocked laypnr -threads $(THREADS) -no_splash --no-guess -exit flow/handoff.tcl

# GDS AND PICTURES
# KLayout streams the GDS; OpenROAD draws the pictures without a display.
KLAYOUT_VERSION := $(shell $(PYTHON_EXE) -c 'import klayout.db; print(klayout.__version__)' 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null | head -1)
gds_for = $(PYTHON_EXE) flow/gds.py --def $(1)/final.def --tech $(PLATFORM)/sg13g2.lyt \
  --lef $(PLATFORM)/lef/sg13g2_tech.lef --lef $(PLATFORM)/lef/sg13g2_stdcell.lef --lef $(SRAM_DIR)/lef/$(SRAM).lef \
  --cells $(PLATFORM)/gds/sg13g2_stdcell.gds --cells $(SRAM_DIR)/gds/$(SRAM).gds --top $(DESIGN) --out $(1)/final.gds
gds_command = $(call gds_for,$(BUILD))
picture_command = env QT_QPA_PLATFORM=offscreen DEF=$(1) PNG=$(2) openroad -no_splash -threads $(THREADS) -exit flow/picture.tcl

# SIZE STUDY
# The same synthesis script with parameters of the top overridden, into a
# folder of its own, and the top bench on the RTL under poppy. poppy takes a
# defparam from a second top, which reaches the parameter below the bench.
study_synth_command = env SYNTH_PARAMETERS='$(2)' gatesyn tools/synth.tcl $(1) $(DESIGN) constraints/func.sdc $(RTL)
STUDY_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
STUDY_MODELS := $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(STUDY_CELLS)/sg13g2_udp.v $(STUDY_CELLS)/sg13g2_stdcell.v
study_bench_command = poppy sim --threads $(THREADS) --seed 1 --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  $(STUDY_MODELS) $(RTL) $(BENCH_FILES) $(1) --top $(BENCH_TOP) --top $(2)

# DROP ESTIMATE
# OpenROAD reads the DEF, because it can't read laypnr's database. The grid
# analysis runs on one thread.
ir_estimate_command = env DEF=$(1) POWER=$(2) NET=$(3) PITCH=$(4) OUT_DIR=$(5) \
  openroad -no_splash -no_init -threads 1 -exit flow/ir_estimate.tcl
