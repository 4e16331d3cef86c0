BUILD := ../build/model
THREADS := 4
LIMIT := 300

# model, run name, constant overrides, deadlock mode, text the result must contain
define run
	@mkdir -p $(BUILD)
	sed $(3) $(1).m > $(BUILD)/$(2).m
	rumur --threads $(THREADS) --deadlock-detection $(4) $(BUILD)/$(2).m --output $(BUILD)/$(2).c
	cc -std=c11 -O2 -mcx16 $(BUILD)/$(2).c -o $(BUILD)/$(2) -lpthread
	timeout $(LIMIT) $(BUILD)/$(2) > $(BUILD)/$(2).log 2>&1 || test $$? -ne 124
	@grep -q '$(5)' $(BUILD)/$(2).log || (echo "$(2): expected '$(5)'"; grep -m1 -A2 'error trace\|No error' $(BUILD)/$(2).log; exit 1)
	@echo "$(2): $(5), $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(BUILD)/$(2).log)"
endef

set = -e 's/^  $(1) : .*;/  $(1) : $(2);/'

pipeline_runs := pipeline pipeline-r1 pipeline-r2 pipeline-r3-read pipeline-r3-latency6 pipeline-r8 \
	pipeline-drain-entry-only pipeline-elapsed pipeline-entry-word0 pipeline-same-edge \
	pipeline-near-dequeue pipeline-forward5 pipeline-drain2 pipeline-tag-prepare \
	pipeline-acts-prepare pipeline-response-entry
reconcile_runs := reconcile reconcile-push reconcile-push-deadlock reconcile-fail-zeroes reconcile-length-one \
	reconcile-no-rewalk reconcile-word1-kept

.PHONY: model rumur $(pipeline_runs) $(reconcile_runs)

model: $(pipeline_runs) $(reconcile_runs)

rumur:
	@command -v rumur > /dev/null || apt-get install -y rumur

$(pipeline_runs) $(reconcile_runs): | rumur

# bank pipeline, as specified and then one rule at a time as first planned
pipeline:
	$(call run,bank_pipeline,$@,-e '',stuttering,No error found)

pipeline-r1:
	$(call run,bank_pipeline,$@,$(call set,REFILL_MERGE,0),stuttering,length differs from the reference)

pipeline-r2:
	$(call run,bank_pipeline,$@,$(call set,ENTRY_FORWARD,0),stuttering,length differs from the reference)

pipeline-r3-read:
	$(call run,bank_pipeline,$@,$(call set,RETRY_AT_PREPARE,0),stuttering,R3: a dequeue issued after the previous answer gets RETRY)

pipeline-r3-latency6:
	$(call run,bank_pipeline,$@,$(call set,LATENCY_MAX,6),stuttering,R3: a dequeue issued after the previous answer gets RETRY)

pipeline-r8:
	$(call run,bank_pipeline,$@,$(call set,MACRO_READ_ACTS,0),stuttering,R8: one error acted on twice)

pipeline-drain-entry-only:
	$(call run,bank_pipeline,$@,$(call set,DRAIN,6) $(call set,DRAIN_WRITES_BOTH,0),stuttering,drained macro matches the reference)

pipeline-elapsed:
	$(call run,bank_pipeline,$@,$(call set,NEAR_TIME_FORWARD,0),stuttering,credit differs from the reference)

pipeline-entry-word0:
	$(call run,bank_pipeline,$@,$(call set,ENTRY_BOTH_WORDS,0),stuttering,pointer check matches codeword 0)

pipeline-same-edge:
	$(call run,bank_pipeline,$@,$(call set,ENTRY_WAITS_OWN,0),stuttering,drained macro matches the reference)

pipeline-near-dequeue:
	$(call run,bank_pipeline,$@,$(call set,NEAR_DEQUEUE_RETRY,0),stuttering,its head pending)

pipeline-forward5:
	$(call run,bank_pipeline,$@,$(call set,FORWARD_DEPTH,5),stuttering,length differs from the reference)

pipeline-drain2:
	$(call run,bank_pipeline,$@,$(call set,DRAIN,2) $(call set,TAG_AT_READ,0),stuttering,differs from the reference)

pipeline-tag-prepare:
	$(call run,bank_pipeline,$@,$(call set,TAG_AT_READ,0),stuttering,differs from the reference)

pipeline-acts-prepare:
	$(call run,bank_pipeline,$@,$(call set,ACTS_AT_EXECUTE,0),stuttering,R8: one error acted on twice)

pipeline-response-entry:
	$(call run,bank_pipeline,$@,$(call set,DRAIN,6) $(call set,RESPONSE_ONCE,0),stuttering,head differs from the reference)

# banks, reconciler and link memory
reconcile:
	$(call run,reconcile,$@,-e '',stuck,No error found)

reconcile-push:
	$(call run,reconcile,$@,$(call set,NOTICE_POLL,0),stuck,length differs from the reference)

reconcile-push-deadlock:
	$(call run,reconcile,$@,$(call set,NOTICE_POLL,0) $(call set,FAULTS_PER_QUEUE,1),stuck,deadlock)

reconcile-fail-zeroes:
	$(call run,reconcile,$@,$(call set,FAIL_KEEPS_LIST,0),stuck,every written-off cell is reported)

reconcile-length-one:
	$(call run,reconcile,$@,$(call set,ENQUEUE_ADDS_LENGTH,0),stuck,credit adjustment misses written-off cells)

reconcile-no-rewalk:
	$(call run,reconcile,$@,$(call set,REWALK,0),stuck,length differs from the reference)

reconcile-word1-kept:
	$(call run,reconcile,$@,$(call set,WORD1_PROFILE_LOST,0),stuck,dequeue shaped with a wrong profile)
