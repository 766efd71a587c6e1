# synthesis and layout tools; the rest of the build names only these variables
THREADS ?= 4

SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -threads $(THREADS) -no_splash -exit

# tool releases go into every stage stamp, so a new release redoes the build
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1) / $(shell laypnr -version 2>&1 | head -1)

# $(call synth_run,log)
synth_run = $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -40 $(1); exit 1; }

# $(call pnr_run,script,log)
pnr_run = $(PNR) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# the stages from the clock tree to the final reports run with 8 threads
LAYOUT_THREADS := 8
PNR_LAYOUT := laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# the router's own commands, as steps that the layout scripts call by name
LAYOUT_STEPS := tools/layout_steps.tcl

# $(call layout_run,script,log)
layout_run = $(PNR_LAYOUT) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
