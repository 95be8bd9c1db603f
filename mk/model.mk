# Protocol models

MODEL_DIR := build/model
MODEL_NAMES := slc_messages slc_tag_pipeline
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model
model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: installing rumur"; apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL_DIR)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model $$name: generating the verifier"; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off \
	    --output $(MODEL_DIR)/$$name.c murphi/$$name.m || { failed=1; continue; }; \
	  cc -O2 -mcx16 -o $(MODEL_DIR)/$$name $(MODEL_DIR)/$$name.c -lpthread || { failed=1; continue; }; \
	  echo "model $$name: checking (time-out $(MODEL_TIMEOUT) s)"; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name: PASS, $$(grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_DIR)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  elif [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, time-out after $(MODEL_TIMEOUT) s"; failed=1; \
	  else \
	    echo "model $$name: FAIL, see $(MODEL_DIR)/$$name.log"; \
	    grep -A2 "error trace for the error" $(MODEL_DIR)/$$name.log || tail -5 $(MODEL_DIR)/$$name.log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
