# revision B: an ECO on each level's routed database
# The base folder holds the signed-off layout and the revision B folder gets
# the ECO's. With the default base folder the base flow's own rules rebuild the
# base first; any other base folder is taken as it stands.
ECO_BASE_DIR ?= build/$(LEVEL)
ECO_DIR      ?= build/$(LEVEL)_revb

# the top's ECO stands on revision B's slice, which lies beside its own folders
ECO_SLICE_BASE_DIR ?= $(dir $(ECO_BASE_DIR))dmap_slice
ECO_SLICE_DIR      ?= $(dir $(ECO_DIR))dmap_slice_revb

eco_default_base = $(filter $(abspath build/$(LEVEL)),$(abspath $(ECO_BASE_DIR)))
eco_base_goals_dmap_slice = $(BUILD_DIR)/final.odb abstract
eco_base_goals_dmap_top   = $(BUILD_DIR)/final.odb

# constraints
# Revision B's SDC is the base's with a hold uncertainty of 10 ps on every
# clock and a design slew limit of 90 ps. The clock-path limit stays.
ECO_HOLD_UNCERTAINTY = 10
ECO_MAX_TRANSITION   = 90
ECO_SDC_FUNC  = $(ECO_DIR)/$(LEVEL)_func.sdc
ECO_SDC_SHIFT = $(ECO_DIR)/$(LEVEL)_shift.sdc

$(ECO_DIR):
	mkdir -p $@

$(ECO_DIR)/$(LEVEL)_%.sdc: constraints/$(LEVEL)_%.sdc eco/revb_sdc.sh eco/eco.mk | $(ECO_DIR)
	eco/revb_sdc.sh $< $@ $(ECO_HOLD_UNCERTAINTY) $(ECO_MAX_TRANSITION)

# views and libraries
# The top reads revision B's slice views. The slice's LEF does not change.
eco_block_libs_dmap_top = $(ECO_SLICE_DIR)/abstract/dmap_slice_$(1).lib
eco_block_lefs_dmap_top = $(ECO_SLICE_DIR)/abstract/dmap_slice.lef
eco_block_gds_dmap_top  = $(ECO_SLICE_DIR)/final.gds
eco_libs = $(strip $(call cell_libs,$(1)) $(foreach m,$(LEVEL_MACROS),$(LIB_DIR)/$(m).lib) \
             $(call eco_block_libs_$(LEVEL),$(1)))
ECO_LIBS_SS = $(call eco_libs,SS)
ECO_LIBS_TT = $(call eco_libs,TT)
ECO_LIBS_FF = $(call eco_libs,FF)
ECO_MACRO_LEFS = $(foreach m,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) $(eco_block_lefs_$(LEVEL))
ECO_CELL_GDS   = $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
                 $(eco_block_gds_$(LEVEL))

# the round
# Slew and capacitance are repaired to 85 ps, 5 ps under the limit, because
# sign-off's extraction has read up to 4 ps more at a pin than the flow's.
# Hold is repaired to 5 ps over the new uncertainty, the 15 ps in all to which
# the base flow repaired, so that flat timing keeps its 5 ps. Setup is then
# recovered by sizing alone, a change of threshold flavor included, since the
# base's threshold recovery left its near-critical paths on LVT.
ECO_SLEW_TARGET   = 85
ECO_HOLD_MARGIN   = 5
ECO_SETUP_MARGIN  = 0
ECO_SETUP_MOVES   = size,vt_swap
ECO_MOVE_LIMIT    = 2
ECO_NEW_LIMIT_PCT = 3
# A wire that runs this many um beyond its pins is a detour, and gets a buffer
# where it turns.
ECO_DETOUR_REACH  = 3
ECO_DETOUR_BUFFER = BUFx6f_ASAP7_75t_L
# The routers may make way for the changed nets by moving wires that are
# there. The clock network's nets may grow by ECO_WIRE_GROWTH um at most, and
# the changed nets are bounded at the length of a detour; both are routed
# first.
ECO_WIRE_GROWTH   = 0.5
# the top's hold repair takes the kit's delay cells, as its base flow does
eco_free_cells_dmap_top = HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L
ECO_FREE_CELLS    = $(eco_free_cells_$(LEVEL))
# delay cell for the ends that hold repair leaves short
eco_hold_cell_dmap_slice = BUFx2_ASAP7_75t_R
eco_hold_cell_dmap_top   = HB1xp67_ASAP7_75t_R
ECO_HOLD_CELL     = $(eco_hold_cell_$(LEVEL))

ECO_INPUTS   = $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.spef $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) \
               eco/eco.tcl $(COMMON)/helpers.tcl $(COMMON)/closing.tcl $(PNR_HOOKS) $(STAMP_COMMON) \
               $(ECO_LIBS_SS) $(ECO_LIBS_FF) $(EXTRACTION_RULES)
ECO_SETTINGS = LEVEL LEVEL_TOP VTS DONT_USE TOOL_VERSIONS CASE_PORTS ROUTING_LAYERS CLOCK_LAYERS FILL_CELLS \
               ECO_SLEW_TARGET ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SETUP_MOVES ECO_MOVE_LIMIT ECO_NEW_LIMIT_PCT ECO_DETOUR_REACH ECO_DETOUR_BUFFER ECO_WIRE_GROWTH \
               ECO_FREE_CELLS ECO_HOLD_CELL ECO_ROUNDS ECO_THREADS ECO_LIBS_SS ECO_LIBS_FF
eco_env = ECO_START=$(ECO_DIR)/eco_start.txt SDC_FUNC=$(ECO_SDC_FUNC) SDC_SHIFT=$(ECO_SDC_SHIFT) \
          LIBS_SS="$(ECO_LIBS_SS)" LIBS_TT="$(ECO_LIBS_TT)" LIBS_FF="$(ECO_LIBS_FF)" \
          ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
          ECO_SETUP_MOVES="$(ECO_SETUP_MOVES)" ECO_MOVE_LIMIT=$(ECO_MOVE_LIMIT) ECO_NEW_LIMIT_PCT=$(ECO_NEW_LIMIT_PCT) ECO_DETOUR_REACH=$(ECO_DETOUR_REACH) ECO_DETOUR_BUFFER=$(ECO_DETOUR_BUFFER) \
          ECO_WIRE_GROWTH=$(ECO_WIRE_GROWTH) \
          ECO_FREE_CELLS="$(ECO_FREE_CELLS)" ECO_HOLD_CELL=$(ECO_HOLD_CELL)

# The base is rebuilt by its own flow, in a make of its own, since the slice's
# settings follow its synthesis only under the flow's goals. The top also
# needs revision B's slice views and GDS.
eco-base:
	$(if $(eco_default_base),$(MAKE) $(eco_base_goals_$(LEVEL)) LEVEL=$(LEVEL))
	$(if $(filter dmap_top,$(LEVEL)),$(MAKE) eco eco-abstract LEVEL=dmap_slice \
	  ECO_BASE_DIR=$(ECO_SLICE_BASE_DIR) ECO_DIR=$(ECO_SLICE_DIR))

$(ECO_DIR)/eco.stamp: FORCE $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT) | eco-base $(ECO_DIR)
	$(file > $@.settings,$(foreach v,$(ECO_SETTINGS),$(v) = $($(v))$(newline)))
	@sha256sum $(ECO_INPUTS) $@.settings | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Rounds run one after the other, each on the last one's routed database and
# extraction, until a round meets every limit or ECO_ROUNDS have run. A round
# whose misses do not fall is stopped, and the round before it stands.
ECO_ROUNDS  = 6
# The router's result depends on its thread count, and the band above the
# variance SRAMs turns small differences into picoseconds, so the rounds run
# at a count of their own whatever THREADS is.
ECO_THREADS = 4
ECO_RESULTS = final.odb final.def final.v final.spef eco.rpt eco_paths.rpt eco_steps.rpt

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.stamp
	@echo "$(LEVEL): revision B ECO"
	@rm -f $(ECO_DIR)/eco_start.txt; input=$(ECO_BASE_DIR); start=$$(date +%s); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  output=$(ECO_DIR)/round$$round; rm -rf $$output; mkdir -p $$output; \
	  $(eco_env) ECO_IN=$$input ECO_OUT=$$output $(call run_pnr,$$output/eco,eco/eco.tcl,$(ECO_THREADS)); \
	  verdict=$$(awk '$$1 == "verdict" { print $$2 }' $$output/eco.rpt); \
	  echo "round $$round: $$verdict, misses $$(awk '$$1 == "misses" { print $$2 }' $$output/eco.rpt)"; \
	  [ "$$verdict" = not_converging ] && break; \
	  input=$$output; [ "$$verdict" = met ] && break; \
	done; \
	[ $$input != $(ECO_BASE_DIR) ] || { echo "$(LEVEL): the first round did not converge"; exit 1; }; \
	for file in $(ECO_RESULTS); do cp $$input/$$file $(ECO_DIR)/$$file.new && mv $(ECO_DIR)/$$file.new $(ECO_DIR)/$$file; done; \
	echo "eco $$(( $$(date +%s) - start )) s, $$(basename $$input)" > $(ECO_DIR)/eco.time

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(COMMON)/merge_gds.py $(ECO_CELL_GDS)
	@echo "$(LEVEL): revision B GDS"
	@klayout -zz -r $(COMMON)/merge_gds.py -rd def_file=$(ECO_DIR)/final.def \
	  -rd top=$(LEVEL_TOP) -rd tech=$(GDS_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(ECO_MACRO_LEFS)" \
	  -rd cells="$(ECO_CELL_GDS)" -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ \
	  > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# abstract views
# One session a corner, from revision B's SDC. The LEF must equal the base's
# but for its comment lines, because the ECO keeps pins, outline and grid.
ECO_ABSTRACT = $(ECO_DIR)/abstract

$(ECO_ABSTRACT)/$(LEVEL_TOP).lef: $(ECO_DIR)/final.odb $(COMMON)/write_abstract.tcl eco/same_lef.sh
	@mkdir -p $(ECO_ABSTRACT)
	@echo "$(LEVEL): revision B LEF"
	@BUILD_DIR=$(ECO_DIR) ABSTRACT_VIEW=lef $(call run_pnr,$(ECO_ABSTRACT)/lef,$(COMMON)/write_abstract.tcl)
	@eco/same_lef.sh $(ECO_BASE_DIR)/abstract/$(LEVEL_TOP).lef $@ || { mv $@ $@.differs; exit 1; }

$(ECO_ABSTRACT)/$(LEVEL_TOP)_%.lib: $(ECO_DIR)/final.odb $(ECO_SDC_FUNC) $(COMMON)/write_abstract.tcl
	@mkdir -p $(ECO_ABSTRACT)
	@echo "$(LEVEL): revision B Liberty at $*"
	@BUILD_DIR=$(ECO_DIR) SDC_FUNC=$(ECO_SDC_FUNC) LIBS_$*="$(ECO_LIBS_$*)" ABSTRACT_VIEW=$* \
	  $(call run_pnr,$(ECO_ABSTRACT)/$*,$(COMMON)/write_abstract.tcl)

# targets
eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	@cat $(ECO_DIR)/eco.rpt
eco-sdc: $(ECO_SDC_FUNC) $(ECO_SDC_SHIFT)
eco-abstract: $(ECO_ABSTRACT)/$(LEVEL_TOP).lef $(foreach c,$(CORNERS),$(ECO_ABSTRACT)/$(LEVEL_TOP)_$(c).lib)

# equivalence of revision B's netlist to the RTL, by the project's own check
eco-equiv: $(ECO_DIR)/final.odb
	$(MAKE) equiv LEVEL=$(LEVEL) BUILD_DIR=$(ECO_BASE_DIR) EQUIV_DB=$(abspath $(ECO_DIR)/final.odb) EQUIV_DIR=$(ECO_DIR)/equiv

eco-clean:
	rm -rf $(ECO_DIR)

.PHONY: eco eco-base eco-sdc eco-abstract eco-equiv eco-clean
