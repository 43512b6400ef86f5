# MODEL CHECKING
# Rumur turns each Murphi model into a C verifier, which is built and run here.

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(or $(BUILD_DIR),build))/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off

MODEL_RUNS := message pipeline

.PHONY: model model-clean
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.result)
	@printf '%-20s %-8s %12s %8s\n' run result states seconds
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  result=$$(cat $(MODEL_BUILD)/$$run.result); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, [0-9]* rules fired in \([0-9]*\)s\./\1/p' $(MODEL_BUILD)/$$run.log); \
	  seconds=$$(sed -n 's/^[[:space:]]*[0-9]* states, [0-9]* rules fired in \([0-9]*\)s\./\1/p' $(MODEL_BUILD)/$$run.log); \
	  printf '%-20s %-8s %12s %8s\n' $$run $$result "$${states:--}" "$${seconds:--}"; \
	  [ "$$result" = pass ] || failed=1; \
	done; \
	exit $$failed

# The result is recorded rather than stopping make, so that every run reports.
# A run passes only when the verifier exits cleanly and says so.
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.bin
	@echo "model: checking $*"
	@cd $(MODEL_BUILD) && timeout $(MODEL_TIMEOUT) ./$*.bin > $*.log 2>&1; \
	rc=$$?; \
	if [ $$rc -eq 0 ] && grep -q 'No error found' $*.log; then echo pass > $*.result; \
	elif [ $$rc -eq 124 ]; then echo timeout > $*.result; \
	else echo fail > $*.result; fi; \
	grep -m1 -A2 'error trace for the error' $*.log | tail -1 || true

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) $< -o $@ -lpthread

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v rumur > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/message.m: $(MODEL_SRC)/message.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/pipeline.m: $(MODEL_SRC)/pipeline.m | $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD):
	mkdir -p $@

model-clean:
	rm -f $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).m $(MODEL_BUILD)/$(run).c \
	  $(MODEL_BUILD)/$(run).bin $(MODEL_BUILD)/$(run).log $(MODEL_BUILD)/$(run).result)
