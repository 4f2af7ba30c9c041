# ==============================================================================
# verify.mk : protocol models, bench, sign-off and CI targets
# ==============================================================================

SIGNOFF        = signoff run signoff/bpm_tile.toml
SIGNOFF_CORES ?= 4
CHECK_BUILD    = build/check

# ---- protocol models
# Each Murphi model is compiled with its own checker and must end with
# "No error found". Run outside CI.
MODELS       = ring_link pool_pipeline
MODEL_BUILD  = build/model

.PHONY: model
model: $(foreach name,$(MODELS),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.log: murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $@.new 2>&1 || { tail -40 $@.new; exit 1; }
	grep -q "No error found" $@.new || { tail -40 $@.new; exit 1; }
	mv $@.new $@
	grep -E "states|No error" $@

# ---- function
.PHONY: bench mutants coverage
bench:
	$(SIGNOFF) --only lock,design,bench --out $(CHECK_BUILD)/bench -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) --only mutants --out $(CHECK_BUILD)/mutants -j $(SIGNOFF_CORES)

coverage:
	$(SIGNOFF) --only coverage --out $(CHECK_BUILD)/coverage -j $(SIGNOFF_CORES)
