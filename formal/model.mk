# Queue manager protocol models

MODEL_DIR := build/model
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads 4 --pack-state off --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-runs model-cases

model: model-runs model-cases

# Each run: name, model, input switch, depth bound (0 for none), cover that this run cannot reach
MODEL_RUNS := \
  messages_free:messages:true:18:all-ports-finish-one-multicast-cell-in-one-cell-time \
  messages_ordered:messages:false:24:port-map-rewritten-while-the-connection-holds-cells \
  pipeline:pipeline:true:0:none

# Generate, compile and run each model; a time-out, a failed check or a deadlock fails
model-runs:
	mkdir -p $(MODEL_DIR)
	@for entry in $(MODEL_RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; model=$${rest%%:*}; rest=$${rest#*:}; \
	  input=$${rest%%:*}; rest=$${rest#*:}; bound=$${rest%%:*}; skip=$$(echo $${rest#*:} | tr '-' ' '); \
	  base=$(MODEL_DIR)/$$name; \
	  echo "model: checking $$name (depth bound $$bound)"; \
	  sed "s/^  FREE_INPUT : true;/  FREE_INPUT : $$input;/" formal/queue_$$model.m > $$base.m; \
	  rumur $(RUMUR_FLAGS) --bound $$bound $$base.m --output $$base.c > /dev/null || exit 1; \
	  $(MODEL_CC) $$base.c -o $$base -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$base > $$base.log 2>&1; status=$$?; \
	  grep -v "states explored" $$base.log | grep -v '^$$' | tail -n 12; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  grep -q "State Space Explored" $$base.log || { echo "model: $$name did not finish"; exit 1; }; \
	  if grep -q "error trace" $$base.log; then echo "model: $$name failed a check"; exit 1; fi; \
	  errors=$$(grep -c "not hit" $$base.log); \
	  if [ $$errors -gt 1 ] || { [ $$errors -eq 1 ] && ! grep -q "cover \"$$skip\" not hit" $$base.log; }; then \
	    echo "model: $$name missed a cover"; exit 1; fi; \
	  if [ $$errors -eq 0 ] && ! grep -q "No error found" $$base.log; then echo "model: $$name failed"; exit 1; fi; \
	  if [ $$errors -eq 1 ] && ! grep -q "1 error(s) found" $$base.log; then echo "model: $$name failed"; exit 1; fi; \
	  echo "model: $$name passed"; \
	done

# Reproduce each counterexample with its correction switched off; every run must fail on its check
MODEL_CASES := \
  messages:FILL_KEPT_AT_CHUNK_0:every-buffer-in-exactly-one-place \
  messages:COPY_VALID_GATED_BY_READ:copy_take-while-the-previous-copy-is-still-in-read \
  messages:IDLE_CELL_CLOSES_RUNT:idle-input-returns-every-buffer \
  pipeline:COPY_VALID_GATED_BY_READ:copy_take-while-the-previous-copy-is-still-in-read

model-cases:
	mkdir -p $(MODEL_DIR)/cases
	@for entry in $(MODEL_CASES); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; switch=$${rest%%:*}; check=$$(echo $${rest#*:} | tr '-' ' '); \
	  name=$(MODEL_DIR)/cases/$${model}_$${switch}; \
	  echo "model: case $$model with $$switch off"; \
	  sed "s/^  $$switch : true;/  $$switch : false;/" formal/queue_$$model.m > $$name.m; \
	  grep -q "^  $$switch : false;" $$name.m || { echo "model: switch $$switch not found"; exit 1; }; \
	  rumur $(RUMUR_FLAGS) $$name.m --output $$name.c > /dev/null || exit 1; \
	  $(MODEL_CC) $$name.c -o $$name -lpthread || exit 1; \
	  timeout $(MODEL_SECONDS) $$name > $$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "model: case $$switch was not found"; exit 1; fi; \
	  grep -q "$$check" $$name.log || { echo "model: case $$switch failed on another check"; grep -A2 "error trace for" $$name.log; exit 1; }; \
	  echo "model: case $$switch reproduced ($$check)"; \
	done
