# synthesis: gatesyn, by the script beside this file
SYNTH_TOOL_VERSION := $(shell gatesyn --version 2>/dev/null)
run_synth = gatesyn tools/synth.tcl > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }

# place and route: laypnr, which takes OpenROAD's commands and variables; a
# third argument, where given, is the thread count in place of THREADS
PNR_TOOL_VERSION := $(shell laypnr --version 2>/dev/null)
run_pnr = laypnr -threads $(or $(3),$(THREADS)) -no_splash -exit -log $(1).log $(2) > /dev/null || { tail -20 $(1).log; exit 1; }

# laypnr's own commands and options, which the stage scripts take from procs
PNR_HOOKS = tools/pnr_hooks.tcl

# a new release of either tool reruns the stages that it runs
TOOL_VERSIONS = $(SYNTH_TOOL_VERSION) $(PNR_TOOL_VERSION)

# simulator: poppy, which builds and runs in one call; the bench's plusargs follow
run_bench_sim = poppy sim -f $(1) --top $(2) --seed $(3) --threads 1

-include tools/equiv.mk
