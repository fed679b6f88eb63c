MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off

# variant name, model, constant to flip, message the run must report
MODEL_BROKEN := \
  no_commit_bypass:ha_pipeline:COMMIT_BYPASS:entry_taken_twice \
  no_epoch_filter:ha_messages:EPOCH_FILTER:data_of_the_wrong_source \
  header_before_data:ha_messages:HEADER_BEFORE_DATA:data_response_before_its_accept

.PHONY: model

model: $(MODEL_BUILD)/ha_messages.pass $(MODEL_BUILD)/ha_pipeline.pass \
       $(foreach v,$(MODEL_BROKEN),$(MODEL_BUILD)/$(firstword $(subst :, ,$(v))).fail)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tee $@

# a broken variant passes only when rumur reports its own counterexample
define model_broken_rule
$(MODEL_BUILD)/$(1).m: $(MODEL_SOURCE)/$(2).m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  $(3): \)\(true\|false\);/\1__flip__\2;/; s/__flip__true/false/; s/__flip__false/true/' $$< > $$@
	! cmp -s $$< $$@

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	rumur $(RUMUR_FLAGS) --output $$@ $$<

$(MODEL_BUILD)/$(1).fail: $(MODEL_BUILD)/$(1).bin
	rm -f $$@
	! timeout $(MODEL_SECONDS) $$< > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q '$(subst _, ,$(4))' $(MODEL_BUILD)/$(1).log
	sed -n '/error trace for/,/End of the error trace/p' $(MODEL_BUILD)/$(1).log | grep 'failed\|^Rule' | tee $$@
endef

$(foreach v,$(MODEL_BROKEN),$(eval $(call model_broken_rule,$(word 1,$(subst :, ,$(v))),$(word 2,$(subst :, ,$(v))),$(word 3,$(subst :, ,$(v))),$(word 4,$(subst :, ,$(v))))))
