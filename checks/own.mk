# the project's own checks of a level's newest layout

# Newest layout: the DEF of the furthest stage whose database is no older than
# those of the stages before it, so that a layout left from an earlier run is
# not taken while the flow runs again. The detailed route's database is final.
own_order  = $(filter-out synth timing gds,$(STAGES) $(subst drt,final,$(ROUTE_STAGES)))
newest_def = $(shell dir=$(1); last=; name=dplace; \
               for stage in $(own_order); do \
                 file=$$dir/$$stage.odb; [ -e $$file ] || file=$$dir/$$stage.def; [ -e $$file ] || continue; \
                 [ -z "$$last" ] || [ ! $$file -ot $$last ] || break; last=$$file; name=$$stage; \
               done; echo $$dir/$$name.def)

OWN_BUILD ?= $(BUILD_DIR)
OWN_DEF   ?= $(call newest_def,$(OWN_BUILD))
OWN_SPEF  ?= $(wildcard $(basename $(OWN_DEF)).spef)
OWN_DIR   ?= $(OWN_BUILD)/own
OWN_SEED  ?= 1

# constraints of the checks that read one, the level's own unless OWN_SDC_DIR names another folder
OWN_SDC_DIR   ?=
OWN_SDC_FUNC  ?= $(if $(OWN_SDC_DIR),$(OWN_SDC_DIR)/$(LEVEL)_func.sdc,$(SDC_FUNC))
OWN_SDC_SHIFT ?= $(if $(OWN_SDC_DIR),$(OWN_SDC_DIR)/$(LEVEL)_shift.sdc,$(SDC_SHIFT))

# the slices that the top's scan chains and flat timing run through
OWN_SLICE_BUILD ?= build/dmap_slice
OWN_SLICE_DEF   ?= $(call newest_def,$(OWN_SLICE_BUILD))
OWN_SLICE_SPEF  ?= $(wildcard $(basename $(OWN_SLICE_DEF)).spef)
OWN_TOP_BUILD   ?= build/dmap_top

# the slice's own constraints, whose derates on its SRAMs flat timing sets on the slices
OWN_SLICE_SDC_DIR   ?= $(if $(OWN_SDC_DIR),$(OWN_SLICE_BUILD),constraints)
OWN_SLICE_SDC_FUNC  ?= $(OWN_SLICE_SDC_DIR)/dmap_slice_func.sdc
OWN_SLICE_SDC_SHIFT ?= $(OWN_SLICE_SDC_DIR)/dmap_slice_shift.sdc

OWN_CORNERS = SS TT FF
OWN_MODES   = func shift
FLAT_CORNERS = SS FF

SLVT_LIMIT_PCT        = 25
HOLD_BUFFER_LIMIT_PCT = 7
CLOCK_SLEW_LIMIT_PS   = 90
# the router's hold repair names its buffers hold<N>
HOLD_BUFFER_NAMES     = ^hold[0-9]+$$

own_openroad = openroad -no_init -no_splash -threads $(THREADS) -exit
own_run      = checks/run_check.sh

# Sessions of one check, one a corner and mode, each in a fresh session; the
# check passes when every session passes.
# $(1) check, $(2) corners, $(3) modes, $(4) command with its settings
define own_sessions
	@mkdir -p $(OWN_DIR); passed=0; failed=0; \
	for corner in $(2); do for mode in $(3); do \
	  if CHECK_CORNER=$$corner CHECK_MODE=$$mode $(own_run) "$(1) $$corner $$mode" \
	      $(OWN_DIR)/$(1)_$${corner}_$$mode.log $(4); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; done; \
	echo "$(1): $$passed passed, $$failed failed"; test $$failed -eq 0
endef

# A bad input must fail its check on the rule that it breaks.
# $(1) check, $(2) what is bad, $(3) the failing line, $(4) command
define own_expect_failure
	@if $(4) > $(OWN_DIR)/bad/$(1).log 2>&1; then \
	  cat $(OWN_DIR)/bad/$(1).log; echo "$(1) passed $(2)"; exit 1; \
	elif grep -q '$(3)' $(OWN_DIR)/bad/$(1).log; then \
	  grep -E '^FAIL|: [0-9]+ passed' $(OWN_DIR)/bad/$(1).log | tail -5; echo "$(1) fails on $(2), as it must"; \
	else \
	  tail -5 $(OWN_DIR)/bad/$(1).log; echo "$(1) stopped on $(2) for another reason"; exit 1; \
	fi
endef

# threshold flavours
check-vt:
	@mkdir -p $(OWN_DIR)
	@CHECK_DEF=$(OWN_DEF) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(own_run) check-vt $(OWN_DIR)/vt.log $(own_openroad) checks/vt_share.tcl

check-vt-bad:
	@mkdir -p $(OWN_DIR)/bad
	@awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	  on && $$1 == "-" && $$3 !~ /^TAPCELL/ { sub(/_ASAP7_75t_R /, "_ASAP7_75t_SL ") } { print }' \
	  $(OWN_DEF) > $(OWN_DIR)/bad/slvt.def
	$(call own_expect_failure,check-vt,a layout with every RVT cell made SLVT,^FAIL  SLVT share, \
	  $(MAKE) --no-print-directory check-vt OWN_DEF=$(OWN_DIR)/bad/slvt.def OWN_DIR=$(OWN_DIR)/bad)

# hold buffers
check-hold-buffers:
	@mkdir -p $(OWN_DIR)
	@CHECK_DEF=$(OWN_DEF) HOLD_BUFFER_LIMIT_PCT=$(HOLD_BUFFER_LIMIT_PCT) HOLD_BUFFER_NAMES='$(HOLD_BUFFER_NAMES)' \
	  $(own_run) check-hold-buffers $(OWN_DIR)/hold_buffers.log $(own_openroad) checks/hold_buffers.tcl

# a hold buffer placed beside every standard cell
check-hold-buffers-bad:
	@mkdir -p $(OWN_DIR)/bad
	@awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	  on && $$1 == "-" && $$3 ~ /_ASAP7_75t_/ && $$3 !~ /^TAPCELL/ { \
	    if (FNR == NR) { added++; next } \
	    line = $$0; sub(/^ *- [^ ]+ [^ ]+/, "    - hold" (++count) " BUFx2_ASAP7_75t_R", line); print line } \
	  FNR == NR { next } \
	  /^COMPONENTS/ { $$2 += added } { print }' \
	  $(OWN_DEF) $(OWN_DEF) > $(OWN_DIR)/bad/hold.def
	$(call own_expect_failure,check-hold-buffers,a layout with a hold buffer beside every cell,^FAIL  hold buffer area, \
	  $(MAKE) --no-print-directory check-hold-buffers OWN_DEF=$(OWN_DIR)/bad/hold.def OWN_DIR=$(OWN_DIR)/bad)

# slew at every pin of the clock tree, and clock arrival at the port registers
check-clock-slew:
	$(call own_sessions,check-clock-slew,$(OWN_CORNERS),$(OWN_MODES), \
	  env CHECK_DEF=$(OWN_DEF) CHECK_SPEF=$(OWN_SPEF) CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) \
	    SDC_FUNC=$(OWN_SDC_FUNC) SDC_SHIFT=$(OWN_SDC_SHIFT) \
	  $(own_openroad) checks/clock_slew.tcl)

# every buffer and inverter at its weakest, at SS in func
check-clock-slew-bad:
	@mkdir -p $(OWN_DIR)/bad
	@awk '/^COMPONENTS/ { on = 1 } /^END COMPONENTS/ { on = 0 } \
	  on && $$1 == "-" { sub(/ BUF[A-Za-z0-9]+_ASAP7_75t_/, " BUFx2_ASAP7_75t_"); sub(/ INV[A-Za-z0-9]+_ASAP7_75t_/, " INVx2_ASAP7_75t_") } \
	  { print }' $(OWN_DEF) > $(OWN_DIR)/bad/weak_tree.def
	$(call own_expect_failure,check-clock-slew,a tree of the weakest buffers,^FAIL  clock-path slew, \
	  $(MAKE) --no-print-directory check-clock-slew OWN_DEF=$(OWN_DIR)/bad/weak_tree.def OWN_SPEF=$(OWN_SPEF) \
	    OWN_DIR=$(OWN_DIR)/bad OWN_CORNERS=SS OWN_MODES=func)

# netlist, scan chains and, with OWN_ESTIMATE=1, estimated wires of a level's layout
own-netlist:
	@mkdir -p $(OWN_DIR)
	@CHECK_DEF=$(OWN_DEF) NETLIST_DIR=$(OWN_DIR)/netlist NETLIST_SPEF=$(if $(OWN_ESTIMATE),$(OWN_DIR)/netlist/estimated.spef) \
	  $(own_openroad) checks/level_netlist.tcl > $(OWN_DIR)/netlist.log 2>&1 \
	  || { grep -v -E '^\[(INFO|WARNING) ' $(OWN_DIR)/netlist.log | tail -5; \
	       printf 'FAIL  %-30s %s\n' "cannot run" "no netlist of $(LEVEL) from $(OWN_DEF)"; exit 1; }

own_slice_netlist = $(MAKE) --no-print-directory own-netlist LEVEL=dmap_slice BUILD_DIR=$(OWN_SLICE_BUILD) \
                      OWN_DEF=$(OWN_SLICE_DEF) OWN_DIR=$(OWN_DIR)/dmap_slice

# Wires of a routed level, extracted from its DEF by the kit's rules in the open
# timer, as sign-off extracts them. On signoff-3's layouts the router's own SPEF
# gave the slice's SRAM paths up to 3.5 ps more setup slack than that extraction.
own-extract:
	@mkdir -p $(OWN_DIR)/netlist
	@CHECK_DEF=$(OWN_DEF) EXTRACT_SPEF=$(OWN_DIR)/netlist/extracted.spef \
	  $(own_openroad) checks/flat_extract.tcl > $(OWN_DIR)/extract.log 2>&1 \
	  || { grep -v -E '^\[(INFO|WARNING) ' $(OWN_DIR)/extract.log | tail -5; \
	       printf 'FAIL  %-30s %s\n' "cannot run" "no extraction of $(LEVEL) from $(OWN_DEF)"; exit 1; }

own_slice_extract = $(MAKE) --no-print-directory own-extract LEVEL=dmap_slice BUILD_DIR=$(OWN_SLICE_BUILD) \
                      OWN_DEF=$(OWN_SLICE_DEF) OWN_DIR=$(OWN_DIR)/dmap_slice

# a check whose netlist cannot be written closes with its count all the same
own_closing = || { echo "$(1): 0 passed, 1 failed"; exit 1; }

# scan shift through every chain
OWN_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MEMORIES  = $(sort $(wildcard sim/*.v))
OWN_NETLIST  ?= $(OWN_DIR)/netlist/netlist.v
scan_clock_dmap_slice = clk
scan_clock_dmap_top   = scan_clk
scan_held_dmap_slice  = scan_en=1 rst_n=1
scan_held_dmap_top    = scan_en=1 test_mode=1 rst_n=1
scan_blocks_dmap_top  = --block dmap_slice=$(OWN_DIR)/dmap_slice/netlist/netlist.v,$(OWN_DIR)/dmap_slice/netlist/chains.txt

check-scan-shift:
	@$(MAKE) --no-print-directory own-netlist $(call own_closing,check-scan-shift)
	@$(if $(scan_blocks_$(LEVEL)),$(own_slice_netlist) $(call own_closing,check-scan-shift))
	@$(own_run) check-scan-shift $(OWN_DIR)/scan_shift.log \
	  python3 checks/scan_shift.py --top $(TOP) --netlist $(OWN_NETLIST) --chains $(OWN_DIR)/netlist/chains.txt \
	    $(scan_blocks_$(LEVEL)) --memories $(OWN_MEMORIES) --cells $(OWN_KIT_CELLS) \
	    --clock $(scan_clock_$(LEVEL)) --hold $(scan_held_$(LEVEL)) \
	    --work $(OWN_DIR)/scan_shift --threads $(THREADS) --seed $(OWN_SEED)

# one SI of the netlist taken from another flop's scan input
check-scan-shift-bad:
	@$(MAKE) --no-print-directory own-netlist
	@mkdir -p $(OWN_DIR)/bad
	@count=$$(grep -c '\.SI(' $(OWN_DIR)/netlist/netlist.v); \
	  si=$$(grep -o '\.SI([^)]*)' $(OWN_DIR)/netlist/netlist.v | sed -n $$((2 * count / 3))p); \
	  awk -v si="$$si" -v flop=$$((count / 3)) '/\.SI\(/ && ++count == flop { sub(/\.SI\([^)]*\)/, si) } { print }' \
	    $(OWN_DIR)/netlist/netlist.v > $(OWN_DIR)/bad/broken_chain.v
	$(call own_expect_failure,check-scan-shift,a netlist with one SI reconnected,^FAIL  scan shift, \
	  $(MAKE) --no-print-directory check-scan-shift OWN_NETLIST=$(OWN_DIR)/bad/broken_chain.v)

# four-state simulation of the top's RTL from reset, with the memories unknown
RESET_BENCH = tests/reset_outputs/tb_reset_outputs.sv
RESET_TOP   = tb_reset_outputs
reset_files = $(filter-out rtl/dmap_top.v,$(sort $(wildcard rtl/*.v))) $(1) $(OWN_MEMORIES) \
              $(OWN_KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
              $(OWN_KIT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
              $(OWN_KIT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(RESET_BENCH)

check-reset-outputs:
	@mkdir -p $(OWN_DIR)
	@printf '%s\n' $(call reset_files,rtl/dmap_top.v) > $(OWN_DIR)/reset_files.f
	@$(own_run) check-reset-outputs $(OWN_DIR)/reset_outputs.log \
	  $(call run_bench_sim,$(OWN_DIR)/reset_files.f,$(RESET_TOP),$(OWN_SEED))

# a copy of the top whose s_fb_tready is left undriven
check-reset-outputs-bad:
	@mkdir -p $(OWN_DIR)/bad
	@sed 's/^\( *\.s_fb_tready *\)(s_fb_tready)/\1()/' rtl/dmap_top.v > $(OWN_DIR)/bad/dmap_top.v
	@printf '%s\n' $(call reset_files,$(OWN_DIR)/bad/dmap_top.v) > $(OWN_DIR)/bad/reset_files.f
	$(call own_expect_failure,check-reset-outputs,a top with s_fb_tready undriven,^FAIL  s_fb_tready, \
	  $(own_run) check-reset-outputs $(OWN_DIR)/bad/reset_outputs.log \
	    $(call run_bench_sim,$(OWN_DIR)/bad/reset_files.f,$(RESET_TOP),$(OWN_SEED)))

# setup and hold across both levels, the slices as netlists
ifeq ($(LEVEL),dmap_top)
flat_spef       = $(if $(1),$(2)/netlist/extracted.spef,$(2)/netlist/estimated.spef)
flat_estimated  = $(if $(OWN_SPEF),,top )$(if $(OWN_SLICE_SPEF),,slice)

# the slice's clock port, held at 0 while the SDC is read
FLAT_BLOCK_CLOCK = clk

check-flat-timing:
	@$(MAKE) --no-print-directory own-netlist OWN_ESTIMATE=$(if $(OWN_SPEF),,1) $(call own_closing,check-flat-timing)
	@$(if $(OWN_SPEF),$(MAKE) --no-print-directory own-extract $(call own_closing,check-flat-timing))
	@$(own_slice_netlist) OWN_SPEF=$(OWN_SLICE_SPEF) OWN_ESTIMATE=$(if $(OWN_SLICE_SPEF),,1) \
	  $(call own_closing,check-flat-timing)
	@$(if $(OWN_SLICE_SPEF),$(own_slice_extract) $(call own_closing,check-flat-timing))
	@top=$$(awk '{ print $$2 }' $(OWN_DIR)/netlist/clock_tree.txt); \
	  slice=$$(awk '{ print $$2 }' $(OWN_DIR)/dmap_slice/netlist/clock_tree.txt); \
	  clocks=$$([ "$$top" -gt 0 ] && [ "$$slice" -gt 0 ] && echo propagated || echo ideal); \
	  [ $$clocks = ideal ] && echo "ideal clocks: no clock tree yet ($$top clock pins behind a tree at the top, $$slice in the slice)"; \
	  estimated="$(strip $(flat_estimated))"; \
	  [ -n "$$estimated" ] && echo "estimated wires ($$estimated): no SPEF beside the layout"; \
	  echo "layouts $(OWN_DEF) and $(OWN_SLICE_DEF)"; \
	  $(MAKE) --no-print-directory own-flat-sessions FLAT_CLOCKS=$$clocks \
	    FLAT_PARASITICS="$(if $(flat_estimated),estimated from the placement ($(strip $(flat_estimated))),extracted from both layouts as in sign-off)"

own-flat-sessions:
	$(call own_sessions,check-flat-timing,$(FLAT_CORNERS),$(OWN_MODES), \
	  env FLAT_TOP_NETLIST=$(OWN_NETLIST) FLAT_TOP_SPEF=$(call flat_spef,$(OWN_SPEF),$(OWN_DIR)) \
	    FLAT_BLOCK=dmap_slice FLAT_BLOCK_NETLIST=$(OWN_DIR)/dmap_slice/netlist/netlist.v \
	    FLAT_BLOCK_SDC_FUNC=$(OWN_SLICE_SDC_FUNC) FLAT_BLOCK_SDC_SHIFT=$(OWN_SLICE_SDC_SHIFT) \
	    FLAT_BLOCK_SPEF=$(call flat_spef,$(OWN_SLICE_SPEF),$(OWN_DIR)/dmap_slice) \
	    FLAT_SKIP_LIBS="$(LEVEL_BLOCK_LIBS_SS) $(LEVEL_BLOCK_LIBS_TT) $(LEVEL_BLOCK_LIBS_FF)" \
	    FLAT_BLOCK_LIBS="$(foreach macro,$(call slice_setting,LEVEL_MACROS),$(LIB_DIR)/$(macro).lib)" \
	    FLAT_SKIP_LEFS="$(LEVEL_BLOCK_LEFS)" \
	    FLAT_BLOCK_LEFS="$(foreach macro,$(call slice_setting,LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	    FLAT_BLOCK_CLOCK=$(FLAT_BLOCK_CLOCK) FLAT_REPORTS=$(OWN_DIR) \
	    FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	    SDC_FUNC=$(OWN_SDC_FUNC) SDC_SHIFT=$(OWN_SDC_SHIFT) \
	  $(own_openroad) checks/flat_timing.tcl)

# the scan clock at 300 ps, which no shift path meets, and a shift mode that times
# no register input
check-flat-timing-bad:
	@mkdir -p $(OWN_DIR)/bad
	@sed 's/-period 5000 /-period 300 /' $(OWN_SDC_SHIFT) > $(OWN_DIR)/bad/fast_shift.sdc
	$(call own_expect_failure,check-flat-timing,a scan clock of 300 ps,^FAIL  setup slack, \
	  $(MAKE) --no-print-directory check-flat-timing OWN_SDC_SHIFT=$(OWN_DIR)/bad/fast_shift.sdc \
	    FLAT_CORNERS=SS OWN_MODES=shift)
	@{ cat $(OWN_SDC_SHIFT); echo 'set_false_path -to [all_registers -data_pins]'; } > $(OWN_DIR)/bad/untimed_shift.sdc
	$(call own_expect_failure,check-flat-timing,a shift mode whose register inputs are false paths,^FAIL  data pins timed, \
	  $(MAKE) --no-print-directory check-flat-timing OWN_SDC_SHIFT=$(OWN_DIR)/bad/untimed_shift.sdc \
	    FLAT_CORNERS=SS OWN_MODES=shift)
else
check-flat-timing check-flat-timing-bad:
	@echo "flat timing runs at dmap_top, across both levels"
	@$(MAKE) --no-print-directory $@ LEVEL=dmap_top BUILD_DIR=$(OWN_TOP_BUILD) OWN_BUILD=$(OWN_TOP_BUILD) OWN_DIR=$(OWN_DIR)/flat \
	  OWN_DEF=$(call newest_def,$(OWN_TOP_BUILD)) OWN_SPEF=$(wildcard $(basename $(call newest_def,$(OWN_TOP_BUILD))).spef) \
	  OWN_SLICE_BUILD=$(OWN_BUILD) OWN_SLICE_DEF=$(OWN_DEF) OWN_SLICE_SPEF=$(OWN_SPEF)
endif

OWN_CHECKS = check-vt check-hold-buffers check-clock-slew check-scan-shift check-reset-outputs check-flat-timing

.PHONY: $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS)) own-netlist own-extract own-flat-sessions
