# ----------------------------------------------------------------------------
# model.mk : model checks of the credit link, grant loop and read-ahead
# ----------------------------------------------------------------------------

MODEL_DIR     := $(BUILD)/model
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# ============================================================================
# Targets
# ============================================================================

MODEL_LOGS := $(MODEL_DIR)/credit_link.log \
              $(MODEL_DIR)/grant_loop.log \
              $(MODEL_DIR)/grant_loop_prompt.log \
              $(MODEL_DIR)/read_ahead.log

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

$(MODEL_DIR)/read_ahead.log: model/read_ahead.m | $(MODEL_DIR)
	$(call model_check,$<,read_ahead,$(THREADS))

# ============================================================================
# Counterexample traces
# ============================================================================

# Each variant changes one rule and must fail. partner_alone and
# wrap_take_lost are findings against the specification, the others show
# that the checks can fail.
MODEL_TRACES := partner_alone stall_wait window_largest next_head_credit \
                credit_untargeted four_registers bypass_first_free \
                read_not_taken wrap_take_lost wrap_read_edge wrap_in_flight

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

# Read-ahead variants. wrap_take_lost also drops the check of the wrap
# counters, so that its trace runs on to the stamp read that takes the
# wrong count, which the testbench can see.
four_registers_from     := read_ahead
four_registers_edit     := s/^  REGISTERS : 5;/  REGISTERS : 4;/
bypass_first_free_from  := read_ahead
bypass_first_free_edit  := s/^        bypass_at := count;/        bypass_at := taken - (issued.valid ? 1 : 0) - (read.valid ? 1 : 0);/
read_not_taken_from     := read_ahead
read_not_taken_edit     := s/^    read_at := taken;/    read_at := taken - (issued.valid ? 1 : 0) - (pinned.valid ? 1 : 0);/
wrap_take_lost_from     := read_ahead
wrap_take_lost_edit     := /read takes the oldest/,+1s/if read.valid then/if read.valid \& !wrap then/;s/^    wrapped\[level\] = unread_wrapped(level)/    true/
wrap_read_edge_from     := read_ahead
wrap_read_edge_edit     := s/^      read.wraps := saturated(read.wraps, wrap);/      read.wraps := saturated(read.wraps, false);/
wrap_in_flight_from     := read_ahead
wrap_in_flight_edit     := s/^    if issued.valid & wrap then/    if false then/

.PHONY: model-traces
model-traces: $(foreach name,$(MODEL_TRACES),$(MODEL_DIR)/traces/$(name).txt)

.NOTPARALLEL: model-traces

# The read-ahead variants are searched on one thread, so that every run
# gives the same trace.
$(MODEL_DIR)/traces/%.txt: model/credit_link.m model/grant_loop.m model/read_ahead.m
	mkdir -p $(MODEL_DIR)/traces
	sed '$($*_edit)' model/$($*_from).m > $(MODEL_DIR)/traces/$*.m
	! cmp -s model/$($*_from).m $(MODEL_DIR)/traces/$*.m
	rumur --quiet --deadlock-detection stuck --pack-state off --threads $(if $(filter read_ahead,$($*_from)),1,$(THREADS)) --output $(MODEL_DIR)/traces/$*.c $(MODEL_DIR)/traces/$*.m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/traces/$* $(MODEL_DIR)/traces/$*.c -lpthread
	! timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/traces/$* > $(MODEL_DIR)/traces/$*.run 2>&1
	grep -q "error trace for the error" $(MODEL_DIR)/traces/$*.run
	grep -v "states explored" $(MODEL_DIR)/traces/$*.run > $@
	@echo "$*: $$(grep -A2 'error trace for' $@ | tail -n 1 | tr -s ' \t' ' ')"
