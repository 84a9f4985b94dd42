# floorplan and scan targets of a placed level
CHECK_DEF ?= $(BUILD_DIR)/dplace.def

CHECK_NETLIST ?= $(BUILD_DIR)/synth.v

check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) openroad -no_init -no_splash -exit checks/floorplan.tcl

# The check must fail on a layout that breaks a rule: here one SRAM turned on
# its side, and at the slice a netlist whose flops are all of the largest size.
check-floorplan-bad: $(CHECK_DEF)
	@mkdir -p $(BUILD_DIR)/check_bad
	awk '!done && / fakeram[_0-9a-z]+ \+ (PLACED|FIXED) / { sub(/\) F?N ;/, ") E ;"); done = 1 } { print }' \
	  $(CHECK_DEF) > $(BUILD_DIR)/check_bad/rotated.def
	@if CHECK_DEF=$(BUILD_DIR)/check_bad/rotated.def CHECK_NETLIST=$(CHECK_NETLIST) openroad -no_init -no_splash -exit checks/floorplan.tcl \
	    > $(BUILD_DIR)/check_bad/rotated.log 2>&1; then \
	  echo "the floorplan check passed a rotated SRAM"; exit 1; \
	elif grep -q '^FAIL .*orientation' $(BUILD_DIR)/check_bad/rotated.log; then \
	  grep '^FAIL' $(BUILD_DIR)/check_bad/rotated.log; echo "the floorplan check fails on a rotated SRAM, as it must"; \
	else \
	  tail -5 $(BUILD_DIR)/check_bad/rotated.log; echo "the floorplan check stopped for another reason"; exit 1; \
	fi
ifeq ($(LEVEL),dmap_slice)
	sed -E 's/^( *)DFFHQNx[12]_ASAP7_75t_/\1DFFHQNx3_ASAP7_75t_/' $(CHECK_NETLIST) > $(BUILD_DIR)/check_bad/grown.v
	@if CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(BUILD_DIR)/check_bad/grown.v openroad -no_init -no_splash -exit checks/floorplan.tcl \
	    > $(BUILD_DIR)/check_bad/grown.log 2>&1; then \
	  echo "the floorplan check passed a grown netlist"; exit 1; \
	elif grep -q '^FAIL .*starting utilization' $(BUILD_DIR)/check_bad/grown.log; then \
	  grep '^FAIL' $(BUILD_DIR)/check_bad/grown.log; echo "the floorplan check fails on a grown netlist, as it must"; \
	else \
	  tail -5 $(BUILD_DIR)/check_bad/grown.log; echo "the floorplan check stopped for another reason"; exit 1; \
	fi
endif

.PHONY: check-floorplan check-floorplan-bad

# Placed worst slack at SS in func, with ideal clocks, must not be negative
# unless signoff/pending lists it under placed-slack-LEVEL. The landing test
# judges slack after routing instead, since both levels route and setup is
# repaired after the clock tree.
check-placed-slack: $(BUILD_DIR)/timing.rpt
	@wns=$$(awk '$$1 == "setup_wns_ps" { print $$2 }' $(BUILD_DIR)/timing.rpt); \
	test -n "$$wns" || { echo "no setup_wns_ps in $(BUILD_DIR)/timing.rpt"; exit 1; }; \
	if awk -v w=$$wns 'BEGIN { exit !(w < 0) }'; then \
	  if grep -q '^placed-slack-$(LEVEL)\b' signoff/pending; then \
	    echo "$(LEVEL): placed setup WNS $$wns ps, listed in signoff/pending"; \
	  else \
	    echo "$(LEVEL): placed setup WNS $$wns ps, not listed in signoff/pending"; exit 1; \
	  fi; \
	else \
	  echo "$(LEVEL): placed setup WNS $$wns ps"; \
	fi

.PHONY: check-placed-slack

# picture of a level
# PICTURE_KIND=layout draws the cells, SRAMs, hardened blocks and keep-out of
# the layout, and floorplan adds rows, placement blockages and pins. At the top
# the slices' SRAMs come from the slice's own DEF, since its abstract has none.
PICTURE_KIND   ?= layout
PICTURE_DEF    ?= $(CHECK_DEF)
PICTURE_PNG    ?= $(BUILD_DIR)/$(PICTURE_KIND).png
PICTURE_WIDTH  ?= 800
PICTURE_BLOCKS  = $(basename $(notdir $(LEVEL_BLOCK_LEFS)))
ifeq ($(LEVEL),dmap_top)
PICTURE_BLOCK_DEF  ?= build/dmap_slice/final.def
PICTURE_BLOCK_LEFS ?= $(filter-out $(MACRO_LEFS),$(foreach macro,$(call slice_setting,LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef))
endif

# The picture is drawn in the GUI, offscreen, because display controls and
# highlights do nothing without it.
picture: $(PICTURE_DEF) $(PICTURE_BLOCK_DEF)
	PICTURE_KIND=$(PICTURE_KIND) PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(PICTURE_PNG) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  PICTURE_BLOCKS="$(PICTURE_BLOCKS)" PICTURE_BLOCK_DEF=$(PICTURE_BLOCK_DEF) PICTURE_BLOCK_LEFS="$(PICTURE_BLOCK_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit checks/picture.tcl \
	  > $(BUILD_DIR)/picture.log 2>&1 || { tail -5 $(BUILD_DIR)/picture.log; exit 1; }
	@echo "wrote $(PICTURE_PNG)"

.PHONY: picture

# the landing test
CI_FUNCTION = lock,design,bench,mutants,coverage
CI_SIGNOFF  = build/signoff

ci:
	python3 -m pytest -q tests/test_model.py tests/test_revb_limits.py tests/test_verdicts.py
	signoff run signoff/dmap_slice.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_SIGNOFF)/ci_slice_function
	signoff run signoff/dmap_top.toml --only $(CI_FUNCTION) -j $(THREADS) --out $(CI_SIGNOFF)/ci_top_function
	$(MAKE) place abstract LEVEL=dmap_slice
	$(MAKE) check-floorplan check-floorplan-bad LEVEL=dmap_slice
	signoff run signoff/dmap_slice.toml --early build/dmap_slice/dplace.def -j $(THREADS) --out $(CI_SIGNOFF)/ci_slice_early
	$(MAKE) route abstract LEVEL=dmap_slice
	$(MAKE) check-routed LEVEL=dmap_slice
	$(MAKE) equiv LEVEL=dmap_slice EQUIV_DB=build/dmap_slice/final.odb
	$(MAKE) place LEVEL=dmap_top
	$(MAKE) check-floorplan LEVEL=dmap_top
	signoff run signoff/dmap_top.toml --early build/dmap_top/dplace.def -j $(THREADS) --out $(CI_SIGNOFF)/ci_top_early
	$(MAKE) route LEVEL=dmap_top
	$(MAKE) check-routed LEVEL=dmap_top
	$(MAKE) equiv LEVEL=dmap_top EQUIV_DB=build/dmap_top/final.odb

.PHONY: ci

-include checks/own.mk
-include checks/revb.mk

# A routed level has no router DRC marker, no unrouted net and no negative
# slack in any mode and corner of the route report, unless signoff/pending
# lists routed-drc-LEVEL or routed-slack-LEVEL.
ROUTE_REPORT ?= $(BUILD_DIR)/final.rpt
ROUTED_DEF   ?= $(BUILD_DIR)/final.def

check-routed: $(ROUTE_REPORT) $(ROUTED_DEF)
	CHECK_DEF=$(ROUTED_DEF) openroad -no_init -no_splash -exit checks/routed.tcl
	@drc=$$(awk '$$1 == "drc_violations" { print $$2 }' $(ROUTE_REPORT)); \
	test -n "$$drc" || { echo "no drc_violations in $(ROUTE_REPORT)"; exit 1; }; \
	if [ "$$drc" != 0 ]; then \
	  if grep -q '^routed-drc-$(LEVEL)\b' signoff/pending; then echo "$(LEVEL): $$drc router DRC markers, listed in signoff/pending"; \
	  else echo "$(LEVEL): $$drc router DRC markers, not listed in signoff/pending"; exit 1; fi; \
	else echo "$(LEVEL): no router DRC marker"; fi
	@negative=$$(awk '$$1 ~ /_(setup|hold)_ps$$/ && $$2 < 0 { printf "%s %s ", $$1, $$2 }' $(ROUTE_REPORT)); \
	count=$$(awk '$$1 ~ /_(setup|hold)_ps$$/' $(ROUTE_REPORT) | wc -l); \
	test $$count -gt 0 || { echo "no slack lines in $(ROUTE_REPORT)"; exit 1; }; \
	if [ -n "$$negative" ]; then \
	  if grep -q '^routed-slack-$(LEVEL)\b' signoff/pending; then echo "$(LEVEL): negative slack $$negative, listed in signoff/pending"; \
	  else echo "$(LEVEL): negative slack $$negative, not listed in signoff/pending"; exit 1; fi; \
	else echo "$(LEVEL): $$count slack figures, none negative"; fi

.PHONY: check-routed

# Every level of each revision from its sources to GDS, the sign-off command on
# each, and the project's own checks. Revision B is the ECO on the base's routed
# layouts, with the ECO check and the equivalence of its netlists to the RTL.
# It runs outside the landing test; a failure in any step is the next work.
# RECORD=1 writes the runs' figures to runs/signoff.csv. SIGNOFF_REVISIONS=base
# leaves revision B out; SIGNOFF_REVISIONS=revb still builds the base layouts,
# on which revision B's ECO runs, but judges revision B alone.
OWN_CHECKS        = check-floorplan check-routed check-vt check-hold-buffers check-clock-slew check-scan-shift
SIGNOFF_REVISIONS = base revb
signoff_base = $(filter base,$(SIGNOFF_REVISIONS))
signoff_levels = $(if $(signoff_base),dmap_slice dmap_top) $(if $(filter revb,$(SIGNOFF_REVISIONS)),dmap_slice_revb dmap_top_revb)

# The sign-off command exits 0 on SIGNOFF OPEN, so each level's verdict is read
# from its report, and the design counts as signed off only when every level
# built ends in SIGNOFF PASS and every own check passed.
signoff:
	@failed=""; \
	rm -f $(foreach name,$(signoff_levels),build/signoff/$(name)/report.json); \
	$(MAKE) route abstract LEVEL=dmap_slice || exit 1; \
	if [ -n "$(signoff_base)" ]; then \
	  $(MAKE) -k $(OWN_CHECKS) LEVEL=dmap_slice || failed="$$failed slice-own-checks"; \
	  signoff run signoff/dmap_slice.toml -j $(THREADS) $(if $(RECORD),--record) || failed="$$failed slice-signoff"; \
	fi; \
	$(MAKE) route LEVEL=dmap_top || exit 1; \
	if [ -n "$(signoff_base)" ]; then \
	  $(MAKE) -k $(OWN_CHECKS) check-reset-outputs check-flat-timing LEVEL=dmap_top || failed="$$failed top-own-checks"; \
	  signoff run signoff/dmap_top.toml -j $(THREADS) $(if $(RECORD),--record) || failed="$$failed top-signoff"; \
	fi; \
	if [ -n "$(filter revb,$(SIGNOFF_REVISIONS))" ]; then \
	  $(MAKE) eco eco-abstract LEVEL=dmap_slice || exit 1; \
	  $(MAKE) -k check-eco own-checks-revb eco-equiv LEVEL=dmap_slice || failed="$$failed slice-revb-own-checks"; \
	  signoff run signoff/dmap_slice_revb.toml -j $(THREADS) $(if $(RECORD),--record) || failed="$$failed slice-revb-signoff"; \
	  $(MAKE) eco LEVEL=dmap_top || exit 1; \
	  $(MAKE) -k check-eco own-checks-revb eco-equiv LEVEL=dmap_top || failed="$$failed top-revb-own-checks"; \
	  signoff run signoff/dmap_top_revb.toml -j $(THREADS) $(if $(RECORD),--record) || failed="$$failed top-revb-signoff"; \
	fi; \
	echo "make signoff: verdict of each level"; \
	python3 checks/verdicts.py $(foreach name,$(signoff_levels),build/signoff/$(name)) || failed="$$failed verdicts"; \
	if [ -n "$$failed" ]; then echo "make signoff: not signed off, failed:$$failed"; exit 1; fi; \
	echo "make signoff: signed off, every level of $(SIGNOFF_REVISIONS) in SIGNOFF PASS and every own check passed"

.PHONY: signoff
