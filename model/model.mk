# Protocol models

MODEL_NAMES := return_messages return_pipeline
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

$(MODEL_NAMES:%=model-%): model-%: model/%.m
	@mkdir -p $(MODEL_OUT)
	@echo "model: generating the $* verifier"
	rumur --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@echo "model: checking $* (limit $(MODEL_SECONDS) s)"
	@timeout $(MODEL_SECONDS) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1 || \
	  { tail -n 60 $(MODEL_OUT)/$*.log; echo; echo "model: $* FAILED (error found or time limit reached)"; exit 1; }
	@grep -q "No error found" $(MODEL_OUT)/$*.log || \
	  { tail -n 60 $(MODEL_OUT)/$*.log; echo; echo "model: $* FAILED (no verdict)"; exit 1; }
	@grep "states," $(MODEL_OUT)/$*.log
	@echo "model: $* passed"
