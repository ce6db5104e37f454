MODEL_BUILD := build/model
MODEL_THREADS ?= 4
PROTOCOL_MODELS := credit_links slice_pipeline

.PHONY: model model-test

model: $(PROTOCOL_MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: formal/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the log is kept only for a run that ends without error
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	./$< > $@.run 2>&1 || { tail -n 60 $@.run; exit 1; }
	grep -q "No error found" $@.run
	mv $@.run $@
	tail -n 2 $@

model-test:
	cd model && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider test_dta_model.py
