MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 4
MODELS := remote_read msub_pipe

# remote_read is a message model and ends in a state with no enabled rule only when it
# deadlocks; msub_pipe has a clock rule that is always enabled and bounds its stalls instead.
remote_read_DEADLOCK := stuck
msub_pipe_DEADLOCK := off

.PHONY: model model_tools
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODELS:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "states,|error" $(MODEL_BUILD)/$$name.log | tail -3; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

model_tools:
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model_tools
	rumur --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<
