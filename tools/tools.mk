# Tool commands for each step of the flow. The Makefile names none of them.

SYNTHESIS_THREADS := 8
LAYOUT_THREADS := 8

# synthesis: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3)

# layout stage: $(call layout_stage,STAGE)
layout_stage = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(LOGS)/$(1).log flow/$(1).tcl

# layout script outside the stages: $(call layout_script,SCRIPT,LOG)
layout_script = laypnr -exit -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1)
