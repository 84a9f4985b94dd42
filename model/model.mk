# model checking of the ordering rules and of the feedback pipeline

MODEL_BUILD   = build/murphi
MODEL_LIMIT   = 300
MODEL_THREADS = $(or $(THREADS),4)

# runs that must pass
MODEL_PASS = ordering ordering_tracker3 pipeline

MODEL_SOURCE_ordering          = ordering
MODEL_SOURCE_ordering_tracker3 = ordering
MODEL_SET_ordering_tracker3    = ENTRIES=3 PTRS_SYMBOLS=false
MODEL_SOURCE_pipeline          = pipeline

# runs that must fail with the given message, one for each rule that the
# models showed to be needed
MODEL_FAIL = header_outside header_at_once header_at_once_deadlock header_waits \
             end_switch_only stalling_decoder small_decoder_buffer \
             kept_from_next_header kept_refilled single_pass_feedback \
             replay_gap_3 feedback_spacing_1 forward_over_clear \
             first_pass_reads_acc gap_from_tlast ring_exactly_full

MODEL_SOURCE_header_outside          = ordering
MODEL_SET_header_outside             = OUTSIDE_WAITS=false NOISE_WAITS=false
MODEL_EXPECT_header_outside          = variance bank cleared while it holds work
MODEL_SOURCE_header_at_once          = ordering
MODEL_SET_header_at_once             = HEADER_RULE=HEADER_AT_ONCE NOISE_WAITS=false
MODEL_EXPECT_header_at_once          = variance bank cleared while it holds work
MODEL_SOURCE_header_at_once_deadlock = ordering
MODEL_SET_header_at_once_deadlock    = HEADER_RULE=HEADER_AT_ONCE
MODEL_EXPECT_header_at_once_deadlock = deadlock
MODEL_SOURCE_header_waits            = ordering
MODEL_SET_header_waits               = HEADER_RULE=HEADER_WAITS
MODEL_EXPECT_header_waits            = deadlock
MODEL_SOURCE_end_switch_only         = ordering
MODEL_SET_end_switch_only            = IDLE_SWITCH=false
MODEL_EXPECT_end_switch_only         = deadlock
MODEL_SOURCE_stalling_decoder        = ordering
MODEL_SET_stalling_decoder           = STALLING_DECODER=true
MODEL_EXPECT_stalling_decoder        = deadlock
MODEL_SOURCE_small_decoder_buffer    = ordering
MODEL_SET_small_decoder_buffer       = ENTRIES=3 PTRS_SYMBOLS=false DECODER_BUFFER=ENTRIES-2
MODEL_EXPECT_small_decoder_buffer    = deadlock
MODEL_SOURCE_kept_from_next_header   = ordering
MODEL_SET_kept_from_next_header      = KEEP_AT_DATA=false
MODEL_EXPECT_kept_from_next_header   = misses the latest pt-rs statistics
MODEL_SOURCE_kept_refilled           = ordering
MODEL_SET_kept_refilled              = KEPT_UNTIL_DATA=false
MODEL_EXPECT_kept_refilled           = misses the latest pt-rs statistics
MODEL_SOURCE_single_pass_feedback    = ordering
MODEL_SET_single_pass_feedback       = SINGLE_DROPPED=false
MODEL_EXPECT_single_pass_feedback    = feedback accumulates into another
MODEL_SOURCE_replay_gap_3            = pipeline
MODEL_SET_replay_gap_3               = GAP=3
MODEL_EXPECT_replay_gap_3            = replay reads a sum other than
MODEL_SOURCE_feedback_spacing_1      = pipeline
MODEL_SET_feedback_spacing_1         = SPACING=1
MODEL_EXPECT_feedback_spacing_1      = two accesses to one ACC macro
MODEL_SOURCE_forward_over_clear      = pipeline
MODEL_SET_forward_over_clear         = FORWARD_SEES_WRITES=false
MODEL_EXPECT_forward_over_clear      = accumulation lost or counted twice
MODEL_SOURCE_first_pass_reads_acc    = pipeline
MODEL_SET_first_pass_reads_acc       = FIRST_PASS_READS_ACC=true
MODEL_EXPECT_first_pass_reads_acc    = two accesses to one ACC macro
MODEL_SOURCE_gap_from_tlast          = pipeline
MODEL_SET_gap_from_tlast             = COUNT_FROM_ACCEPT=true
MODEL_EXPECT_gap_from_tlast          = replay reads a sum other than
MODEL_SOURCE_ring_exactly_full       = ordering
MODEL_SET_ring_exactly_full          = ODD_HEAD_GUARD=false
MODEL_EXPECT_ring_exactly_full       = even slot's word rewrites a live odd slot

# A run's constants are set by rewriting their lines, and a setting that
# matches no line stops the run, so a renamed constant cannot pass unnoticed.
model_run = if check $(1) $(MODEL_SOURCE_$(1)) "$(MODEL_SET_$(1))" "$(2)"; \
then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi

define model_script
check() {
  name=$$1; source=$$2; settings=$$3; expect=$$4
  file=$(MODEL_BUILD)/$$name.m
  cp model/$$source.m $$file || return 1
  for setting in $$settings; do
    key=$${setting%%=*}; value=$$(echo "$${setting#*=}" | sed 's/-/ - /')
    sed -i "s/^  $$key: .*;/  $$key: $$value;/" $$file
    grep -q "^  $$key: $$value;" $$file || { echo "$$name: no constant $$key"; return 1; }
  done
  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
    --output $(MODEL_BUILD)/$$name.c $$file || return 1
  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
    2> $(MODEL_BUILD)/$$name.cc.log || { cat $(MODEL_BUILD)/$$name.cc.log; return 1; }
  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1
  status=$$?
  summary=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_BUILD)/$$name.log)
  if [ $$status -eq 124 ]; then
    echo "$$name: timed out after $(MODEL_LIMIT) s"
    return 1
  elif [ "$$expect" = pass ]; then
    if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then
      echo "$$name: no error, $$summary"
      return 0
    fi
    echo "$$name: error (exit $$status), see $(MODEL_BUILD)/$$name.log"
    return 1
  elif [ $$status -eq 1 ] && grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | grep -q "$$expect"; then
    echo "$$name: fails as required ($$expect), $$summary"
    return 0
  fi
  echo "$$name: did not fail with '$$expect' (exit $$status), see $(MODEL_BUILD)/$$name.log"
  return 1
}

passed=0
failed=0
$(foreach run,$(MODEL_PASS),$(call model_run,$(run),pass)
)
$(foreach run,$(MODEL_FAIL),$(call model_run,$(run),$(MODEL_EXPECT_$(run)))
)
echo "model: $$passed passed, $$failed failed"
[ $$failed -eq 0 ]
endef

model:
	@command -v rumur > /dev/null || { echo "model: rumur not found"; exit 1; }
	@command -v cc > /dev/null || { echo "model: cc not found"; exit 1; }
	$(shell mkdir -p $(MODEL_BUILD))$(file > $(MODEL_BUILD)/model.sh,$(model_script))
	@bash $(MODEL_BUILD)/model.sh

.PHONY: model
