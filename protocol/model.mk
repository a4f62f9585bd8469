# PROTOCOL MODELS
# make model checks the Murphi models in protocol/ with Rumur. It runs outside CI.

MODEL_DIR ?= build/model
MODEL_NAMES := read_protocol decode_pipeline decode_pipeline_reset
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_BINARIES := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

.PHONY: model model-tool
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.m

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur (apt-get install rumur)" >&2; exit 1; }

# The verifier exits non-zero on a failed invariant, assertion, liveness property, cover or
# deadlock. A run that does not end with Rumur's own clean summary also fails. The time limit
# holds for all models together. The recipe runs under the Makefile's -e, so the verifier's
# status is caught before the messages that explain it.
model: $(MODEL_BINARIES)
	@begin=$$(date +%s); \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  left=$$(( $(MODEL_TIME_LIMIT) - (start - begin) )); \
	  if [ $$left -le 0 ]; then echo "model: no time left for $$name within $(MODEL_TIME_LIMIT) s" >&2; exit 1; fi; \
	  status=0; \
	  timeout $$left $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1 || status=$$?; \
	  end=$$(date +%s); \
	  grep -A3 "^Status:" $(MODEL_DIR)/$$name.log | grep -v "^$$" || true; \
	  grep -A2 "^State Space Explored:" $(MODEL_DIR)/$$name.log | grep "states" || true; \
	  echo "model: $$name ran $$((end - start)) s, exit $$status, log $(MODEL_DIR)/$$name.log"; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past the $(MODEL_TIME_LIMIT) s of the whole run" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "model: $$name failed, the trace is in its log" >&2; exit 1; fi; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log || { echo "model: $$name gave no clean summary" >&2; exit 1; }; \
	done; \
	echo "model: all models ran $$(( $$(date +%s) - begin )) s"

# The reset run is the decode pipeline model with CORE_RESET set.
$(MODEL_DIR)/decode_pipeline_reset.m: protocol/decode_pipeline.m
	@mkdir -p "$$(readlink -m $(MODEL_DIR))"
	sed 's/^  CORE_RESET: false;$$/  CORE_RESET: true;/' $< > $@
	@grep -q '^  CORE_RESET: true;$$' $@ || { echo "model: CORE_RESET not set in $@" >&2; rm -f $@; exit 1; }

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m | model-tool
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%.c: protocol/%.m | model-tool
	@mkdir -p "$$(readlink -m $(MODEL_DIR))"
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread
