MODEL_DIR = build/model
MODELS = window_messages window_pipeline
MODEL_THREADS = 2
MODEL_TIME_LIMIT = 300

.PHONY: model

model: $(foreach name,$(MODELS),$(MODEL_DIR)/$(name).passed)

.PRECIOUS: $(MODEL_DIR)/%.sha256 $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

# a model is checked again when its text changes, not its date
$(MODEL_DIR)/%.sha256: FORCE
	$(call stamp,model/$*.m,$(MODEL_THREADS) $(MODEL_TIME_LIMIT))

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.sha256
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ model/$*.m

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a verifier that stops without its closing verdict has not passed, whatever its exit code
$(MODEL_DIR)/%.passed: $(MODEL_DIR)/%.verifier
	@rm -f $@
	@status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -A 2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -eq 124 ]; then \
	    echo "$*: no verdict within $(MODEL_TIME_LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	    grep -A 2 'error trace for\|not hit\|violated' $(MODEL_DIR)/$*.log | head -n 20; \
	    echo "$*: failed, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi
	@touch $@
