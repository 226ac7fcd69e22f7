MODEL_SOURCE := model/murphi
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300
MODELS := messages lane

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is missing (Debian package rumur)"; exit 1; }
	@mkdir -p $(@D)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, and a run past the limit fails too
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@rm -f $@.failed
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(abspath $<) > $@.part 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $@.part); \
	if [ $$status -eq 124 ]; then verdict="stopped after $(MODEL_LIMIT) s"; \
	elif [ $$status -ne 0 ]; then verdict=$$(grep -A2 "error trace for the error" $@.part | tail -1 | sed 's/^[[:space:]]*//'); \
	else verdict="no error"; fi; \
	echo "$*: $${states:-?} states, $$seconds s, $$verdict"; \
	if [ $$status -ne 0 ]; then mv $@.part $@.failed; echo "$*: trace in $@.failed"; exit 1; fi; \
	mv $@.part $@
