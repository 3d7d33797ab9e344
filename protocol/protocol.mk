# ----------------------------------------------------------------
# protocol.mk  Model checks of the put and relocation ordering
# ----------------------------------------------------------------

PROTOCOL_DIR  ?= protocol
MODEL_DIR     ?= build/protocol
MODEL_NAMES   := messages pipeline
MODEL_THREADS ?= 4
MODEL_LIMIT_S ?= 300
MODEL_BINS    := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

$(MODEL_DIR)/%.c: $(PROTOCOL_DIR)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BINS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run passes only on exit 0 together with the checker's own verdict line.
model: $(MODEL_BINS)
	@set -e; for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  if timeout $(MODEL_LIMIT_S) $(MODEL_DIR)/$$name > $$log 2>&1 \
	     && grep -q 'No error found' $$log; then \
	    echo "model $$name passed:$$(tail -n 1 $$log)"; \
	  else \
	    grep -v 'states explored in' $$log | tail -n 60; \
	    echo "model $$name failed, see $$log"; exit 1; \
	  fi; \
	done

.PHONY: model
