# =============================================================================
#  Makefile  Reference model self-test and Murphi model checks
# =============================================================================

MODEL_DIR  := $(dir $(lastword $(MAKEFILE_LIST)))
BUILD      ?= $(MODEL_DIR)../build/model
RUMUR      ?= rumur
CC         ?= gcc
PYTHON     ?= python3
THREADS    ?= 2
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS)
CFLAGS_MODEL := -std=gnu11 -O2 -mcx16

.PHONY: model model-python model-messages model-context-pipe model-variants

model: model-python model-messages model-context-pipe

# -----------------------------------------------------------------------------
#  Python reference model
# -----------------------------------------------------------------------------

model-python:
	cd $(MODEL_DIR) && $(PYTHON) test_model.py

# -----------------------------------------------------------------------------
#  Murphi models
# -----------------------------------------------------------------------------

$(BUILD):
	mkdir -p $@

# A verifier that passes its time limit fails, so the model must be cut down.
define check_model
	@command -v $(RUMUR) >/dev/null || { echo "error: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(2) $(MODEL_DIR)$(1).m -o $(BUILD)/$(1).c
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || { tail -40 $(BUILD)/$(1).log; echo "error: $(1) failed or ran past $(TIME_LIMIT) s"; exit 1; }
	@grep -E "states, .* rules fired" $(BUILD)/$(1).log
endef

model-messages: | $(BUILD)
	$(call check_model,messages,stuck)

model-context-pipe: | $(BUILD)
	$(call check_model,context_pipe,stuttering)

# -----------------------------------------------------------------------------
#  Rule variants that must fail
# -----------------------------------------------------------------------------

define expect_counterexample
	sed '$(3)' $(MODEL_DIR)$(1).m > $(BUILD)/$(1)_$(2).m
	$(RUMUR) $(RUMUR_FLAGS) --deadlock-detection $(4) $(BUILD)/$(1)_$(2).m -o $(BUILD)/$(1)_$(2).c
	$(CC) $(CFLAGS_MODEL) -o $(BUILD)/$(1)_$(2) $(BUILD)/$(1)_$(2).c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$(1)_$(2) > $(BUILD)/$(1)_$(2).log 2>&1 || true
	@grep -A2 "error trace for" $(BUILD)/$(1)_$(2).log | sed -n 3p | grep . || { echo "error: $(1) without $(2) found no counterexample"; exit 1; }
endef

model-variants: | $(BUILD)
	@command -v $(RUMUR) >/dev/null || { echo "error: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	$(call expect_counterexample,messages,head_reread,s/HEAD_REREAD   : true/HEAD_REREAD   : false/,stuck)
	$(call expect_counterexample,messages,error_first,s/ERROR_FIRST   : true/ERROR_FIRST   : false/,stuck)
	$(call expect_counterexample,messages,link_ready,s/LINK_READY    : true/LINK_READY    : false/,stuck)
	$(call expect_counterexample,context_pipe,tag_at_miss,s/TAG_AT_MISS : true/TAG_AT_MISS : false/,stuttering)
	$(call expect_counterexample,context_pipe,guard_s2,s/GUARD_S2    : true/GUARD_S2    : false/,stuttering)
	$(call expect_counterexample,context_pipe,port_stall,s/PORT_STALL  : true/PORT_STALL  : false/,stuttering)
	$(call expect_counterexample,context_pipe,bypass_wait,s/BYPASS_WAIT : true/BYPASS_WAIT : false/,stuttering)
	$(call expect_counterexample,context_pipe,query_wait,s/QUERY_WAIT  : true/QUERY_WAIT  : false/,stuttering)
	$(call expect_counterexample,context_pipe,sx_wait,s/SX_WAIT     : true/SX_WAIT     : false/,stuttering)
