# Murphi models

MODEL_DIR := build/model
MODEL_NAMES := command pipe
MODEL_THREADS := 4
MODEL_LIMIT := 300
MODEL_BINARIES := $(MODEL_NAMES:%=$(MODEL_DIR)/%)
MODEL_LOGS := $(MODEL_NAMES:%=$(MODEL_DIR)/%.log)

.PHONY: model
model: $(MODEL_LOGS)

# Generate the verifiers
$(MODEL_BINARIES:%=%.c): $(MODEL_DIR)/%.c: formal/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model $*: generating"
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

# Compile them
$(MODEL_BINARIES): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "model $*: compiling"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run each one, and keep its log only when it finished with no error
$(MODEL_LOGS): $(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@rm -f $@
	@echo "model $*: checking, limit $(MODEL_LIMIT) s"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $@.part; status=$$?; \
	echo "model $*: $$(grep -oE '[0-9]+ states(,| explored)' $@.part | tail -1 | grep -oE '[0-9]+') states in $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAILED, no result within $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.part; then \
	  awk '/error trace for the error/ { getline; getline; print } /not hit/' $@.part; \
	  echo "model $*: FAILED, trace in $@.part"; exit 1; \
	fi
	@mv $@.part $@
	@echo "model $*: passed"
