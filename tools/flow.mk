# SYNTHESIS
# One script runs the whole synthesis. The netlist is the same at any thread
# count, so THREADS only sets its speed.
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
synth_command = gatesyn tools/synth.tcl $(BUILD) $(DESIGN) constraints/func.sdc $(RTL)

# PLACE AND ROUTE
# --no-guess ends a run with a nonzero code where a command drops, defaults or
# guesses something, such as an SDC name that matches nothing (STA-0366).
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
export PNR_SETUP := tools/pnr_setup.tcl
pnr_command = laypnr -threads $(THREADS) -no_splash --no-guess -exit $(1)
pnr_report_command = env PNR_CHECKS='clocked timed' $(call pnr_command,$(1))
