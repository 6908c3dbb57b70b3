# Team tools and how the flow calls them

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Thread counts, pinned for every run
THREADS ?= 4
export SYNTH_THREADS := $(THREADS)
export PNR_THREADS := $(THREADS)

# Synthesis of one level: $(call synth_level,TOP,NETLIST,SDC,FILELIST,BLACKBOXES)
synth_level = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) "$(5)" > $(basename $(2)).log 2>&1

# One layout stage script: $(call pnr_stage,SCRIPT,LOG)
pnr_stage = $(PNR) -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1

# Versions that go into the stage stamps
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1)
