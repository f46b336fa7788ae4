# ----------------------------------------------------------------------------
# model.mk : model checks of the credit link and grant loop
# ----------------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# ============================================================================
# Targets
# ============================================================================

MODEL_LOGS := $(MODEL_DIR)/credit_link.log \
              $(MODEL_DIR)/grant_loop.log \
              $(MODEL_DIR)/grant_loop_prompt.log

.PHONY: model
model: $(MODEL_LOGS)

# One verifier at a time, to stay within the thread budget.
.NOTPARALLEL: model

$(MODEL_DIR):
	mkdir -p $@

# ============================================================================
# Check recipe
# ============================================================================

# $(1) model source, $(2) name, $(3) verifier threads
define model_check
	rumur --quiet --deadlock-detection stuck --pack-state off --threads $(3) --output $(MODEL_DIR)/$(2).c $(1)
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).run 2>&1 || { grep -v "states explored" $(MODEL_DIR)/$(2).run | head -n 200; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$(2).run
	mv $(MODEL_DIR)/$(2).run $(MODEL_DIR)/$(2).log
	@echo "$(2): $$(grep -E 'states, .* rules fired' $(MODEL_DIR)/$(2).log | tr -s ' \t' ' ')"
endef

$(MODEL_DIR)/credit_link.log: model/credit_link.m | $(MODEL_DIR)
	$(call model_check,$<,credit_link,1)

$(MODEL_DIR)/grant_loop.log: model/grant_loop.m | $(MODEL_DIR)
	$(call model_check,$<,grant_loop,$(THREADS))

# Same model with prompt receivers, which adds the bounded-wait check.
$(MODEL_DIR)/grant_loop_prompt.m: model/grant_loop.m | $(MODEL_DIR)
	sed 's/^  PROMPT     : false;/  PROMPT     : true;/' $< > $@
	grep -q "^  PROMPT     : true;" $@

$(MODEL_DIR)/grant_loop_prompt.log: $(MODEL_DIR)/grant_loop_prompt.m
	$(call model_check,$<,grant_loop_prompt,1)

# ============================================================================
# Counterexample traces
# ============================================================================

# Each variant changes one rule and must fail. The first is a finding
# against the specification, the others show that the checks can fail.
MODEL_TRACES := partner_alone stall_wait window_largest next_head_credit \
                credit_untargeted

partner_alone_from      := credit_link
partner_alone_edit      := s/^  PARTNER_ALONE : false;/  PARTNER_ALONE : true;/
stall_wait_from         := grant_loop
stall_wait_edit         := s/if !PROMPT | count\[WATCH_INPUT\]/if count[WATCH_INPUT]/
window_largest_from     := credit_link
window_largest_edit     := s/window + 1 <= free;/window + 1 <= BEST_SIZE - count[BEST];/
next_head_credit_from   := grant_loop
next_head_credit_edit   := s/debited(i, q) >= ONE & credit_ok(route\[i\]\[q\]);/debited(i, q) >= ONE;/
credit_untargeted_from  := grant_loop
credit_untargeted_edit  := s/return counter\[o\] > 1 | (counter\[o\] > 0 & !targeted(o));/return counter[o] > 0;/

.PHONY: model-traces
model-traces: $(foreach name,$(MODEL_TRACES),$(MODEL_DIR)/traces/$(name).txt)

.NOTPARALLEL: model-traces

$(MODEL_DIR)/traces/%.txt: model/credit_link.m model/grant_loop.m
	mkdir -p $(MODEL_DIR)/traces
	sed '$($*_edit)' model/$($*_from).m > $(MODEL_DIR)/traces/$*.m
	! cmp -s model/$($*_from).m $(MODEL_DIR)/traces/$*.m
	rumur --quiet --deadlock-detection stuck --pack-state off --threads $(THREADS) --output $(MODEL_DIR)/traces/$*.c $(MODEL_DIR)/traces/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/traces/$* $(MODEL_DIR)/traces/$*.c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/traces/$* > $(MODEL_DIR)/traces/$*.run 2>&1
	grep -q "error trace for the error" $(MODEL_DIR)/traces/$*.run
	grep -v "states explored" $(MODEL_DIR)/traces/$*.run > $@
	@echo "$*: $$(grep -A2 'error trace for' $@ | tail -n 1 | tr -s ' \t' ' ')"
