LEVEL   ?= dmap_slice
THREADS ?= 4

BUILD_DIR = build/$(LEVEL)
FLOW_DIR  = flow/$(LEVEL)
COMMON    = flow/common

.DEFAULT_GOAL := place
SHELL := /bin/bash

include tools/tools.mk

# kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CORNERS       = SS TT FF

# the first threshold gives the flops and the clock buffers
VTS       = LVT RVT SLVT
vt_tag    = $(patsubst %VT,%,$(1))
CELL_LEFS = $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
cell_libs = $(foreach vt,$(VTS), \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)

# cells kept out of the netlist
DONT_USE       = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(DONT_USE) SDF*_ASAP7* ICG*_ASAP7*

# level defaults, which level.mk may override or add to
LEVEL_TOP         = $(LEVEL)
LEVEL_RTL         =
LEVEL_RTL_DIRS    =
LEVEL_PARAMS      =
LEVEL_BLACKBOXES  =
LEVEL_MACROS      =
LEVEL_BLOCK_LEFS  =
LEVEL_BLOCK_LIBS_SS =
LEVEL_BLOCK_LIBS_TT =
LEVEL_BLOCK_LIBS_FF =
LEVEL_BLOCK_GDS   =
LEVEL_SETTINGS    =
LEVEL_INPUTS      =
SDC_FUNC          = constraints/$(LEVEL)_func.sdc
SDC_SHIFT         = constraints/$(LEVEL)_shift.sdc
CASE_PORTS        = scan_en
PORT_BUFFER       = BUFx4_ASAP7_75t_R
PLACE_DENSITY     = 0.60

# clock tree, repair and routing
# The tree is built from the first threshold's buffers, to 85 ps on every pin
# of the tree, below the constraints' 90 ps so that later edits need not
# touch it. Hold is repaired to 10 ps, which holds the 5 ps that revision B
# adds to the hold uncertainty and leaves 5 ps for flat timing at the top.
# Sign-off holds the registers' clock pins to 60 ps at TT, and a slew that a
# long wire makes is much the same at every corner, so the tree's leaves aim
# below 60 ps at SS. Routing starts on M2, because M1 carries the cells' pins
# and rails.
CLOCK_BUFFERS      = $(foreach size,4 8 12f 16f,BUFx$(size)_ASAP7_75t_$(call vt_tag,$(firstword $(VTS))))
CLOCK_LAYERS       = M4 M5
CLOCK_ESTIMATE     = layers
CLOCK_SLEW         = 85
CLOCK_SINK_SLEW    = 60
CLOCK_SKEW         = 30
CLOCK_CLUSTER      = 25
SETUP_MARGIN       = 10
HOLD_MARGIN        = 10
# The repair on extracted wires holds data nets to this slew, below both
# revisions' limits (120 and 90 ps), so that revision B's ECO need not buffer in
# the crowded band above the variance SRAMs. Sign-off's extraction reads slews a
# few percent above the flow's (124 ps where the flow read just under 120).
ROUTED_SLEW        = 85
ROUTING_LAYERS     = M2-M7
ROUTING_ADJUSTMENT = 0.25
FILL_CELLS         = $(foreach vt,$(VTS),$(foreach cell,FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10, \
                       $(cell)_ASAP7_75t_$(call vt_tag,$(vt))))
EXTRACTION_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules

include $(FLOW_DIR)/level.mk

MACRO_LEFS = $(foreach m,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(LEVEL_BLOCK_LEFS)
macro_libs = $(foreach m,$(LEVEL_MACROS),$(LIB_DIR)/$(m).lib) $(LEVEL_BLOCK_LIBS_$(1))
corner_libs = $(strip $(call cell_libs,$(1)) $(call macro_libs,$(1)))

# settings that the stage scripts read
export LEVEL BUILD_DIR FLOW_DIR COMMON THREADS PLATFORM_DIR
export TOP = $(LEVEL_TOP)
export TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE SDC_FUNC SDC_SHIFT CASE_PORTS PORT_BUFFER PLACE_DENSITY
export CLOCK_BUFFERS CLOCK_LAYERS CLOCK_ESTIMATE CLOCK_SLEW CLOCK_SINK_SLEW CLOCK_SKEW CLOCK_CLUSTER SETUP_MARGIN HOLD_MARGIN \
       ROUTING_LAYERS ROUTING_ADJUSTMENT FILL_CELLS EXTRACTION_RULES PNR_HOOKS ROUTED_SLEW
export LIBS_SS = $(call corner_libs,SS)
export LIBS_TT = $(call corner_libs,TT)
export LIBS_FF = $(call corner_libs,FF)
export $(LEVEL_SETTINGS)

export SYNTH_TOP        = $(LEVEL_TOP)
export SYNTH_RTL        = $(LEVEL_RTL)
export SYNTH_RTL_DIRS   = $(LEVEL_RTL_DIRS)
export SYNTH_PARAMS     = $(LEVEL_PARAMS)
export SYNTH_BLACKBOXES = $(LEVEL_BLACKBOXES)
export SYNTH_SDC        = $(SDC_FUNC)
export SYNTH_LIBS       = $(LIBS_SS)
export SYNTH_DONT_USE
export SYNTH_NETLIST    = $(BUILD_DIR)/synth.v
export REPORT_DIR       = $(BUILD_DIR)

# content stamps
# A stage's stamp holds one sum over its inputs, scripts and settings, and is
# written only when that sum changes. Make then reruns a stage when the content
# of its inputs changes, and a touched file reruns nothing.
STAMP_COMMON  = Makefile tools/tools.mk
STAMP_PNR     = $(STAMP_COMMON) $(COMMON)/helpers.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LIBS_SS) \
                $(LEVEL_INPUTS)
SETTINGS_BASE = LEVEL LEVEL_TOP VTS DONT_USE TOOL_VERSIONS
SETTINGS_ALL  = $(SETTINGS_BASE) $(LEVEL_SETTINGS)

# The RTL files that the level's sources reach, one module a file and named
# after it, black boxes left out. A word that names a module counts, so a
# comment can add a file, never drop one.
rtl_modules = $(filter-out $(LEVEL_BLACKBOXES),$(basename $(notdir $(wildcard $(addsuffix /*.v,$(LEVEL_RTL_DIRS))))))
LEVEL_RTL_FILES := $(shell \
  todo="$(LEVEL_RTL)"; seen=; \
  while [ -n "$$todo" ]; do \
    set -- $$todo; file=$$1; shift; todo="$$*"; \
    case " $$seen " in (*" $$file "*) continue;; esac; \
    seen="$$seen $$file"; \
    for name in $$(grep -owE '[A-Za-z_][A-Za-z0-9_]*' $$file | sort -u); do \
      case " $(rtl_modules) " in (*" $$name "*) \
        for dir in $(LEVEL_RTL_DIRS); do [ -f $$dir/$$name.v ] && todo="$$todo $$dir/$$name.v"; done;; \
      esac; \
    done; \
  done; echo $$seen)

INPUTS_synth     = $(STAMP_COMMON) tools/synth.tcl $(LEVEL_RTL_FILES) $(SDC_FUNC) $(LIBS_SS)
SETTINGS_synth   = $(SETTINGS_BASE) SYNTH_DONT_USE LEVEL_RTL LEVEL_RTL_DIRS LEVEL_PARAMS LEVEL_BLACKBOXES LIBS_SS
INPUTS_floorplan = $(STAMP_PNR) $(BUILD_DIR)/synth.v $(SDC_FUNC) $(COMMON)/floorplan.tcl \
                   $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl
INPUTS_pdn       = $(STAMP_PNR) $(BUILD_DIR)/floorplan.odb $(COMMON)/pdn.tcl $(FLOW_DIR)/pdn.tcl
INPUTS_scan      = $(STAMP_PNR) $(BUILD_DIR)/pdn.odb $(COMMON)/scan_swap.tcl
INPUTS_gplace    = $(STAMP_PNR) $(BUILD_DIR)/scan.odb $(SDC_FUNC) $(COMMON)/gplace.tcl $(COMMON)/scan_stitch.tcl
INPUTS_dplace    = $(STAMP_PNR) $(BUILD_DIR)/gplace.odb $(SDC_FUNC) $(COMMON)/dplace.tcl $(COMMON)/scan_stitch.tcl
INPUTS_timing    = $(STAMP_PNR) $(BUILD_DIR)/dplace.odb $(SDC_FUNC) $(COMMON)/report_timing.tcl
STAMP_CLOSING    = $(STAMP_PNR) $(LIBS_FF) $(SDC_FUNC) $(SDC_SHIFT) $(COMMON)/closing.tcl $(PNR_HOOKS) $(EXTRACTION_RULES)
INPUTS_cts       = $(STAMP_CLOSING) $(BUILD_DIR)/dplace.odb $(COMMON)/cts.tcl
INPUTS_grt       = $(STAMP_CLOSING) $(BUILD_DIR)/cts.odb $(COMMON)/grt.tcl
INPUTS_drt       = $(STAMP_CLOSING) $(BUILD_DIR)/grt.odb $(COMMON)/drt.tcl
INPUTS_vt_recover = $(STAMP_CLOSING) $(BUILD_DIR)/drt.odb $(COMMON)/vt_recover.tcl
INPUTS_gds       = $(STAMP_COMMON) $(BUILD_DIR)/final.odb $(COMMON)/merge_gds.py $(GDS_TECH) $(TECH_LEF) $(CELL_LEFS) \
                   $(MACRO_LEFS) $(CELL_GDS)
INPUTS_abstract  = $(STAMP_PNR) $(BUILD_DIR)/final.odb $(SDC_FUNC) $(COMMON)/write_abstract.tcl \
                   $(LIBS_TT) $(LIBS_FF) $(EXTRACTION_RULES)
SETTINGS_floorplan = $(SETTINGS_ALL) LIBS_SS MACRO_LEFS
SETTINGS_pdn       = $(SETTINGS_ALL)
SETTINGS_scan      = $(SETTINGS_ALL)
SETTINGS_gplace    = $(SETTINGS_ALL) PLACE_DENSITY CASE_PORTS PORT_BUFFER
SETTINGS_dplace    = $(SETTINGS_ALL)
SETTINGS_timing    = $(SETTINGS_ALL)
SETTINGS_cts       = $(SETTINGS_ALL) LIBS_FF CLOCK_BUFFERS CLOCK_LAYERS CLOCK_ESTIMATE CLOCK_SLEW CLOCK_SINK_SLEW CLOCK_SKEW CLOCK_CLUSTER \
                     SETUP_MARGIN HOLD_MARGIN CASE_PORTS
SETTINGS_grt       = $(SETTINGS_ALL) LIBS_FF CLOCK_LAYERS SETUP_MARGIN HOLD_MARGIN CASE_PORTS \
                     ROUTING_LAYERS ROUTING_ADJUSTMENT
SETTINGS_drt       = $(SETTINGS_ALL) LIBS_FF CLOCK_LAYERS SETUP_MARGIN HOLD_MARGIN CASE_PORTS ROUTING_LAYERS FILL_CELLS ROUTED_SLEW
SETTINGS_vt_recover = $(SETTINGS_ALL) LIBS_FF SETUP_MARGIN CASE_PORTS VT_RECOVER_STEPS VT_RECOVER_SLEW
SETTINGS_gds       = $(SETTINGS_BASE) LEVEL_TOP MACRO_LEFS CELL_GDS GDS_ALLOW_EMPTY
SETTINGS_abstract  = $(SETTINGS_ALL) LIBS_TT LIBS_FF

# level hooks that a stage sources count into its stamp
hooks = $(wildcard $(foreach h,$(1),$(FLOW_DIR)/$(h)))

$(BUILD_DIR)/%.stamp: FORCE | $(BUILD_DIR)
	$(file > $@.settings,$(foreach v,$(SETTINGS_$*),$(v) = $($(v))$(newline)))
	@sha256sum $(INPUTS_$*) $(call hooks,$*.tcl) $@.settings | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define newline


endef

# a stage prints its name and leaves its wall time in STAGE.time
define run_stage
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); $(2) && echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD_DIR)/$(1).time
endef

$(BUILD_DIR):
	mkdir -p $@

# stages
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(call run_stage,synth,$(call run_synth,$(BUILD_DIR)/synth))

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call run_stage,floorplan,$(call run_pnr,$(BUILD_DIR)/floorplan,$(COMMON)/floorplan.tcl))

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(call run_stage,pdn,$(call run_pnr,$(BUILD_DIR)/pdn,$(COMMON)/pdn.tcl))

$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.stamp
	$(call run_stage,scan,$(call run_pnr,$(BUILD_DIR)/scan,$(COMMON)/scan_swap.tcl))

$(BUILD_DIR)/gplace.stamp: $(BUILD_DIR)/scan.odb
$(BUILD_DIR)/gplace.odb: $(BUILD_DIR)/gplace.stamp
	$(call run_stage,gplace,$(call run_pnr,$(BUILD_DIR)/gplace,$(COMMON)/gplace.tcl))

$(BUILD_DIR)/dplace.stamp: $(BUILD_DIR)/gplace.odb
$(BUILD_DIR)/dplace.odb: $(BUILD_DIR)/dplace.stamp
	$(call run_stage,dplace,$(call run_pnr,$(BUILD_DIR)/dplace,$(COMMON)/dplace.tcl))

$(BUILD_DIR)/timing.stamp: $(BUILD_DIR)/dplace.odb
$(BUILD_DIR)/timing.rpt: $(BUILD_DIR)/timing.stamp
	$(call run_stage,timing,$(call run_pnr,$(BUILD_DIR)/timing,$(COMMON)/report_timing.tcl))

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/dplace.odb
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(call run_stage,cts,$(call run_pnr,$(BUILD_DIR)/cts,$(COMMON)/cts.tcl))

$(BUILD_DIR)/grt.stamp: $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/grt.odb: $(BUILD_DIR)/grt.stamp
	$(call run_stage,grt,$(call run_pnr,$(BUILD_DIR)/grt,$(COMMON)/grt.tcl))

# the detailed route also writes drt.spef beside drt.odb
$(BUILD_DIR)/drt.stamp: $(BUILD_DIR)/grt.odb
$(BUILD_DIR)/drt.odb: $(BUILD_DIR)/drt.stamp
	$(call run_stage,drt,$(call run_pnr,$(BUILD_DIR)/drt,$(COMMON)/drt.tcl))

# threshold recovery
# SLVT cells go to LVT, most slack first, where their paths keep SETUP_MARGIN
# at SS and their output slew stays within VT_RECOVER_SLEW, the routed repair's
# target, or where it was. The clock network, the registers and the
# port paths keep their cells. The flavours share every pin shape, so the wires
# stay as routed. The stage writes final.odb, final.def, final.v, final.spef
# and final.rpt.
VT_RECOVER_STEPS = SL-L
VT_RECOVER_SLEW  = $(ROUTED_SLEW)
export VT_RECOVER_STEPS VT_RECOVER_SLEW

$(BUILD_DIR)/vt_recover.stamp: $(BUILD_DIR)/drt.odb
$(BUILD_DIR)/final.odb: $(BUILD_DIR)/vt_recover.stamp
	$(call run_stage,vt_recover,$(call run_pnr,$(BUILD_DIR)/vt_recover,$(COMMON)/vt_recover.tcl))

# GDS merge
# KLayout streams the final DEF with the platform's layer map and puts the
# kit's cell layouts under it as instances, then the hardened blocks' own GDS.
# The fakeram macros have no layout in the kit, so they stay empty cells, as in
# the kit's own flow.
GDS_TECH        = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS        = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
                  $(LEVEL_BLOCK_GDS)
GDS_ALLOW_EMPTY = fakeram.*

$(BUILD_DIR)/gds.stamp: $(BUILD_DIR)/final.odb
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/gds.stamp
	$(call run_stage,gds,klayout -zz -r $(COMMON)/merge_gds.py -rd def_file=$(BUILD_DIR)/final.def \
	  -rd top=$(LEVEL_TOP) -rd tech=$(GDS_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  -rd cells="$(CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	  > $(BUILD_DIR)/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/gds.log; exit 1; })

# one session a corner, so that no view takes another corner's delays
ABSTRACT_DIR = $(BUILD_DIR)/abstract
ABSTRACT_LIBS = $(foreach c,$(CORNERS),$(ABSTRACT_DIR)/$(LEVEL_TOP)_$(c).lib)

$(BUILD_DIR)/abstract.stamp: $(BUILD_DIR)/final.odb
$(ABSTRACT_DIR)/$(LEVEL_TOP).lef: $(BUILD_DIR)/abstract.stamp
	@mkdir -p $(ABSTRACT_DIR)
	$(call run_stage,abstract_lef,ABSTRACT_VIEW=lef $(call run_pnr,$(ABSTRACT_DIR)/lef,$(COMMON)/write_abstract.tcl))

$(ABSTRACT_DIR)/$(LEVEL_TOP)_%.lib: $(BUILD_DIR)/abstract.stamp
	@mkdir -p $(ABSTRACT_DIR)
	$(call run_stage,abstract_$*,ABSTRACT_VIEW=$* $(call run_pnr,$(ABSTRACT_DIR)/$*,$(COMMON)/write_abstract.tcl))

# targets
synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
pdn:       $(BUILD_DIR)/pdn.odb
scan:      $(BUILD_DIR)/scan.odb
gplace:    $(BUILD_DIR)/gplace.odb
dplace:    $(BUILD_DIR)/dplace.odb
cts:       $(BUILD_DIR)/cts.odb
grt:       $(BUILD_DIR)/grt.odb
drt:       $(BUILD_DIR)/drt.odb
vt_recover: $(BUILD_DIR)/final.odb
gds:       $(BUILD_DIR)/final.gds
STAGES = synth floorplan pdn scan gplace dplace timing
ROUTE_STAGES = cts grt drt vt_recover gds

place:     $(BUILD_DIR)/dplace.odb $(BUILD_DIR)/timing.rpt
	@cat $(BUILD_DIR)/timing.rpt
	@cat $(wildcard $(foreach s,$(STAGES),$(BUILD_DIR)/$(s).time))
route:     place $(BUILD_DIR)/final.gds
	@cat $(BUILD_DIR)/final.rpt $(BUILD_DIR)/vt_recover.rpt
	@cat $(wildcard $(foreach s,$(ROUTE_STAGES),$(BUILD_DIR)/$(s).time))
abstract:  $(ABSTRACT_DIR)/$(LEVEL_TOP).lef $(ABSTRACT_LIBS)

flow-all:
	$(MAKE) route abstract LEVEL=dmap_slice
	$(MAKE) place LEVEL=dmap_top

clean:
	rm -rf $(BUILD_DIR)

FORCE:

.PHONY: synth floorplan pdn scan gplace dplace cts grt drt vt_recover gds place route abstract flow-all clean FORCE

-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk
-include eco/eco.mk
-include handoff/handoff.mk
