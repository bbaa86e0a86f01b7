MODEL_BUILD ?= build/model
MODEL_RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CHECKS := messages tracker

.PHONY: model $(addprefix model-,$(MODEL_CHECKS)) model-test model-vectors

model: $(addprefix model-,$(MODEL_CHECKS))

# a verifier that reports an error, a deadlock or runs past the timeout fails the target
$(addprefix model-,$(MODEL_CHECKS)): model-%: model/murphi/%.m
	@command -v $(MODEL_RUMUR) > /dev/null || { echo "model: $(MODEL_RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) --quiet --colour off --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	echo "model $*: exit $$status after $$(( $$(date +%s) - start )) s, log $(MODEL_BUILD)/$*.log"; \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log; \
	test $$status -eq 0 && grep -q "No error found" $(MODEL_BUILD)/$*.log

model-test:
	python3 model/test_fbc_model.py
	python3 model/gen_vectors.py --out $(MODEL_BUILD)/vectors
	diff -r -x README.md tests/cases/vectors $(MODEL_BUILD)/vectors

model-vectors:
	python3 model/gen_vectors.py
