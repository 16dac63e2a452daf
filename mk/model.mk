# ----------------------------------------------------------------------------
# model.mk
# Murphi protocol models and the reference model self-test
# ----------------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_NAMES   := scu_messages scu_pipeline scu_holds
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
PYTHON        ?= python3

.PHONY: model model-ref

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log) model-ref

model-ref:
	$(PYTHON) $(MODEL_DIR)/davao_scu_ref.py --self-test

# Murphi to C
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

# The liveness copy of the pipeline model, without tags
$(MODEL_BUILD)/scu_holds.m: $(MODEL_DIR)/scu_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  WITH_TAGS: *true;/  WITH_TAGS:    false;/' $< > $@.tmp
	@grep -q "^  WITH_TAGS: *false;" $@.tmp || { echo "model: WITH_TAGS not found in $<"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# The log is kept only for a pass, so a failed model runs again next time.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAILED, ran past $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -v "states explored\|liveness constraints" $@.run | tail -n 40; \
	  echo "$*: FAILED, full trace in $@.run"; exit 1; \
	fi; \
	grep "states, .* rules fired" $@.run | sed "s/^[[:space:]]*/$*: /"; \
	echo "$*: passed in $$seconds s"; \
	mv $@.run $@

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin) \
             $(MODEL_BUILD)/scu_holds.m

# one verifier at a time keeps the run within its thread count
$(MODEL_BUILD)/scu_pipeline.log: | $(MODEL_BUILD)/scu_messages.log
$(MODEL_BUILD)/scu_holds.log: | $(MODEL_BUILD)/scu_pipeline.log
