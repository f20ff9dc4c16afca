# Protocol models

MODEL_NAMES := return_messages return_pipeline return_pipeline_m2 return_pipeline_m2_live
MODEL_OUT := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model $(MODEL_NAMES:%=model-%)

model: $(MODEL_NAMES:%=model-%)

# Check the return pipeline at M = 2 from copies with constants changed. The liveness proof
# at 8 tags runs past the limit, so the full-size copy drops it and a copy with 4 tags keeps it.
$(MODEL_OUT)/return_pipeline_m2.m: model/return_pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed -e 's/^  MERGE_WIDTH: 4;/  MERGE_WIDTH: 2;/' -e '/^liveness /,/;$$/d' $< > $@
	@grep -q "^  MERGE_WIDTH: 2;" $@ || { echo "model: MERGE_WIDTH not found in $<"; exit 1; }
	@! grep -q "^liveness\|can drain" $@ || { echo "model: liveness rule not removed from $<"; exit 1; }

$(MODEL_OUT)/return_pipeline_m2_live.m: model/return_pipeline.m
	@mkdir -p $(MODEL_OUT)
	sed -e 's/^  MERGE_WIDTH: 4;/  MERGE_WIDTH: 2;/' -e 's/^  TAGS: 8;/  TAGS: 4;/' -e 's/^  CREDITS: 8;/  CREDITS: 4;/' $< > $@
	@test "$$(grep -c '^  MERGE_WIDTH: 2;\|^  TAGS: 4;\|^  CREDITS: 4;' $@)" = 3 || \
	  { echo "model: MERGE_WIDTH, TAGS or CREDITS not found in $<"; exit 1; }

$(MODEL_NAMES:%=model-%): model-%:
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

model-return_messages: model/return_messages.m
model-return_pipeline: model/return_pipeline.m
model-return_pipeline_m2: $(MODEL_OUT)/return_pipeline_m2.m
model-return_pipeline_m2_live: $(MODEL_OUT)/return_pipeline_m2_live.m
