# Protocol models

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT_S := 900
MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off --colour off
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-tiles model-pipe-lanes16 model-pipe-lanes8

# Run the three checks one after another, so that they never use more than MODEL_THREADS cores
model: model-tiles model-pipe-lanes16 model-pipe-lanes8
	@echo "model: all models passed"
model-pipe-lanes16: | model-tiles
model-pipe-lanes8: | model-pipe-lanes16

# Generate, compile and run one verifier: $(1) name, $(2) Murphi source. The verifier's output is line
# buffered so that progress shows as it runs, thinned to one line in a hundred, and kept whole in the log.
define model_check
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	@echo "model: $(1): generating the verifier from $(2)"
	@rumur $(MODEL_RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(2) > $(MODEL_BUILD)/$(1).rumur.log 2>&1 \
	  || { cat $(MODEL_BUILD)/$(1).rumur.log; echo "model: $(1): rumur failed"; exit 1; }
	@echo "model: $(1): compiling"
	@gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread \
	  || { echo "model: $(1): compile failed"; exit 1; }
	@echo "model: $(1): checking with $(MODEL_THREADS) threads, limit $(MODEL_TIMEOUT_S) s"
	@set -o pipefail; start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT_S) stdbuf -oL $(MODEL_BUILD)/$(1) 2>&1 | tee $(MODEL_BUILD)/$(1).log \
	  | awk '/^[[:space:]]*$$/ { next } /states explored|liveness constraints proved/ { if (++seen % 100) next } \
	    { print "model: $(1): " $$0; fflush() }'; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -h -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$(1).log | awk '{ print $$1 }'); \
	if [ $$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, no result within $(MODEL_TIMEOUT_S) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).log || [ -z "$$states" ]; then \
	  echo "model: $(1): FAIL (exit status $$status), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model: $(1): PASS, $$states states in $$seconds s"
endef

model-tiles:
	$(call model_check,upc_tiles,model/upc_tiles.m)

model-pipe-lanes16:
	@grep -q -E '^  LANES: 16;$$' model/upc_pipe.m || { echo "model: upc_pipe.m does not set LANES to 16"; exit 1; }
	$(call model_check,upc_pipe_lanes16,model/upc_pipe.m)

# The 8-lane copy differs from the source in its LANES line alone
model-pipe-lanes8:
	@mkdir -p $(MODEL_BUILD)
	@sed -e 's/^  LANES: 16;$$/  LANES: 8;/' model/upc_pipe.m > $(MODEL_BUILD)/upc_pipe_lanes8.m
	@grep -q -E '^  LANES: 8;$$' $(MODEL_BUILD)/upc_pipe_lanes8.m || { echo "model: LANES line not found in upc_pipe.m"; exit 1; }
	$(call model_check,upc_pipe_lanes8,$(MODEL_BUILD)/upc_pipe_lanes8.m)
