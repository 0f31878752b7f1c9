# Murphi models of the flow-table protocol, run outside CI

MODEL_DIR := build/model
MODEL_THREADS := 8
MODEL_LIMIT := 300
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16
MODEL_NAMES := flow_messages flow_pipeline

.PHONY: model model-check-tool model-as-written
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.pass) model-as-written

model-check-tool:
	@command -v rumur >/dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "model: gcc not found"; exit 1; }

$(MODEL_DIR)/%.c: formal/%.m | model-check-tool
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that hits the time limit fails, because the model then has to be cut down.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	rm -f $@
	/usr/bin/time -f "elapsed %e s" -o $(MODEL_DIR)/$*.time timeout $(MODEL_LIMIT) ./$< > $(MODEL_DIR)/$*.log 2>&1; \
	status=$$?; \
	cat $(MODEL_DIR)/$*.time; \
	grep -E "^\s+[0-9]+ states," $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "$*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; fi
	touch $@

# Without the insert engine's write of handed ways each model must still find
# the lost hit. A model that stops finding it has lost its check.
model-as-written: | model-check-tool
	mkdir -p $(MODEL_DIR)
	set -e; for name in $(MODEL_NAMES); do \
	  out=$(MODEL_DIR)/$${name}_no_refresh; \
	  sed -e "s/^  HANDOVER_REFRESH : [01];/  HANDOVER_REFRESH : 0;/" formal/$$name.m > $$out.m; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$out.c $$out.m; \
	  gcc $(MODEL_CFLAGS) -o $$out.bin $$out.c -lpthread; \
	  if timeout $(MODEL_LIMIT) ./$$out.bin > $$out.log 2>&1; then \
	    echo "$$name (no_refresh): expected a counterexample, none found"; exit 1; fi; \
	  grep -q "removed a way whose earlier hit was lost" $$out.log || \
	    { echo "$$name (no_refresh): failed for another reason, see $$out.log"; exit 1; }; \
	  echo "$$name (no_refresh): counterexample found as expected"; \
	done
